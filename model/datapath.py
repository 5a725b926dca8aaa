from fft import rom_multiply, window_value

FRAME_POINTS = 64
HOP_SLOTS = 32


# ROM VALUES

WINDOW = [window_value(n) for n in range(FRAME_POINTS)]


def window_rom():
    """Words of the window ROM as (value, 3 x value); analysis and synthesis share it."""
    return [(value, 3 * value) for value in WINDOW]


# ARITHMETIC

def fold64(value):
    """Reduce modulo 64 to a signed bin, -32..31."""
    return ((value + 32) % 64) - 32


def saturate16(value):
    return max(-32768, min(32767, value))


# ANALYSIS WINDOW

def window_frame(samples):
    """Window one frame of 64 (I12, Q12) samples; each sample is placed as x * 16 first.

    A frame before frame 0, or a sample that is not valid, enters as (0, 0).
    """
    return [(rom_multiply(i * 16, WINDOW[n]), rom_multiply(q * 16, WINDOW[n]))
            for n, (i, q) in enumerate(samples)]


# BIN MASK

def bin_passes(k, lines):
    """Whether bin k (natural 0..63 or signed) lies within an enabled line (enable, centre, width)."""
    return any(enable and abs(fold64(k - centre)) <= width for enable, centre, width in lines)


def mask_frame(bins, lines):
    """Mask 64 bins in natural order with up to four lines (enable, centre, width)."""
    return [value if bin_passes(k, lines) else (0, 0) for k, value in enumerate(bins)]


# SYNTHESIS

def synthesize(points):
    """Window 64 saturated inverse outputs (I16, Q16) in natural order."""
    return [(rom_multiply(i, WINDOW[n]), rom_multiply(q, WINDOW[n])) for n, (i, q) in enumerate(points)]


# OVERLAP-ADD

def overlap_add(current, previous):
    """Estimates (I17, Q17) of samples 32g .. 32g + 31 from syn(g) and syn(g - 1).

    previous is None for g = 0, since frame -1 does not exist.
    """
    if previous is None:
        previous = [(0, 0)] * FRAME_POINTS
    return [(current[m][0] + previous[m + HOP_SLOTS][0], current[m][1] + previous[m + HOP_SLOTS][1])
            for m in range(HOP_SLOTS)]


# SUBTRACTOR

def clips(raw12, estimate, bypass):
    """Whether raw x 16 - estimate lies outside [-32768, 32767] in either component. Bypass never clips."""
    if bypass:
        return False
    return any(not -32768 <= raw * 16 - value <= 32767 for raw, value in zip(raw12, estimate))


def subtract(raw12, estimate, bypass):
    """Output (I16, Q16) of a raw (I12, Q12) sample; bypass sends raw x 16 unchanged."""
    raw16 = (raw12[0] * 16, raw12[1] * 16)
    if bypass:
        return raw16
    return saturate16(raw16[0] - estimate[0]), saturate16(raw16[1] - estimate[1])
