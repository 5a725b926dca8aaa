import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from tracker import CONFIG_DEFAULT, RidgeTracker, wrap  # noqa: E402

FIELDS = [("bypass", 1), ("threshold", 16), ("gate_width", 5), ("mask_width", 5), ("miss_limit", 3),
          ("track_enable", 2), ("alpha", 8), ("beta", 8)]


def pack_config(config):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (config[name] & ((1 << width) - 1))
    return word


def spectrum(rng, ridges, floor=150):
    """64 bins (natural order) of low noise with a peak and its two neighbours per ridge."""
    bins = [[rng.randint(-floor, floor), rng.randint(-floor, floor)] for _ in range(64)]
    for centre, level in ridges:
        for offset, scale in ((-1, 0.45), (0, 1.0), (1, 0.4)):
            value = int(level * scale)
            bins[(centre + offset) % 64] = [value, -(value // 3)]
    return [tuple(b) for b in bins]


def scenario(rng):
    """Frames as (bins, new_chirp, inside_end, config); chirps follow each other with and without gaps."""
    frames = []
    idle = dict(CONFIG_DEFAULT)

    def gap(count):
        for _ in range(count):
            frames.append((spectrum(rng, [(rng.randrange(64), 9000)]), 0, 0, idle))

    # Ridge rising 4 bins a frame across the band edge, with two missed frames and a tie.
    config_a = dict(CONFIG_DEFAULT, gate_width=6, mask_width=3, alpha=150, beta=70, threshold=3000)
    gap(1)
    for f in range(20):
        ridges = [(8 + 4 * f, 9000)]
        if f in (9, 14):
            ridges = []
        bins = spectrum(rng, ridges)
        if f == 5:
            bins[(8 + 4 * f + 1) % 64] = bins[(8 + 4 * f) % 64]
        frames.append((bins, int(f == 0), 1, config_a))

    # Chirp B follows without a gap: one ridge crossing DC downwards, a second one rising.
    config_b = dict(CONFIG_DEFAULT, gate_width=5, mask_width=2, miss_limit=3, threshold=2500)
    for f in range(18):
        ridges = [(12 - 2 * f, 7000), (-20 + f, 5000 + 97 * f)]
        if f in (6, 7):
            ridges = ridges[1:]
        frames.append((spectrum(rng, ridges), int(f == 0), 1, config_b))

    # Chirp C ends inside a frame. After a gap, chirps of two, two, one and one frames follow, so the
    # last closes replace closing lines that have not retired yet.
    config_c = dict(CONFIG_DEFAULT, gate_width=4, mask_width=4, track_enable=2, alpha=200, beta=20)
    for f in range(7):
        frames.append((spectrum(rng, [(-30 - 3 * f, 12000)]), int(f == 0), int(f < 6), config_c))
    gap(3)
    config_d = dict(CONFIG_DEFAULT, gate_width=8, mask_width=1, miss_limit=1, threshold=1000)
    for chirp, length in enumerate((2, 2, 1, 1)):
        for f in range(length):
            frames.append((spectrum(rng, [(30 + 5 * chirp + f, 8000)]), int(f == 0), 1, config_d))
    frames.append((spectrum(rng, [(3, 8000)]), 0, 0, config_d))

    # Equal magnitudes, full-scale bins among them: the lower signed bin wins whichever arrives first.
    config_e = dict(CONFIG_DEFAULT, gate_width=2, threshold=4000, miss_limit=0)
    ties = [(40, 5), (40, 5), (2, 1), (2, 1), (2, 0), (62, 63)]
    for f, pair in enumerate(ties):
        bins = spectrum(rng, [])
        for index in pair:
            bins[index] = (-32768, 5) if f % 2 == 0 else (7, 32767)
        frames.append((bins, int(f == 0), int(f < 5), config_e))
    gap(4)

    # Two tracks at 10 and 14 share one peak at 12, at equal residuals, then track 1 gets one at 13.
    config_f = dict(CONFIG_DEFAULT, miss_limit=3)
    for f, ridges in enumerate([[(14, 8000), (10, 9000)]] * 3 + [[(12, 9000)], [(13, 9000)], [(13, 9000)]]):
        frames.append((spectrum(rng, ridges), int(f == 0), 1, config_f))
    gap(2)

    # One ridge topping two neighbouring bins, each in another gate: first at equal residuals, so track 0
    # keeps its peak, then nearer track 1.
    for width, (low, high), tops in ((1, (11, 14), ((12, 9000), (13, 8000))), (2, (10, 14), ((12, 5000), (13, 9000)))):
        config_h = dict(CONFIG_DEFAULT, gate_width=width, miss_limit=3)
        for f in range(6):
            bins = spectrum(rng, [(high, 8000), (low, 9000)])
            if f == 3:
                bins = spectrum(rng, [])
                for index, level in tops:
                    bins[index] = (level, -(level // 3))
            frames.append((bins, int(f == 0), 1, config_h))
        gap(2)

    # Ridges crossing at one bin a frame each, at DC, across the band edge and at -20, with the stronger
    # ridge in either slot and with equal strength. The stronger one is drawn last, so it keeps the
    # crossing bin.
    crossings = [(0, (9000, 6000), (0, 0)), (0, (9000, 6000), (1, 0)), (21, (9000, 6000), (0, 0)),
                 (-20, (9000, 6000), (1, 0)), (0, (8000, 8000), (0, 0)), (21, (8000, 8000), (0, 0))]
    for chirp, (centre, levels, begins) in enumerate(crossings):
        config_g = dict(CONFIG_DEFAULT, miss_limit=4, gate_width=3 + chirp % 2, alpha=128 + 8 * chirp)
        for f in range(20):
            ridges = []
            if f >= begins[1]:
                ridges.append((centre + 12 - f, levels[1]))
            if f >= begins[0]:
                ridges.append((centre - 12 + f, levels[0]))
            frames.append((spectrum(rng, ridges), int(f == 0), 1, config_g))
        gap(2)

    # Chirp boundaries: the old chirp's strong ridge is still seen in the two frames that hold samples of
    # both chirps, and the new chirp's ridge lies elsewhere. The old ridge is tracked in slot 0, then slot 1.
    # Then the old chirp ends inside a frame before the new one starts, the new ridge lies inside the old
    # gates, and a frame outside the chirps drops the held gates.
    config_old = dict(CONFIG_DEFAULT, gate_width=4, mask_width=3)
    config_new = dict(CONFIG_DEFAULT, gate_width=2, mask_width=2, threshold=2000)
    boundaries = [(0, -5, [(1, 1), (0, 1), (0, 1), (0, 1)]), (1, -5, [(1, 1), (0, 1), (0, 1), (0, 1)]),
                  (0, -5, [(0, 0), (1, 1), (0, 1), (0, 1)]), (1, 23, [(1, 1), (0, 1), (0, 1), (0, 1)]),
                  (0, 23, [(0, 0), (0, 0), (1, 1), (0, 1)])]
    for old_slot, new_ridge, flags in boundaries:
        for f in range(8):
            ridges = [(-24 - f, 4000)]
            if f >= old_slot:
                ridges.append((14 + f, 12000))
            frames.append((spectrum(rng, ridges), int(f == 0), 1, config_old))
        started = False
        for f, (new_chirp, inside_end) in enumerate(flags + [(0, 1)] * 2, start=8):
            started = started or bool(new_chirp)
            ridges = [(new_ridge, 5000)]
            if f < 10:
                ridges.append((14 + f, 12000))
            frames.append((spectrum(rng, ridges), new_chirp, inside_end, config_new if started else config_old))
        gap(2)
    return frames


def two_ridges(rng, count, first, second, config, absent=(), ends=False):
    """One chirp of two ridges; first and second map a frame to a bin, absent holds (ridge, frame) pairs."""
    frames = []
    for f in range(count):
        ridges = [(ridge(f), level) for index, (ridge, level) in enumerate(((first, 9000), (second, 7000)))
                  if (index, f) not in absent]
        frames.append((spectrum(rng, ridges), int(f == 0), int(not (ends and f == count - 1)), config))
    return frames


def history_cases(rng):
    """Frames in which the two histories fill unequally and restart, so the common pointer wraps under both."""
    frames = []
    # Track 1 opens when track 0 already holds 16 entries, and grows beside it for ten frames.
    config = dict(CONFIG_DEFAULT, miss_limit=3)
    frames += two_ridges(rng, 30, lambda f: -20 + f // 2, lambda f: 18 - f // 3, config,
                         absent={(1, f) for f in range(20)})
    frames.append((spectrum(rng, []), 0, 0, config))
    # The held gates of the last chirp fence the stronger ridge, so the weaker one takes slot 0. Each track
    # closes on misses and opens again while the other stays open. Last, the track on the weaker ridge
    # loses it to a jump outside its gate and is opened on it again in the update that closes it.
    config = dict(CONFIG_DEFAULT, miss_limit=2)
    frames += two_ridges(rng, 34, lambda f: 10 - f // 4, lambda f: -15 + f // 3 + (12 if f >= 28 else 0), config,
                         absent={(1, 8), (1, 9), (1, 10), (0, 18), (0, 19), (0, 20)}, ends=True)
    frames.append((spectrum(rng, []), 0, 0, config))
    return frames


def segments(rng):
    """Runs between core resets as (frames, hop cycle of the reset that cuts the run, or -1).

    A run that is cut ends with both tracks open on full histories, and the reset falls in the hop after its
    last update, while the fit pass reads the histories: at hop cycle 70 in track 0's reads and at 95 in
    track 1's."""
    tail = dict(CONFIG_DEFAULT, gate_width=4)
    first = scenario(rng) + history_cases(rng)
    first += two_ridges(rng, 20, lambda f: 25 - f // 3, lambda f: -5 + f // 2, tail)
    second = two_ridges(rng, 18, lambda f: -28 + f // 2, lambda f: 4 + f // 4, tail)
    third = two_ridges(rng, 20, lambda f: 12 + f // 5, lambda f: -12 - f // 3, tail, ends=True)
    third += [(spectrum(rng, []), 0, 0, tail)] * 2
    return [(first, 70), (second, 95), (third, -1)]


def run_model(frames):
    """Model results of one run, with the open state and count of both tracks after each update."""
    model = RidgeTracker()
    results = []
    tracks = []
    for bins, new_chirp, inside_end, config in frames:
        results.append(model.frame(bins, 1, new_chirp, inside_end, config))
        tracks.append(tuple((t.open, t.points) for t in model.tracks))
    masks = [model.masks[-1]] + [model.mask_lines(frame) for frame in range(len(frames) - 1)]
    return results, masks, tracks


def check_histories(runs):
    """The runs must reach the history cases: unequal counts, a close and reopen beside an open track, a close
    and open in one update, and resets during the reads of full histories."""
    missing = []
    tracks = runs[0][3]
    unequal = any(now[0] == (True, 16) and now[1] == (True, 1) and not before[1][0]
                  for before, now in zip(tracks, tracks[1:]))
    if not unequal:
        missing.append("track 1 opening beside a full track 0")
    for slot in (0, 1):
        other = 1 - slot
        closed = None
        reopened = False
        for f in range(1, len(tracks)):
            if not tracks[f][other][0]:
                closed = None
            elif tracks[f - 1][slot][0] and not tracks[f][slot][0]:
                closed = f
            elif closed is not None and tracks[f][slot] == (True, 1):
                reopened = True
        if not reopened:
            missing.append(f"track {slot} closing and opening again beside an open track {other}")
    restarted = any(before[slot][0] and before[slot][1] > 1 and now[slot] == (True, 1)
                    and before[1 - slot][0] and now[1 - slot][0]
                    for before, now in zip(tracks, tracks[1:]) for slot in (0, 1))
    if not restarted:
        missing.append("a track closed on misses and opened in the same update")
    for frames, cut, _, tracks in runs:
        if cut >= 0:
            slot = (cut - 57) // 32
            if tracks[-1][slot] != (True, 16):
                missing.append(f"a reset at hop cycle {cut} during the reads of a full track {slot}")
    return missing


def main():
    out = sys.argv[1]
    rng = random.Random(5)
    runs = []
    for frames, cut in segments(rng):
        results, masks, tracks = run_model(frames)
        runs.append((frames, cut, (results, masks), tracks))

    with open(os.path.join(out, "bins.hex"), "w") as f:
        for frames, _, _, _ in runs:
            for bins, _, _, _ in frames:
                for re, im in bins:
                    f.write(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}\n")
    with open(os.path.join(out, "frames.hex"), "w") as f:
        for frames, _, _, _ in runs:
            for _, new_chirp, inside_end, config in frames:
                f.write(f"{(pack_config(config) << 16) | (new_chirp << 1) | inside_end:016x}\n")
    with open(os.path.join(out, "peaks.hex"), "w") as f:
        for _, _, (results, _), _ in runs:
            for r in results:
                word = 0
                if r.peaks is not None:
                    word = 1 << 21
                    for s in range(3):
                        word |= int(r.peaks[s].found) << (18 + s)
                        word |= (r.peaks[s].bin & 63 if r.peaks[s].found else 0) << (6 * s)
                f.write(f"{word:06x}\n")
    with open(os.path.join(out, "gates.hex"), "w") as f:
        for _, _, (results, _), _ in runs:
            for r in results:
                word = 0
                for g in (r.held, r.gates):
                    word = (word << 19) | (int(g[1].open) << 18) | (int(g[0].open) << 17) | ((g[1].centre & 63) << 11)
                    word |= ((g[0].centre & 63) << 5) | g[0].width
                f.write(f"{word:010x}\n")
    # Each run has the lines of frames -1 to its last but one. Frame -1 does not exist, but the latch of hop 4
    # takes the fit through frame 0 for it, as the model's latch does.
    with open(os.path.join(out, "masks.hex"), "w") as f:
        for _, _, (_, masks), _ in runs:
            for lines in masks:
                enable = sum(int(line.enable) << i for i, line in enumerate(lines))
                centre = sum((line.centre & 63) << (6 * i) for i, line in enumerate(lines))
                width = sum(line.width << (5 * i) for i, line in enumerate(lines))
                f.write(f"{(enable << 44) | (centre << 20) | width:012x}\n")
    with open(os.path.join(out, "status.hex"), "w") as f:
        for _, _, (results, _), _ in runs:
            for r in results:
                word = 0
                s = r.status
                if s is not None:
                    word = (1 << 82) | (s.chirp_count << 66) | (int(s.track_valid[1]) << 65) | (int(s.track_valid[0]) << 64)
                    word |= ((s.slope0 & 0xFFFF) << 48) | ((s.start0 & 0xFFFF) << 32)
                    word |= ((s.slope1 & 0xFFFF) << 16) | (s.start1 & 0xFFFF)
                f.write(f"{word:021x}\n")
    with open(os.path.join(out, "count.hex"), "w") as f:
        f.write(f"{len(runs):08x}\n")
        for frames, cut, _, _ in runs:
            f.write(f"{len(frames):08x}\n{cut & 0xFFFFFFFF:08x}\n")

    frames = [frame for run in runs for frame in run[0]]
    results = [r for run in runs for r in run[2][0]]
    searched = sum(r.peaks is not None for r in results)
    closes = sum(r.status is not None for r in results)
    lines = sum(sum(line.enable for line in masks) for run in runs for masks in run[2][1][1:])
    print(f"runs {len(runs)}, frames {len(frames)}, searched {searched}, chirps closed {closes}, mask lines {lines}")

    # The run must reach both tracker rules: a peak in both gates, gates that fence the free search of
    # a frame with a new chirp, and held gates in a searched frame.
    def distance(r):
        if r.peaks is None or not (r.peaks[0].found and r.peaks[1].found):
            return None
        return abs(wrap(r.peaks[0].bin - r.peaks[1].bin, 6))

    shared = sum(distance(r) == 0 for r in results)
    neighbours = sum(distance(r) == 1 for r in results)
    fenced = sum(r.peaks is not None and frame[1] and any(g.open for g in r.gates) for r, frame in zip(results, frames))
    held = sum(r.peaks is not None and any(g.open for g in r.held) for r in results)
    print(f"shared peaks {shared}, neighbouring peaks {neighbours}, new chirps fenced by open gates {fenced}, "
          f"searches fenced by held gates {held}")
    if not (shared and neighbours and fenced and held):
        sys.exit("make_vectors: the run misses a tracker rule")
    missing = check_histories(runs)
    if missing:
        sys.exit("make_vectors: the run misses a history case: " + ", ".join(missing))


if __name__ == "__main__":
    main()
