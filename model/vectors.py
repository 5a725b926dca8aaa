import itertools
import sys
from dataclasses import asdict, dataclass, field, replace
from pathlib import Path

import numpy as np

import ric_model as model
from ric_model import Config, FRAME_POINTS, HOP_CYCLES, HOP_SLOTS, SLOT_CYCLES

CASES_FOLDER = model.REPOSITORY / "tests" / "cases"
FIRST_WRITE_CYCLE = 256     # after the reset-exit handshake
FIRST_BEAT_CYCLE = 1024     # the first chirp starts 256 slots after cycle 0
# No APB write this close before or after a configuration handshake. Saturation requests are not held to it,
# because the core takes the captured set only from a handshake that a configuration request started. A
# saturation handshake that runs when a configuration request comes delays that handshake by one whole
# handshake at most (28 cycles), which the margin after the request covers.
WRITE_MARGIN = (64, 192)


# SIGNALS

@dataclass
class Tone:
    bin: float
    amplitude: float


@dataclass
class Ridge:
    start_bin: float         # frequency at the first sample of the chirp, in bins
    slope: float             # bins a frame (a hop of 32 samples)
    amplitude: float
    first: int = 0           # samples of the chirp that carry the ridge
    count: int | None = None


@dataclass
class Chirp:
    i12: np.ndarray
    q12: np.ndarray
    clean: np.ndarray        # targets and noise, before quantization
    interference: np.ndarray
    ridges: tuple = ()


def chirp_signal(count, rng, tones=(), ridges=(), noise=0.0):
    n = np.arange(count)
    clean = np.zeros(count, complex)
    for tone in tones:
        clean += tone.amplitude * np.exp(1j * (2 * np.pi * tone.bin * n / FRAME_POINTS + rng.uniform(0, 2 * np.pi)))
    clean += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))

    interference = np.zeros(count, complex)
    for ridge in ridges:
        frequency = ridge.start_bin + ridge.slope * n / HOP_SLOTS
        phase = 2 * np.pi * np.cumsum(frequency) / FRAME_POINTS + rng.uniform(0, 2 * np.pi)
        last = count if ridge.count is None else ridge.first + ridge.count
        envelope = ((n >= ridge.first) & (n < last)).astype(float)
        interference += ridge.amplitude * envelope * np.exp(1j * phase)

    total = clean + interference
    i12 = np.clip(np.round(total.real), -2048, 2047).astype(int)
    q12 = np.clip(np.round(total.imag), -2048, 2047).astype(int)
    return Chirp(i12, q12, clean, interference, tuple(ridges))


