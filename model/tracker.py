from collections import namedtuple
from fractions import Fraction
import math

TRACKS = 2
SHARED_PEAK_BINS = 1     # peaks this close in two gates are taken as one ridge
DEPTH = 16
BINS = 64

CONFIG_DEFAULT = {
    "bypass": 0,
    "threshold": 2048,
    "gate_width": 3,
    "mask_width": 2,
    "miss_limit": 2,
    "track_enable": 3,
    "alpha": 128,
    "beta": 64,
}

Gate = namedtuple("Gate", "open centre width")
NO_GATE = Gate(False, 0, 0)
Peak = namedtuple("Peak", "found bin")
MaskLine = namedtuple("MaskLine", "enable centre width")
Status = namedtuple("Status", "chirp_count track_valid slope0 start0 slope1 start1")
FrameResult = namedtuple("FrameResult", "gates peaks status held")


def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


SLOPE_FACTOR = [0, 0] + [_round_half_up(Fraction(6 << 19, (n - 1) * n * (n + 1))) for n in range(2, DEPTH + 1)]
LINE_FACTOR = [0] + [_round_half_up(Fraction(1 << 20, n * (n + 1))) for n in range(1, DEPTH + 1)]


def wrap(value, bits):
    """Two's complement value of the low bits of value."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


def signed_bin(index):
    return wrap(index, 6)


def magnitude(re, im):
    """Detection magnitude max(|I|,|Q|) + min(|I|,|Q|)/2 of one saturated bin."""
    a = abs(re)
    b = abs(im)
    return max(a, b) + (min(a, b) >> 1)


def in_gate(index, centre, width):
    return abs(wrap(index - centre, 6)) <= width


def _centre(q8):
    """Bin of a Q6.8 position, rounded half up, as a signed bin."""
    return signed_bin(((q8 + 128) & 0x3FFF) >> 8)


class _Track:
    def __init__(self):
        self.open = False
        self.position = 0     # Q6.6, wraps modulo 64 bins
        self.velocity = 0     # Q6.6 bins a frame, saturating
        self.misses = 0
        self.points = 0
        self.history = []     # newest first, Q6.6


class _Fit:
    def __init__(self):
        self.enable = False
        self.width = 0
        self.centre_previous = 0
        self.centre_last = 0
        self.centre_next = 0
        self.slope = 0        # Q7.8
        self.start = 0        # Q7.8, folded to -32..32 bins


def fit_line(history, points):
    """Least-squares fit over the oldest-first positions; returns slope, start and last value in Q6.8.

    Slope is exact to the RTL's 15 bits; start and last are modulo 64 bins (14 bits).
    """
    positions = list(reversed(history[:points]))
    base = positions[0]
    unwrapped = 0
    sum_y = 0
    sum_q = 0
    for t in range(1, points):
        unwrapped += wrap(positions[t] - positions[t - 1], 12)
        sum_y += unwrapped
        sum_q += sum_y
    moment = (points + 1) * sum_y
    slope_numerator = moment - 2 * sum_q
    start_numerator = 6 * sum_q - 2 * moment
    last_numerator = 4 * moment - 6 * sum_q
    slope = (slope_numerator * SLOPE_FACTOR[points] + (1 << 16)) >> 17
    start = (((start_numerator * LINE_FACTOR[points] + (1 << 17)) >> 18) + 4 * base) & 0x3FFF
    last = (((last_numerator * LINE_FACTOR[points] + (1 << 17)) >> 18) + 4 * base) & 0x3FFF
    return slope, start, last


class RidgeTracker:
    """Frame-level model of ric_ridge_detect and ric_ridge_tracker, bit-exact with the RTL.

    Interface:

    - ``frame(bins, any_valid, new_chirp, inside_end, config)`` is called once for every forward frame
      f = 0, 1, 2, ... in order, inside chirps or not. ``bins`` holds the 64 saturated engine outputs
      as (re, im) pairs in natural order, the flags are the frame summary, and ``config`` is the pending
      configuration at that frame's forward slot (a mapping with the field names of ric_config_t).
      ``any_valid`` does not change the result. It returns a FrameResult: ``gates``, the two gates
      the detector used for this frame; ``peaks``, three Peak values (track 0, track 1, free search),
      or None where the detector gave no update strobe; ``status``, a Status when this frame closed a
      chirp, else None; ``held``, the two held gates of the tracks that closed at the previous update,
      which only fence this frame's free search. Both share the width of the closing frame's gates, and
      when no chirp closed both are closed with centre 0 and width 0.
    - ``mask_lines(f)`` returns the four MaskLine values for the inverse pass of frame f (lines 0, 1
      from the current fits, lines 2, 3 the closing lines), known once ``frame`` has run for f + 1.
    - ``next_gates()`` returns the gates for the next frame.

    Bins, centres, slopes and starts are signed: bins -32..31, slope and start in Q7.8 bins.
    """

    def __init__(self):
        self.threshold = CONFIG_DEFAULT["threshold"]
        self.config = dict(CONFIG_DEFAULT)
        self.tracks = [_Track() for _ in range(TRACKS)]
        self.gates = [Gate(False, 0, CONFIG_DEFAULT["gate_width"]) for _ in range(TRACKS)]
        self.held = [NO_GATE] * TRACKS
        self.fits = [_Fit() for _ in range(TRACKS)]
        self.closing = [_Fit() for _ in range(TRACKS)]
        self.closing_phase = 0
        self.chirp_count = 0
        self.frame_index = 0
        self.masks = {}

    # DETECTION
    # The open gates fence the free search even in a frame with a new chirp, where they keep no peak.
    def detect(self, bins, new_chirp, inside_end):
        fences = [g for g in self.gates + self.held if g.open]
        best = [None, None, None]
        for index, (re, im) in enumerate(bins):
            mag = magnitude(re, im)
            if not inside_end or mag < self.threshold:
                continue
            position = signed_bin(index)
            hits = [self.gates[i].open and not new_chirp and in_gate(index, self.gates[i].centre, self.gates[i].width)
                    for i in range(TRACKS)]
            fenced = any(in_gate(index, g.centre, g.width) for g in fences)
            searches = [hits[0], hits[1], not fenced]
            for s, take in enumerate(searches):
                if take and (best[s] is None or (mag, -position) > (best[s][0], -best[s][1])):
                    best[s] = (mag, position)
        return [Peak(False, 0) if b is None else Peak(True, b[1]) for b in best]

    # UPDATE
    def update(self, peaks, new_chirp, inside_end):
        config = self.config
        status = None
        chirp_close = any(t.open for t in self.tracks) and (new_chirp or not inside_end)
        # Peaks at one bin or at neighbouring bins count as one ridge, which feeds one track only.
        taken = [peaks[i].found for i in range(TRACKS)]
        shared = (all(t.open for t in self.tracks) and all(taken)
                  and abs(wrap(peaks[0].bin - peaks[1].bin, 6)) <= SHARED_PEAK_BINS)
        if shared:
            residuals = [abs(wrap(((peaks[i].bin * 64) & 0xFFF) - t.position, 12)) for i, t in enumerate(self.tracks)]
            taken[1 if residuals[0] <= residuals[1] else 0] = False
        self.held = [NO_GATE] * TRACKS
        if chirp_close:
            self.held = [Gate(False, 0, self.gates[0].width)] * TRACKS
            self.chirp_count = (self.chirp_count + 1) & 0xFFFF
            status = Status(self.chirp_count, tuple(f.enable for f in self.fits),
                            self.fits[0].slope, self.fits[0].start, self.fits[1].slope, self.fits[1].start)
        for i, track in enumerate(self.tracks):
            if chirp_close:
                if track.open:
                    prediction = (track.position + track.velocity + 32) & 0xFFF
                    self.held[i] = Gate(True, signed_bin(prediction >> 6), self.gates[0].width)
                track.open = False
            elif track.open:
                if taken[i]:
                    measured = (peaks[i].bin * 64) & 0xFFF
                    residual = wrap(measured - track.position, 12)
                    track.position = (track.position + ((config["alpha"] * residual + 128) >> 8)) & 0xFFF
                    track.velocity = saturate(track.velocity + ((config["beta"] * residual + 128) >> 8), 12)
                    track.misses = 0
                    track.history.insert(0, measured)
                else:
                    track.misses += 1
                    track.history.insert(0, track.position)
                    if track.misses >= config["miss_limit"]:
                        track.open = False
                del track.history[DEPTH:]
                track.points = min(track.points + 1, DEPTH)
        if inside_end and peaks[2].found:
            for i, track in enumerate(self.tracks):
                if not track.open and (config["track_enable"] >> i) & 1:
                    track.open = True
                    track.position = (peaks[2].bin * 64) & 0xFFF
                    track.velocity = 0
                    track.misses = 0
                    track.points = 1
                    track.history = [track.position]
                    break
        for track in self.tracks:
            if track.open:
                track.position = (track.position + track.velocity) & 0xFFF
        self.gates = [Gate(t.open, signed_bin(((t.position + 32) & 0xFFF) >> 6) if t.open else 0, config["gate_width"])
                      for t in self.tracks]
        return status, chirp_close

    # FIT PASS
    def fit_pass(self, chirp_closed, mask_width):
        if chirp_closed:
            self.closing = self.fits
            self.closing_phase = 1
        fits = []
        for track in self.tracks:
            fit = _Fit()
            if track.open:
                slope, start, last = fit_line(track.history, track.points)
                fit.enable = True
                fit.width = mask_width
                fit.centre_previous = _centre(last - slope)
                fit.centre_last = _centre(last)
                fit.centre_next = _centre(last + slope)
                fit.slope = slope
                fit.start = wrap(start, 14)
            fits.append(fit)
        self.fits = fits

    # MASK LATCH
    def latch(self, frame):
        lines = [MaskLine(f.enable, f.centre_previous, f.width) for f in self.fits]
        for c in self.closing:
            if self.closing_phase == 1:
                lines.append(MaskLine(c.enable, c.centre_last, c.width))
            elif self.closing_phase == 2:
                lines.append(MaskLine(c.enable, c.centre_next, c.width))
            else:
                lines.append(MaskLine(False, 0, 0))
        self.closing_phase = 2 if self.closing_phase == 1 else 0
        self.masks[frame] = tuple(lines)

    def frame(self, bins, any_valid, new_chirp, inside_end, config):
        if new_chirp:
            self.threshold = config["threshold"]
            self.config = {k: config[k] for k in CONFIG_DEFAULT}
        gates = tuple(self.gates)
        held = tuple(self.held)
        peaks = None
        status = None
        if inside_end or any(g.open for g in gates):
            peaks = self.detect(bins, new_chirp, inside_end)
            status, chirp_closed = self.update(peaks, new_chirp, inside_end)
            self.fit_pass(chirp_closed, self.config["mask_width"])
        else:
            self.held = [NO_GATE] * TRACKS
        self.latch(self.frame_index - 1)
        self.frame_index += 1
        return FrameResult(gates, peaks, status, held)

    def next_gates(self):
        return tuple(self.gates)

    def mask_lines(self, frame):
        if frame < 0:
            return tuple(MaskLine(False, 0, 0) for _ in range(4))
        return self.masks[frame]
