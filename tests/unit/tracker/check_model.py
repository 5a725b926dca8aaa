import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from tracker import CONFIG_DEFAULT, RidgeTracker, fit_line, wrap  # noqa: E402

failures = []


def check(name, seen, wanted):
    if seen != wanted:
        failures.append(f"{name}: seen {seen}, expected {wanted}")


def spectrum(peaks):
    bins = [(20, -10)] * 64
    for index, level in peaks:
        bins[index % 64] = (level, level // 4)
    return bins


# BAND EDGE
# A ridge at 20, 24, 28, -32, -28 must fit to +4 bins a frame, with frame 3 masked at -32.
history = [(b * 64) & 0xFFF for b in (20, 24, 28, -32, -28)][::-1]
slope, start, last = fit_line(history, 5)
check("band-edge slope (Q7.8)", slope, 4 * 256)
check("band-edge start (Q6.8)", wrap(start, 14), 20 * 256)
check("band-edge frame 3 centre", wrap(last - slope + 128, 14) >> 8, -32)

# A tracked ridge rising 4 bins a frame across the edge keeps one track and is masked on it.
config = dict(CONFIG_DEFAULT, gate_width=6)
model = RidgeTracker()
for f in range(12):
    model.frame(spectrum([(8 + 4 * f, 9000)]), 1, int(f == 0), 1, config)
for f in range(4, 10):
    line = model.mask_lines(f)[0]
    check(f"edge ridge mask frame {f}", (line.enable, line.centre), (True, wrap(8 + 4 * f, 6)))

# CHIRP BOUNDARY
# A new chirp at frame 12 closes the first chirp: its final fit masks frames 11 and 12, then retires. The
# new chirp's ridge at -10 and -9 lies inside the old track's gate and then its held gate, so the new
# chirp's first track opens at frame 14 (at -8) and its line masks from frame 13 on.
status = model.frame(spectrum([(-10, 9000)]), 1, 1, 1, config).status
check("status at close", (status.chirp_count, status.track_valid, status.slope0), (1, (True, False), 4 * 256))
for f in range(13, 16):
    model.frame(spectrum([(f - 22, 9000)]), 1, 0, 1, config)
for f, closing in ((11, 8 + 4 * 11), (12, 8 + 4 * 12)):
    lines = model.mask_lines(f)
    check(f"closing line frame {f}", (lines[2].enable, lines[2].centre), (True, wrap(closing, 6)))
    check(f"new chirp line frame {f}", lines[0].enable, False)
check("closing line retired", model.mask_lines(13)[2].enable, False)
check("new chirp line frame 13", (model.mask_lines(13)[0].enable, model.mask_lines(13)[0].centre), (True, -8))

# TIES
# Equal magnitudes at bins 40 (-24) and 5, where -24 arrives first in bit-reversed order and must stay. At
# bins 2 and 1, bin 1 arrives later and must replace bin 2.
model = RidgeTracker()
tie = spectrum([])
tie[40] = tie[5] = (-32768, 3)
check("tie, lower first", model.frame(tie, 1, 1, 1, CONFIG_DEFAULT).peaks[2].bin, -24)
model = RidgeTracker()
tie = spectrum([])
tie[2] = tie[1] = (9, 32767)
check("tie, lower later", model.frame(tie, 1, 1, 1, CONFIG_DEFAULT).peaks[2].bin, 1)


def centres(model):
    return tuple(g.centre if g.open else None for g in model.next_gates())


def near(centre, ridge):
    return centre is not None and abs(wrap(centre - ridge, 6)) <= 1


def two_tracks(config, first, second):
    """Slot 0 on a static ridge at first, slot 1 on a weaker one at second."""
    model = RidgeTracker()
    for f in range(3):
        model.frame(spectrum([(first, 9000), (second, 8000)]), 1, int(f == 0), 1, config)
    return model


# SHARED PEAK
# Tracks at 10 and 14 with one peak at 12 between them: equal residuals, so track 0 takes it and track 1
# coasts. A peak at 13 is nearer track 1, which takes it while track 0 coasts.
model = two_tracks(CONFIG_DEFAULT, 10, 14)
model.frame(spectrum([(12, 9000)]), 1, 0, 1, CONFIG_DEFAULT)
check("shared peak, equal residuals", centres(model), (12, 14))
model = two_tracks(CONFIG_DEFAULT, 10, 14)
model.frame(spectrum([(13, 9000)]), 1, 0, 1, CONFIG_DEFAULT)
check("shared peak, nearer track 1", centres(model), (10, 13))

# Peaks at neighbouring bins count as one ridge. With gates one bin wide, tracks at 11 and 14 take peaks at
# 12 and 13 with equal residuals, so track 0 keeps its peak and track 1 coasts. Peaks at 11 and 13 of tracks
# at 10 and 14 are two bins apart, so both tracks take theirs.
narrow = dict(CONFIG_DEFAULT, gate_width=1)
model = two_tracks(narrow, 11, 14)
model.frame(spectrum([(12, 9000), (13, 8000)]), 1, 0, 1, narrow)
check("neighbouring peaks, track 0 keeps its own", centres(model), (12, 14))
model = two_tracks(narrow, 10, 14)
model.frame(spectrum([(11, 9000), (13, 8000)]), 1, 0, 1, narrow)
check("peaks two bins apart", centres(model), (11, 13))

# The track that gives way counts a miss and closes at the miss limit.
model = two_tracks(CONFIG_DEFAULT, 10, 14)
for f in range(2):
    model.frame(spectrum([(12, 9000)]), 1, 0, 1, CONFIG_DEFAULT)
check("shared peak, loser closes after two misses", centres(model)[1], None)


def crossing(first, second, frames, config):
    """Runs two ridges given as functions of the frame and returns the gates before each frame from 1 on."""
    model = RidgeTracker()
    gates = []
    for f in range(frames):
        ridges = [(ridge(f), level) for ridge, level, begin in (first, second) if f >= begin]
        model.frame(spectrum(ridges), 1, int(f == 0), 1, config)
        gates.append(centres(model))
    return gates


# CROSSING RIDGES
# Two ridges cross at one bin per frame each. After the crossing each ridge must keep a track of its own,
# whichever slot holds the stronger ridge and whether they cross at DC or away from it.
crossing_config = dict(CONFIG_DEFAULT, miss_limit=4)
for name, centre, levels, begins in (("at DC, stronger in slot 0", 0, (9000, 6000), (0, 0)),
                                     ("at DC, stronger in slot 1", 0, (9000, 6000), (1, 0)),
                                     ("at 21, stronger in slot 0", 21, (9000, 6000), (0, 0)),
                                     ("at -20, stronger in slot 1", -20, (9000, 6000), (1, 0)),
                                     ("at DC, equal", 0, (8000, 8000), (0, 0)),
                                     ("at 21, equal", 21, (8000, 8000), (0, 0))):
    rising = (lambda f, c=centre: wrap(c - 12 + f, 6), levels[0], begins[0])
    falling = (lambda f, c=centre: wrap(c + 12 - f, 6), levels[1], begins[1])
    gates = crossing(rising, falling, 24, crossing_config)
    if levels[0] != levels[1]:
        stronger_slot = int(begins[0] > begins[1])
        check(f"crossing {name}, frame 5 stronger ridge in slot {stronger_slot}",
              near(gates[4][stronger_slot], rising[0](5)), True)
    for f in (4, 18, 22):
        covered = sorted(near(g, rising[0](f + 1)) + 2 * near(g, falling[0](f + 1)) for g in gates[f])
        check(f"crossing {name}, frame {f + 1} gates on both ridges", covered, [1, 2])


# CHIRP BOUNDARIES
# The old chirp's ridge stays strong in the two frames that hold samples of both chirps. The new chirp's
# ridge lies elsewhere, and its first track must start on it, not on the old ridge.
def old_ridge(f):
    return wrap(14 + f, 6)


def boundary(old_slot, new_ridge, flags=((1, 1), (0, 1), (0, 1), (0, 1))):
    """An old chirp of 8 frames, then 4 frames with the given (new_chirp, inside_end) flags."""
    config = dict(CONFIG_DEFAULT, gate_width=4)
    new_config = dict(CONFIG_DEFAULT, gate_width=2)
    model = RidgeTracker()
    for f in range(8):
        ridges = [(old_ridge(f), 12000)] if f >= old_slot else []
        ridges.append((wrap(-24 - f, 6), 4000))
        model.frame(spectrum(ridges), 1, int(f == 0), 1, config)
    check(f"boundary, old ridge in slot {old_slot} before the boundary", near(centres(model)[old_slot], old_ridge(8)),
          True)
    gates = []
    results = []
    started = False
    for f, (new_chirp, inside_end) in zip(range(8, 12), flags):
        started = started or new_chirp
        ridges = [(new_ridge, 5000)]
        if f < 10:
            ridges.append((old_ridge(f), 12000))
        results.append(model.frame(spectrum(ridges), 1, new_chirp, inside_end, new_config if started else config))
        gates.append(centres(model))
    return gates, results


for old_slot in (0, 1):
    gates, _ = boundary(old_slot, -5)
    check(f"boundary, old ridge in slot {old_slot}, new track after the boundary", gates[0], (-5, None))
    check(f"boundary, old ridge in slot {old_slot}, no track on the old ridge", gates[1], (-5, None))
gates, _ = boundary(0, -5, ((0, 0), (1, 1), (0, 1), (0, 1)))
check("chirp ended inside a frame, new track after the boundary", gates[1], (-5, None))

# The closing tracks leave held gates at round(x + v) with the old width for the next frame only.
_, results = boundary(0, -5)
check("held gates after the close", getattr(results[1], "held", None), ((True, 23, 4), (True, 31, 4)))
check("held gates dropped at the next update", getattr(results[2], "held", None), ((False, 0, 0), (False, 0, 0)))

# A new ridge inside the old ridge's gates opens its first track two frames late. Held gates left by a
# chirp that ended inside a frame are dropped by a following frame that is not searched.
gates, _ = boundary(0, 23)
check("new ridge inside the old gates", [g[0] for g in gates], [None, None, 23, 23])
gates, _ = boundary(0, 23, ((0, 0), (0, 0), (1, 1), (0, 1)))
check("held gates dropped by a frame outside the chirps", [g[0] for g in gates], [None, None, 23, 23])

for failure in failures:
    print("FAIL", failure)
print("TRACKER MODEL", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