def chirp_beats(chirp, first_cycle, skip=(), extra=()):
    """Beats of a chirp, one a slot from first_cycle; skip lists sample positions left out.

    extra lists (position, phase offset) of a second beat in the same slot, which the
    block must drop.
    """
    beats = []
    count = len(chirp.i12)
    for k in range(count):
        if k in skip:
            continue
        tdata = model.pack_iq(int(chirp.i12[k]), int(chirp.q12[k]))
        beats.append((first_cycle + SLOT_CYCLES * k, tdata, int(k == count - 1)))
    for position, offset in extra:
        tdata = model.pack_iq(-int(chirp.i12[position]), int(chirp.q12[position]) // 2)
        beats.append((first_cycle + SLOT_CYCLES * position + offset, tdata, 0))
    return beats, first_cycle + SLOT_CYCLES * count


# CASES

@dataclass
class Case:
    name: str
    beats: list
    writes: list = field(default_factory=list)
    apb_resets: list = field(default_factory=list)
    earlier_writes: list | None = None           # register writes that survive a core reset before cycle 0
    chirps: list = field(default_factory=list)   # (first sample, Chirp) for the checks
    parts: dict = field(default_factory=dict)    # chirps of each part of a combined case, in order


WORKLOAD_CONFIG = Config(bypass=0, threshold=1500, gate_width=6, mask_width=4, miss_limit=2,
                         track_enable=3, alpha=144, beta=56)


def workload_chirp(rng, index, first_sample, length=512):
    tones = [Tone(5.3, 70), Tone(-11.6, 90), Tone(17.2, 45), Tone(-25.4, 60)]
    dc_ridge = Ridge(6.0, -1.5, 620) if index % 2 == 0 else Ridge(-7.0, 1.5, 560)

    # frame centres fall on multiples of 4 bins: 16, 20, 24, 28, -32, -28, -24, -20
    edge_ridge = Ridge((first_sample / 8) % 4, 4.0, 480, first=length * 3 // 16, count=length * 7 // 16)
    return chirp_signal(length, rng, tones, [dc_ridge, edge_ridge], noise=2.0)


def workload():
    rng = np.random.default_rng(1001)
    beats, chirps = [], []
    cycle = FIRST_BEAT_CYCLE + 1
    for index, gap in enumerate((24, 40, 56, 0)):
        chirp = workload_chirp(rng, index, cycle // SLOT_CYCLES + 1)
        chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle)
        beats += new
        cycle += gap * SLOT_CYCLES
    return Case("workload", beats, model.config_writes(WORKLOAD_CONFIG, FIRST_WRITE_CYCLE), chirps=chirps)


def broken_ridge(start_bin, slope, amplitude, stop, resume):
    """One ridge with a gap from sample stop to sample resume, which the tracker coasts through."""
    return Ridge(start_bin, slope, amplitude, 0, stop), Ridge(start_bin, slope, amplitude, resume)


# Each set changes every field but bypass of set D against the set in use before it, by enough to change
# the output or a status (checked below). Set C is written before chirp 3, which keeps set B, and taken
# by chirp 4.
CHIRPS_CONFIGS = [
    Config(bypass=0, threshold=1500, gate_width=5, mask_width=3, miss_limit=2, track_enable=3, alpha=128, beta=64),
    Config(bypass=1, threshold=1000, gate_width=2, mask_width=5, miss_limit=3, track_enable=2, alpha=176, beta=88),
    Config(bypass=0, threshold=1800, gate_width=7, mask_width=2, miss_limit=1, track_enable=3, alpha=64, beta=16),
    Config(bypass=0, threshold=1200, gate_width=4, mask_width=6, miss_limit=4, track_enable=1, alpha=96, beta=32),
]


def chirps(configs=CHIRPS_CONFIGS):
    rng = np.random.default_rng(2002)
    tones = [Tone(9.4, 80), Tone(-3.2, 60)]
    plan = [
        # length, phase, gap after, ridges, skipped positions, second beats
        (400, 0, 40, [Ridge(-12.0, 1.0, 600), Ridge(14.0, -0.5, 500)], (100, 101, 257), ()),
        (200, 2, 36, [*broken_ridge(3.0, -2.0, 650, 85, 165)], (), ((120, 1),)),
        (400, 3, 24, [Ridge(-20.0, 2.0, 600), *broken_ridge(20.0, 0.5, 450, 220, 290)], (), ()),
        (400, 1, 48, [*broken_ridge(12.0, -3.0, 700, 250, 290)], tuple(range(150, 155)), ()),
        (400, 0, 40, [*broken_ridge(-4.0, 1.0, 620, 200, 300), Ridge(24.0, -1.0, 520)], (), ()),
        (320, 2, 0, [*broken_ridge(16.0, -2.5, 640, 150, 210)], (), ()),
    ]
    config_before = {0: configs[0], 1: configs[1], 2: configs[2], 4: configs[3]}

    beats, writes, chirps = [], [], []
    cycle = FIRST_BEAT_CYCLE
    for index, (length, phase, gap, ridges, skip, extra) in enumerate(plan):
        cycle = cycle - cycle % SLOT_CYCLES + phase
        if index in config_before:
            # the set for this chirp goes in during the gap before it
            first_write = FIRST_WRITE_CYCLE if index == 0 else cycle - 136
            writes += model.config_writes(config_before[index], first_write, spacing=16)
        chirp = chirp_signal(length, rng, tones, ridges, noise=2.0)
        chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle, skip, extra)
        beats += new
        cycle += gap * SLOT_CYCLES
    return Case("chirps", beats, writes, chirps=chirps)


SATURATION_CONFIGS = [
    Config(bypass=0, threshold=4000, gate_width=6, mask_width=31, miss_limit=2, track_enable=3, alpha=128, beta=64),
    Config(bypass=0, threshold=4000, gate_width=6, mask_width=4, miss_limit=2, track_enable=3, alpha=128, beta=64),
]
SATURATION_TAIL_SAMPLES = 160   # samples at the end of the last chirp that may clip


def saturation():
    rng = np.random.default_rng(3003)
    case = Case("saturation", [], model.config_writes(SATURATION_CONFIGS[0], FIRST_WRITE_CYCLE))
    cycle = FIRST_BEAT_CYCLE + 2

    # clipped ridges, with full-scale alternation on I in the first 8 samples of every 64
    count = 1024
    chirp = chirp_signal(count, rng, [Tone(3.0, 200)], [Ridge(10.0, -1.0, 5000), Ridge(-18.0, 0.5, 1800)])
    alternating = np.arange(count) % 64 < 8
    chirp.i12 = np.where(alternating, np.where(np.arange(count) % 2 == 0, 2047, -2048), chirp.i12)
    chirp.q12 = np.where(alternating, -2048, chirp.q12)
    case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
    new, cycle = chirp_beats(chirp, cycle)
    case.beats += new
    cycle += 48 * SLOT_CYCLES

    # A narrow mask passes the ridge but not its inverted samples, so the estimate opposes the
    # raw sample there and the subtractor saturates. With mask width 31 the estimate follows the
    # raw sample too closely for that.
    case.writes += model.config_writes(SATURATION_CONFIGS[1], cycle - 136, spacing=16)
    chirp = chirp_signal(1024, rng, [], [Ridge(-6.0, 0.5, 2900)])
    inverted = np.arange(1024) % 16 == 7
    chirp.i12 = np.where(inverted, np.clip(-chirp.i12, -2048, 2047), chirp.i12)
    chirp.q12 = np.where(inverted, np.clip(-chirp.q12, -2048, 2047), chirp.q12)
    case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
    new, cycle = chirp_beats(chirp, cycle)
    case.beats += new
    cycle += 85 * SLOT_CYCLES

    # The last chirp clips only in its tail, after its own status handshake, so these beats reach
    # STATUS.out_saturated through saturation requests alone. The inverted samples are counted back from
    # the last one, so the last beat of the stream clips too. The gap keeps every frame of the second
    # chirp clear of this one, so the first two chirps give the same output as without it, and puts a
    # clipped beat of the second chirp 6 cycles after this chirp's configuration request, so that its
    # saturation request waits behind a running handshake.
    count = 384
    chirp = chirp_signal(count, rng, [], [Ridge(-6.0, 0.5, 4000)])
    from_end = count - 1 - np.arange(count)
    inverted = (from_end < SATURATION_TAIL_SAMPLES) & (from_end % 4 == 0)
    chirp.i12 = np.where(inverted, np.clip(-chirp.i12, -2048, 2047), chirp.i12)
    chirp.q12 = np.where(inverted, np.clip(-chirp.q12, -2048, 2047), chirp.q12)
    case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
    new, cycle = chirp_beats(chirp, cycle)
    case.beats += new
    return case


TAIL_CLEARANCE = 64         # cycles from the last status request to the first clipped beat of the tail


def check_saturation(case, result):
    """The last chirp clips in its tail alone, after its status handshake, and up to the last output beat."""
    first, _ = case.chirps[-1]
    request = model.status_request_cycle(result.status[-1].frame)
    last_chirp = [cycle for cycle in result.saturated if cycle >= (first - 1) * SLOT_CYCLES + model.LATENCY_CYCLES]
    if not last_chirp or last_chirp[0] < request + TAIL_CLEARANCE:
        raise ValueError(f"{case.name}: the last chirp clips at {last_chirp[:1]}, not only after its status "
                         f"request at cycle {request}")
    if last_chirp[-1] != result.beats[-1][0]:
        raise ValueError(f"{case.name}: the last output beat at cycle {result.beats[-1][0]} does not clip")


def check_unclipped(case, result):
    """The testbench shows STATUS.out_saturated staying 0 on this case."""
    if result.saturated:
        raise ValueError(f"{case.name}: {len(result.saturated)} output beats clip, the first at cycle "
                         f"{result.saturated[0]}")


def bypass():
    rng = np.random.default_rng(4004)
    config = Config(bypass=1, threshold=1500, gate_width=6, mask_width=4, miss_limit=2,
                    track_enable=3, alpha=128, beta=64)
    chirp = chirp_signal(512, rng, [Tone(-9.7, 100)], [Ridge(-2.0, 1.0, 700)], noise=2.0)
    cycle = FIRST_BEAT_CYCLE + 3
    beats, _ = chirp_beats(chirp, cycle)
    return Case("bypass", beats, model.config_writes(config, FIRST_WRITE_CYCLE),
                chirps=[(cycle // SLOT_CYCLES + 1, chirp)])


EARLY_APB_RESET_CYCLE = 2400   # inside chirp 1, while the workload's set is still committed
APB_RESET_CYCLE = 4000
STATUS_CLEARANCE = 300      # no status request this close to a handshake request in apb_reset


def apb_reset():
    rng = np.random.default_rng(5005)
    case = Case("apb_reset", [], model.config_writes(WORKLOAD_CONFIG, FIRST_WRITE_CYCLE),
                apb_resets=[EARLY_APB_RESET_CYCLE, APB_RESET_CYCLE])

    # Gaps of about 150 slots let every chirp's status come well before the next chirp start, so that
    # no status handshake runs near the resets that the testbench places after each handshake request.
    cycle = 1801
    for index, gap in enumerate((150, 152, 160, 148, 156, 150, 164, 154, 0)):
        chirp = workload_chirp(rng, index, cycle // SLOT_CYCLES + 1, length=256)
        case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle)
        case.beats += new
        cycle += gap * SLOT_CYCLES

    # after the reset COMMIT is clear, so no later handshake may take these
    case.writes += [
        (APB_RESET_CYCLE + 400, model.ADDRESS_THRESHOLD, 600),
        (APB_RESET_CYCLE + 464, model.ADDRESS_WIDTHS, model.widths_value(2, 0, 1)),
    ]
    return case


# Saturation and overflow requests keep the clearances of status requests. Their handshakes carry the status as
# a status handshake does, so a reset near one may deliver or lose the mark, and one that runs at a chirp start
# moves the phase of the configuration handshake at which the testbench places its resets.
def check_apb_reset_timing(case, result):
    requests = [handshake.cycle for handshake in result.handshakes if handshake.reason == "chirp"]
    statuses = [request.cycle for request in model.handshake_requests(result)
                if request.kind in ("status", "saturation", "overflow")]
    for request in requests:
        for status in statuses:
            if abs(status - request) < STATUS_CLEARANCE:
                raise ValueError(f"{case.name}: status or saturation request at {status} near handshake "
                                 f"request {request}")
    for reset in case.apb_resets:
        if any(abs(reset - request) < 256 for request in requests):
            raise ValueError(f"{case.name}: APB reset at {reset} within 256 cycles of a handshake request")
        if any(status - 256 <= reset <= status + 512 for status in statuses):
            raise ValueError(f"{case.name}: APB reset at {reset} too close to a status or saturation request")


def core_reset():
    rng = np.random.default_rng(6006)

    # COMMIT cleared after the reset exit, so only the reset-exit handshake can have loaded the set
    writes = [(FIRST_WRITE_CYCLE, model.ADDRESS_CTRL, model.ctrl_value(0, 0, 3))]
    case = Case("core_reset", [], writes, earlier_writes=model.config_writes(WORKLOAD_CONFIG, FIRST_WRITE_CYCLE))
    cycle = 2 * FIRST_WRITE_CYCLE + 2
    for index, gap in enumerate((40, 32, 24, 0)):
        chirp = workload_chirp(rng, index, cycle // SLOT_CYCLES + 1)
        case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle)
        case.beats += new
        cycle += gap * SLOT_CYCLES
    return case


# The testbench runs workload up to this cycle, resets the core and then plays first_slot from its cycle 0.
FIRST_SLOT_RESET_CYCLE = 3000


def first_slot():
    """A chirp from the first slot after a core reset, with a ridge from its first sample.

    Its start sample lies in frame -1, which does not exist, so detector and tracker keep their reset
    defaults for this chirp, while the subtractor takes the set loaded at reset exit.
    """
    rng = np.random.default_rng(7007)
    case = Case("first_slot", [], [], earlier_writes=model.config_writes(WORKLOAD_CONFIG, FIRST_WRITE_CYCLE))
    plan = [
        # length, phase, gap after, ridges
        (448, 0, 30, [Ridge(-9.0, 1.0, 900)]),
        (320, 2, 0, [Ridge(12.0, -1.5, 700), Ridge(-20.0, 0.5, 520)]),
    ]
    cycle = 0
    for length, phase, gap, ridges in plan:
        cycle = cycle - cycle % SLOT_CYCLES + phase
        chirp = chirp_signal(length, rng, [Tone(4.4, 60), Tone(-14.7, 80)], ridges, noise=2.0)
        case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle)
        case.beats += new
        cycle += gap * SLOT_CYCLES
    return case


def check_first_slot(case, result):
    if min(beat[0] for beat in case.beats) != 0:
        raise ValueError(f"{case.name}: the first beat is not in cycle 0")
    for frame in range(6):
        if not any(line.enable for line in result.frames[frame].lines):
            raise ValueError(f"{case.name}: frame {frame} has no mask line")
    if not all(result.estimate[n] != (0, 0) for n in range(1, HOP_SLOTS)):
        raise ValueError(f"{case.name}: a sample of the first hop has no estimate")


# Sets in use by chirps A, B (and C, which starts too soon for a handshake) and D. Each is written in the
# middle of the chirp before the one that takes it.
CONFIG_CHANGE_SETS = [
    WORKLOAD_CONFIG,
    Config(bypass=0, threshold=1100, gate_width=3, mask_width=8, miss_limit=3, track_enable=3, alpha=200, beta=100),
    Config(bypass=1, threshold=2500, gate_width=5, mask_width=2, miss_limit=1, track_enable=2, alpha=96, beta=32),
]


def config_change(configs=CONFIG_CHANGE_SETS):
    """Sets written in mid-chirp, a chirp shorter than 256 slots, and close chirp boundaries.

    A ends 10 slots before B starts, so A's last full frame is updated while B's new chirp switches the
    tracker, and A's last fits must keep A's mask width. B is 245 slots long, so C starts 249 slots
    after B and keeps B's set, although a third set is committed during B and B's status handshake
    runs before C's first sample leaves the raw delay.
    """
    rng = np.random.default_rng(8008)
    tones = [Tone(7.6, 70), Tone(-17.3, 50)]
    plan = [
        # first sample, phase, length, ridges
        (257, 1, 325, [Ridge(-6.0, 1.0, 650), Ridge(15.0, -1.0, 540)]),
        (592, 3, 245, [*broken_ridge(10.0, -1.5, 600, 100, 190), Ridge(-22.0, 0.5, 480)]),
        (841, 0, 300, [*broken_ridge(2.0, 2.0, 620, 120, 220), Ridge(-25.0, 0.0, 150)]),
        (1181, 2, 280, [Ridge(20.0, 4.5, 700), *broken_ridge(-12.0, -1.0, 500, 100, 150),
                        Ridge(-8.0, -1.0, 420)]),
    ]
    case = Case("config_change", [], model.config_writes(configs[0], FIRST_WRITE_CYCLE))
    for first, phase, length, ridges in plan:
        chirp = chirp_signal(length, rng, tones, ridges, noise=2.0)
        case.chirps.append((first, chirp))
        new, _ = chirp_beats(chirp, (first - 1) * SLOT_CYCLES + phase)
        case.beats += new

    # mid-chirp writes: set 2 in A, set 3 in B after A's status request
    case.writes += model.config_writes(configs[1], (257 + 150) * SLOT_CYCLES, spacing=16)
    case.writes += model.config_writes(configs[2], (592 + 90) * SLOT_CYCLES, spacing=16)
    return case


def check_config_change(case, result):
    loaded = [(handshake.cycle // SLOT_CYCLES, handshake.loaded) for handshake in result.handshakes
              if handshake.reason == "chirp"]
    starts = [first for first, _ in case.chirps]
    if loaded != [(starts[0], CONFIG_CHANGE_SETS[0]), (starts[1], CONFIG_CHANGE_SETS[1]),
                  (starts[3], CONFIG_CHANGE_SETS[2])]:
        raise ValueError(f"{case.name}: handshakes load {loaded}")
    for (first, chirp), write_cycle in zip(case.chirps[:2], (case.writes[5][0], case.writes[10][0])):
        if not first * SLOT_CYCLES < write_cycle < (first + len(chirp.i12) - 16) * SLOT_CYCLES:
            raise ValueError(f"{case.name}: the write at cycle {write_cycle} is not in mid-chirp")
    check_boundary_frame(case, result, 0)


def check_boundary_frame(case, result, index):
    """Chirp index must end inside the frame before the one in which the next chirp starts, with tracks open."""
    end = case.chirps[index][0] + len(case.chirps[index][1].i12) - 1
    frame = case.chirps[index + 1][0] // HOP_SLOTS - 1
    before = result.frames[frame - 1]
    if not (result.frames[frame].summary.new_chirp and before.summary.inside_end and end <= frame * HOP_SLOTS + 63):
        raise ValueError(f"{case.name}: chirps {index + 1} and {index + 2} do not meet in frame {frame}")
    if not any(line.enable for line in result.frames[frame - 2].lines[:2]):
        raise ValueError(f"{case.name}: chirp {index + 1} has no track at its end")


IDLE_GAP_SLOTS = 700        # 256 slots of delay, the closing lines and every unit's flush, with room to spare
IDLE_GAP_SETS = [
    WORKLOAD_CONFIG,
    Config(bypass=0, threshold=1300, gate_width=4, mask_width=6, miss_limit=3, track_enable=3, alpha=176, beta=40),
]


def idle_gap(configs=IDLE_GAP_SETS):
    """Chirps after gaps long enough for every clock gate to close, on other phases.

    Chirp 2 starts in the last slot of a hop, the latest start for which the handshake must finish
    before the detector takes the set.
    """
    rng = np.random.default_rng(9009)
    tones = [Tone(-5.8, 90), Tone(12.3, 40)]
    plan = [
        # first sample, phase, length, ridges
        (257, 1, 320, [Ridge(8.0, -1.0, 640)]),
        (40 * HOP_SLOTS + 31, 3, 300, [*broken_ridge(-18.0, 1.5, 600, 120, 210), Ridge(3.0, 0.5, 150)]),
        (78 * HOP_SLOTS + 15, 2, 256, [Ridge(25.0, 4.5, 620), *broken_ridge(-4.0, -1.0, 500, 90, 140),
                                        Ridge(0.0, -1.0, 400), Ridge(-20.0, -0.5, 140)]),
    ]
    case = Case("idle_gap", [], model.config_writes(configs[0], FIRST_WRITE_CYCLE))
    for first, phase, length, ridges in plan:
        chirp = chirp_signal(length, rng, tones, ridges, noise=2.0)
        case.chirps.append((first, chirp))
        new, _ = chirp_beats(chirp, (first - 1) * SLOT_CYCLES + phase)
        case.beats += new
    case.writes += model.config_writes(configs[1], 1000 * SLOT_CYCLES, spacing=16)
    return case


def check_idle_gap(case, result):
    for (first, chirp), (following, _) in zip(case.chirps, case.chirps[1:]):
        gap = following - (first + len(chirp.i12))
        if gap < IDLE_GAP_SLOTS:
            raise ValueError(f"{case.name}: a gap of {gap} slots is too short for every unit to go idle")


# RIDGE PROPERTIES
# These judge the mask lines against each ridge's frequency as chirp_signal defines it, never against the
# tracker's own state.

def fold(value):
    return (value + 32) % 64 - 32


def ridge_bin(ridge, first, frame):
    """Frequency of a ridge at the centre of a frame, in bins, not folded."""
    centre = frame * HOP_SLOTS + (FRAME_POINTS - 1) / 2 - first
    return ridge.start_bin + ridge.slope * centre / HOP_SLOTS


def ridge_span(ridge, first, length):
    end = length if ridge.count is None else ridge.first + ridge.count
    return first + ridge.first, first + end


def ridge_fills(ridge, first, length, frame):
    begin, end = ridge_span(ridge, first, length)
    return begin <= frame * HOP_SLOTS and frame * HOP_SLOTS + FRAME_POINTS <= end


def on_line(position, line):
    return bool(line.enable) and abs(fold(position - line.centre)) <= line.width


def masked_apart(positions, lines):
    """True if every position lies on an enabled line, each on a line of its own."""
    return any(all(on_line(position, lines[k]) for position, k in zip(positions, order))
               for order in itertools.permutations(range(len(lines)), len(positions)))


def unmasked_ridge(positions, lines):
    """Words naming why masked_apart fails."""
    for number, position in enumerate(positions, 1):
        if not any(on_line(position, line) for line in lines):
            return f"ridge {number} at bin {fold(position):.1f} lies on no mask line"
    return "the ridges share one mask line (" + ", ".join(f"bin {fold(p):.1f}" for p in positions) + ")"


TRACKING_CONFIG = Config(bypass=0, threshold=1500, gate_width=5, mask_width=3, miss_limit=3,
                         track_enable=3, alpha=144, beta=56)
CROSSING_HELD_FRAMES = 2    # both ridges masked apart up to this many frames before the crossing
CROSSING_SETTLE_FRAMES = 3  # and from this many frames after it to the chirp's end


def crossing(start=FIRST_BEAT_CYCLE):
    """Two ridges of different slope crossing in the middle of each chirp, near DC and near +-20 bins."""
    rng = np.random.default_rng(10010)
    tones = [Tone(-27.6, 70), Tone(14.2, 50)]
    plan = [
        # phase, ridges; the stronger ridge opens slot 0 in chirp 1, and slot 1 in chirps 2 and 4 by starting late
        (1, [Ridge(-8.0, 1.0, 450), Ridge(16.0, -2.0, 720)]),
        (3, [Ridge(-8.0, 1.0, 450), Ridge(16.0, -2.0, 720, first=48)]),
        (0, [Ridge(4.0, 2.0, 600), Ridge(28.0, -1.0, 600)]),
        (2, [Ridge(-32.0, 1.0, 460), Ridge(-8.0, -2.0, 700, first=48)]),
    ]
    case = Case("crossing", [], model.config_writes(TRACKING_CONFIG, FIRST_WRITE_CYCLE))
    cycle = start
    for phase, ridges in plan:
        cycle = cycle - cycle % SLOT_CYCLES + phase
        chirp = chirp_signal(512, rng, tones, ridges, noise=2.0)
        case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
        new, cycle = chirp_beats(chirp, cycle)
        case.beats += new
        cycle += 112 * SLOT_CYCLES
    return case, cycle


def crossing_frame(first, chirp):
    """Frame whose centre lies nearest the one crossing of the chirp's two ridges."""
    one, two = chirp.ridges
    spans = [ridge_span(ridge, 0, len(chirp.i12)) for ridge in chirp.ridges]
    begin, end = max(span[0] for span in spans), min(span[1] for span in spans)
    rate = (one.slope - two.slope) / HOP_SLOTS
    samples = [(64 * k - one.start_bin + two.start_bin) / rate for k in range(-3, 4)]
    samples = [n for n in samples if begin <= n < end]
    if len(samples) != 1:
        raise ValueError(f"the ridges of a chirp cross {len(samples)} times")
    return round((first + samples[0] - (FRAME_POINTS - 1) / 2) / HOP_SLOTS)


def check_crossing(case, result):
    failures = []
    for number, (first, chirp) in enumerate(case.chirps, 1):
        crossed = crossing_frame(first, chirp)
        frames = [frame for frame in range(len(result.frames))
                  if all(ridge_fills(ridge, first, len(chirp.i12), frame) for ridge in chirp.ridges)]
        positions = {frame: [ridge_bin(ridge, first, frame) for ridge in chirp.ridges] for frame in frames}
        masked = {frame: masked_apart(positions[frame], result.frames[frame].lines) for frame in frames}
        before = [frame for frame in frames if frame <= crossed - CROSSING_HELD_FRAMES]
        after = [frame for frame in frames if frame > crossed]
        if len(before) < 3 or len(after) < CROSSING_SETTLE_FRAMES + 2:
            raise ValueError(f"{case.name}: chirp {number} crosses too near its start or end")

        again = None
        for frame in reversed(after):
            if not masked[frame]:
                break
            again = frame
        where = fold(ridge_bin(chirp.ridges[0], first, crossed))
        masked_before = sum(masked[frame] for frame in before)
        summary = (f"{case.name}: chirp {number} crosses in frame {crossed} near bin {where:.1f}; "
                   f"masked apart in {masked_before} of {len(before)} frames before it; ")
        if again is None:
            print(summary + f"not masked apart at the chirp's last full frame {after[-1]}")
        else:
            print(summary + f"masked apart again from frame {again} (crossing + {again - crossed})")

        late = [frame for frame in before + after
                if not masked[frame] and (frame < crossed or frame >= crossed + CROSSING_SETTLE_FRAMES)]
        if late:
            frame = late[0]
            offset = f"+ {frame - crossed}" if frame > crossed else f"- {crossed - frame}"
            failures.append(f"chirp {number}, frame {frame} (crossing {offset}): "
                            + unmasked_ridge(positions[frame], result.frames[frame].lines))
    if failures:
        raise ValueError(f"{case.name}: " + "; ".join(failures))


BOUNDARY_MASKED_FROM = 2    # the new chirp's ridges masked from this many frames after its new-chirp frame on


def chirp_boundary(start=FIRST_BEAT_CYCLE):
    """Chirp A's strong ridge ends with A, and chirp B starts inside a frame with its ridges elsewhere.

    A and B come in pairs, 112 slots from the next pair. The old ridge is tracked in slot 0 in the first
    pair and in slot 1 in the second, after a weaker ridge that ends early has taken slot 0. In the third
    and fourth pairs both slots are open at A's end and B has two ridges. A ends in the second half of
    B's new-chirp frame in the first three pairs, so its tracks close there, and in the first half in the
    fourth, so they close at the frame before for want of inside_end.
    """
    rng = np.random.default_rng(11011)
    tones = [Tone(-3.4, 60), Tone(22.7, 40)]
    plan = [
        # (length, phase, ridges, gap after) of A, then of B
        ((296, 1, [Ridge(6.0, 0.5, 700)], 8),
         (320, 2, [Ridge(-20.0, 0.5, 520)], 112)),
        ((316, 3, [Ridge(-24.0, -0.5, 420, 0, 160), Ridge(10.0, -0.5, 720, first=40)], 2),
         (320, 0, [Ridge(-16.0, -0.5, 540)], 112)),
        ((326, 0, [Ridge(-2.0, -1.0, 700), Ridge(20.0, 0.5, 480)], 5),
         (320, 3, [Ridge(-2.0, 0.5, 560), Ridge(14.0, 0.0, 500)], 112)),
        ((277, 2, [Ridge(-4.0, 1.0, 680), Ridge(24.0, -0.5, 400)], 25),
         (320, 1, [Ridge(-14.0, 1.0, 560), Ridge(-28.0, 0.0, 500)], 112)),
    ]
    case = Case("chirp_boundary", [], model.config_writes(TRACKING_CONFIG, FIRST_WRITE_CYCLE))
    cycle = start
    for pair in plan:
        for length, phase, ridges, gap in pair:
            cycle = cycle - cycle % SLOT_CYCLES + phase
            chirp = chirp_signal(length, rng, tones, ridges, noise=2.0)
            case.chirps.append((cycle // SLOT_CYCLES + 1, chirp))
            new, cycle = chirp_beats(chirp, cycle)
            case.beats += new
            cycle += gap * SLOT_CYCLES
    return case, cycle


def check_chirp_boundary(case, result):
    failures = []
    width = TRACKING_CONFIG.mask_width
    for index in range(0, len(case.chirps), 2):
        (first_a, chirp_a), (first_b, chirp_b) = case.chirps[index], case.chirps[index + 1]
        pair = f"chirps {index + 1} and {index + 2}"
        boundary = first_b // HOP_SLOTS - 1
        end_a = first_a + len(chirp_a.i12) - 1
        if first_b % HOP_SLOTS == 0 or end_a < boundary * HOP_SLOTS or not result.frames[boundary].summary.new_chirp:
            raise ValueError(f"{case.name}: {pair} do not meet inside frame {boundary}")
        closes = [record.frame for record in result.status if boundary - 1 <= record.frame <= boundary]
        if not closes:
            raise ValueError(f"{case.name}: chirp {index + 1} has no open track at its end")
        old = [ridge for ridge in chirp_a.ridges if ridge_span(ridge, 0, len(chirp_a.i12))[1] == len(chirp_a.i12)]
        if not old:
            raise ValueError(f"{case.name}: no ridge of chirp {index + 1} lasts to its end")
        last = (first_b + len(chirp_b.i12) - 1) // HOP_SLOTS

        # lines on the old ridge's path, apart from A's closing lines
        # B's ridges keep more than two widths from that path, so a line that holds one cannot reach it.
        stray = []
        for frame in range(boundary, last + 1):
            lines = result.frames[frame].lines
            lines = lines[:2] if frame <= closes[0] else lines
            for ridge in old:
                position = ridge_bin(ridge, first_a, frame)
                for ridge_b in chirp_b.ridges:
                    distance = abs(fold(ridge_bin(ridge_b, first_b, frame) - position))
                    if distance <= 2 * width + 1:
                        raise ValueError(f"{case.name}: {pair}, a ridge of chirp {index + 2} passes "
                                         f"{distance:.1f} bins from the old ridge in frame {frame}")
                for number, line in enumerate(lines):
                    if on_line(position, line):
                        stray.append((frame, number, line.centre, position))
        if stray:
            frame, number, centre, position = stray[0]
            failures.append(f"{pair}, frame {frame} (boundary + {frame - boundary}): line {number} at bin {centre} "
                            f"lies on the old ridge's path at bin {fold(position):.1f}")

        # the new chirp's ridges
        full = [frame for frame in range(boundary, last + 1)
                if all(ridge_fills(ridge, first_b, len(chirp_b.i12), frame) for ridge in chirp_b.ridges)]
        positions = {frame: [ridge_bin(ridge, first_b, frame) for ridge in chirp_b.ridges] for frame in full}
        unmasked = [frame for frame in full if not masked_apart(positions[frame], result.frames[frame].lines)]
        listed = f" ({', '.join(map(str, unmasked))})" if unmasked else ""
        on_old = sorted({frame for frame, *_ in stray})
        listed_old = f" ({', '.join(map(str, on_old))})" if on_old else ""
        print(f"{case.name}: {pair} meet in frame {boundary}, tracks closed at frame {closes[0]}; "
              f"{len(unmasked)} of the {len(full)} full frames of chirp {index + 2} left unmasked{listed}; "
              f"lines on the old ridge in {len(on_old)} frames{listed_old}")
        late = [frame for frame in unmasked if frame >= boundary + BOUNDARY_MASKED_FROM]
        if late:
            frame = late[0]
            failures.append(f"{pair}, frame {frame} (boundary + {frame - boundary}): "
                            + unmasked_ridge(positions[frame], result.frames[frame].lines))
    if failures:
        raise ValueError(f"{case.name}: " + "; ".join(failures))


# The crossings come first and the chirp boundaries follow, in one bench run, because the bench may hold
# twelve runs at most. Each part keeps its own property check on its own chirps.
def tracking():
    crossings, cycle = crossing()
    boundaries, _ = chirp_boundary(cycle)
    case = Case("tracking", crossings.beats + boundaries.beats, crossings.writes,
                chirps=crossings.chirps + boundaries.chirps)
    case.parts = {"crossing": len(crossings.chirps), "chirp_boundary": len(boundaries.chirps)}
    return case


def check_tracking(case, result):
    split = case.parts["crossing"]
    check_crossing(replace(case, name="crossing", chirps=case.chirps[:split]), result)
    check_chirp_boundary(replace(case, name="chirp_boundary", chirps=case.chirps[split:]), result)


def changed_fields(before, after):
    return [name for name in asdict(after) if getattr(after, name) != getattr(before, name)]


def check_fields_matter(make_case, configs, result):
    """Every field that a set changes against the set in use before it must change the output or a status."""
    for index in range(1, len(configs)):
        for name in changed_fields(configs[index - 1], configs[index]):
            altered = list(configs)
            altered[index] = replace(configs[index], **{name: getattr(configs[index - 1], name)})
            other = run(make_case(altered))
            if other.beats == result.beats and other.status == result.status:
                raise ValueError(f"{make_case.__name__}: {name} of set {index + 1} changes nothing")


CASES = [workload, chirps, saturation, bypass, apb_reset, core_reset, first_slot, config_change, idle_gap, tracking]
CASE_CHECKS = {workload: check_unclipped, saturation: check_saturation, first_slot: check_first_slot,
               config_change: check_config_change, idle_gap: check_idle_gap, tracking: check_tracking}
FIELD_CHECKS = {chirps: CHIRPS_CONFIGS, config_change: CONFIG_CHANGE_SETS, idle_gap: IDLE_GAP_SETS}


# RUNNING A CASE

def run(case):
    registers = None
    if case.earlier_writes is not None:
        registers = model.Registers()
        for _, address, data in case.earlier_writes:
            registers.write(address, data)
    return model.simulate(case.beats, case.writes, case.apb_resets, registers)


# A beat dropped after a status request and before that status has reached STATUS would be carried by the
# status if another handshake delayed it, so no case drops one in that window.
DROP_CLEARANCE = 128        # cycles after a status request


def check_drop_clearance(case, result):
    for record in result.status:
        request = model.status_request_cycle(record.frame)
        for cycle in result.stream.dropped:
            if request < cycle <= request + DROP_CLEARANCE:
                raise ValueError(f"{case.name}: beat dropped at cycle {cycle}, just after the status request "
                                 f"at {request}")


def check_write_margins(case, result):
    before, after = WRITE_MARGIN
    for handshake in result.handshakes:
        for cycle, address, _ in case.writes:
            if handshake.cycle - before <= cycle <= handshake.cycle + after:
                raise ValueError(f"{case.name}: write to 0x{address:03x} at cycle {cycle} is too close to "
                                 f"the handshake at cycle {handshake.cycle}")


# FILES

def beat_word(cycle, tdata, tlast):
    if not 0 <= cycle < 1 << 28:
        raise ValueError(f"beat cycle {cycle} does not fit 28 bits")
    return (cycle << 36) | ((tlast & 1) << 32) | (tdata & 0xFFFFFFFF)


def apb_word(cycle, address, data):
    if not 0 <= cycle < 1 << 20:
        raise ValueError(f"write cycle {cycle} does not fit 20 bits")
    return (cycle << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def status_word(record, track):
    if record.frame >= 1 << 13:
        raise ValueError(f"closing frame {record.frame} does not fit 13 bits")
    value = (record.chirp_count << 48) | (record.track_valid << 46) | (record.beat_overflow << 45)
    return value | ((record.frame & 0x1FFF) << 32) | track


def write_words(path, words):
    path.write_text("".join(f"{word:016x}\n" for word in words))


def write_case(case, result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    clipped = set(result.saturated)
    files = {
        "beats.hex": [beat_word(*beat) for beat in sorted(case.beats)],
        "apb.hex": [apb_word(*write) for write in sorted(case.writes)],
        "expect.hex": [beat_word(*beat) for beat in result.beats],
        "status.hex": [status_word(record, record.track0) for record in result.status],
        "status1.hex": [status_word(record, record.track1) for record in result.status],
        "saturated.hex": [beat_word(*beat) for beat in result.beats if beat[0] in clipped],
    }
    for name, words in files.items():
        write_words(folder / name, words)
    write_words(folder / "count.hex", [len(words) for words in files.values()])
    return {name: len(words) for name, words in files.items()}


def write_cases(target):
    summary = []
    for make_case in CASES:
        case = make_case()
        result = run(case)
        check_write_margins(case, result)
        check_drop_clearance(case, result)
        if case.apb_resets:
            check_apb_reset_timing(case, result)
        if make_case in CASE_CHECKS:
            CASE_CHECKS[make_case](case, result)
        if make_case in FIELD_CHECKS:
            check_fields_matter(make_case, FIELD_CHECKS[make_case], result)
        sizes = write_case(case, result, target / case.name)
        last_cycle = result.beats[-1][0] if result.beats else 0
        summary.append((case.name, sizes, last_cycle))
    return summary


def main(arguments):
    target = Path(arguments[0]) if arguments else CASES_FOLDER
    for name, sizes, last_cycle in write_cases(target):
        print(f"{name:12s} beats {sizes['beats.hex']:5d}  expect {sizes['expect.hex']:5d}  "
              f"status {sizes['status.hex']:2d}  clipped {sizes['saturated.hex']:3d}  last output cycle {last_cycle}")


if __name__ == "__main__":
    main(sys.argv[1:])
