import re
from dataclasses import asdict, dataclass, field
from pathlib import Path

from datapath import clips, mask_frame, overlap_add, subtract, synthesize, window_frame
from fft import fft_frame
from tracker import RidgeTracker

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "ric_pkg.sv"


# PACKAGE CONSTANTS

def read_package(path=PACKAGE_FILE):
    text = path.read_text()
    constants = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}

    match = re.search(r"CONFIG_DEFAULT\s*=\s*'\{(.*?)\};", text, re.S)
    if match is None:
        raise ValueError(f"{path}: CONFIG_DEFAULT not found")
    defaults = {}
    for name, base, digits in re.findall(r"(\w+)\s*:\s*\d+'([bdh])([0-9a-fA-F_]+)", match.group(1)):
        defaults[name] = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])
    return constants, defaults


PACKAGE, _PACKAGE_DEFAULTS = read_package()
FRAME_POINTS = PACKAGE["FRAME_POINTS"]
HOP_SLOTS = PACKAGE["HOP_SLOTS"]
HOP_CYCLES = PACKAGE["HOP_CYCLES"]
DELAY_SLOTS = PACKAGE["DELAY_SLOTS"]
LATENCY_CYCLES = PACKAGE["LATENCY_CYCLES"]
ENGINE_LATENCY = PACKAGE["ENGINE_LATENCY"]
CONFIG_HOLD_SLOTS = PACKAGE["CONFIG_HOLD_SLOTS"]
SLOT_CYCLES = HOP_CYCLES // HOP_SLOTS


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    bypass: int
    threshold: int
    gate_width: int
    mask_width: int
    miss_limit: int
    track_enable: int
    alpha: int
    beta: int


CONFIG_DEFAULT = Config(**_PACKAGE_DEFAULTS)


# REGISTER MAP

ADDRESS_CTRL = 0x004
ADDRESS_THRESHOLD = 0x008
ADDRESS_WIDTHS = 0x00C
ADDRESS_GAINS = 0x010
CTRL_COMMIT = 1 << 1


def ctrl_value(bypass=0, commit=0, track_enable=3):
    return (bypass & 1) | ((commit & 1) << 1) | ((track_enable & 3) << 2)


def widths_value(gate_width, mask_width, miss_limit):
    return (gate_width & 31) | ((mask_width & 31) << 8) | ((miss_limit & 7) << 16)


def gains_value(alpha, beta):
    return (alpha & 255) | ((beta & 255) << 8)


def config_writes(config, cycle, spacing=64):
    """APB writes that load a complete set: clear COMMIT, write the fields, set COMMIT last."""
    values = [
        (ADDRESS_CTRL, ctrl_value(config.bypass, 0, config.track_enable)),
        (ADDRESS_THRESHOLD, config.threshold),
        (ADDRESS_WIDTHS, widths_value(config.gate_width, config.mask_width, config.miss_limit)),
        (ADDRESS_GAINS, gains_value(config.alpha, config.beta)),
        (ADDRESS_CTRL, ctrl_value(config.bypass, 1, config.track_enable)),
    ]
    return [(cycle + i * spacing, address, data) for i, (address, data) in enumerate(values)]


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        default = CONFIG_DEFAULT
        self.ctrl = ctrl_value(default.bypass, 0, default.track_enable)
        self.threshold = default.threshold
        self.widths = widths_value(default.gate_width, default.mask_width, default.miss_limit)
        self.gains = gains_value(default.alpha, default.beta)

    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.ctrl = data & 0xF
        elif address == ADDRESS_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == ADDRESS_WIDTHS:
            self.widths = data & 0x71F1F
        elif address == ADDRESS_GAINS:
            self.gains = data & 0xFFFF

    @property
    def committed(self):
        return bool(self.ctrl & CTRL_COMMIT)

    def config(self):
        return Config(
            bypass=self.ctrl & 1,
            threshold=self.threshold,
            gate_width=self.widths & 31,
            mask_width=(self.widths >> 8) & 31,
            miss_limit=(self.widths >> 16) & 7,
            track_enable=(self.ctrl >> 2) & 3,
            alpha=self.gains & 255,
            beta=(self.gains >> 8) & 255,
        )


# BEATS

def pack_iq(i12, q12):
    return (i12 & 0xFFF) | ((q12 & 0xFFF) << 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Stream:
    i12: list
    q12: list
    valid: list
    last: list
    start: list
    inside: list
    phase: list
    beat_cycle: list
    dropped: list = field(default_factory=list)   # cycles of beats lost to a second beat in one slot

    def __len__(self):
        return len(self.valid)


def capture_beats(beats, samples):
    """Place beats (cycle, tdata, tlast) on the slot grid as samples 0 .. samples-1."""
    stream = Stream(*([0] * samples for _ in range(7)), beat_cycle=[None] * samples)
    in_chirp = False
    for cycle, tdata, tlast in sorted(beats, key=lambda beat: beat[0]):
        if cycle < 0:
            continue
        n = cycle // SLOT_CYCLES + 1
        if n >= samples:
            raise ValueError(f"beat at cycle {cycle} lies beyond the modelled {samples} samples")
        if stream.valid[n]:
            stream.dropped.append(cycle)
            continue
        stream.i12[n] = signed(tdata, 12)
        stream.q12[n] = signed(tdata >> 16, 12)
        stream.valid[n] = 1
        stream.last[n] = int(bool(tlast))
        stream.start[n] = int(not in_chirp)
        stream.phase[n] = cycle % SLOT_CYCLES
        stream.beat_cycle[n] = cycle
        in_chirp = not tlast

    inside = False
    for n in range(samples):
        if stream.start[n]:
            inside = True
        stream.inside[n] = int(inside)
        if stream.last[n]:
            inside = False
    return stream


# CONFIGURATION HANDSHAKES

@dataclass
class Handshake:
    cycle: int
    reason: str             # "reset" or "chirp"
    loaded: Config | None   # None while COMMIT was clear


def configuration_handshakes(stream, writes, apb_resets=(), registers=None):
    """Handshakes in cycle order, with the set each one loaded.

    A handshake is taken to complete before any unit uses the pending set, so it takes
    effect in the cycle in which it starts: core reset exit (cycle 0) or the cycle in
    which the chirp-start sample enters the grid.
    """
    registers = registers if registers is not None else Registers()
    requests = [(0, "reset")]
    previous_start = None
    for n in range(len(stream)):
        if stream.start[n]:
            if previous_start is None or n - previous_start >= CONFIG_HOLD_SLOTS:
                requests.append((n * SLOT_CYCLES, "chirp"))
            previous_start = n

    events = [(cycle, 0, "write", (address, data)) for cycle, address, data in writes]
    events += [(cycle, 0, "apb_reset", None) for cycle in apb_resets]
    events += [(cycle, 1, "handshake", reason) for cycle, reason in requests]
    handshakes = []
    for cycle, _, kind, argument in sorted(events, key=lambda event: (event[0], event[1])):
        if kind == "write":
            registers.write(*argument)
        elif kind == "apb_reset":
            registers.reset()
        else:
            handshakes.append(Handshake(cycle, argument, registers.config() if registers.committed else None))
    return handshakes


def pending_at(handshakes, cycle):
    pending = CONFIG_DEFAULT
    for handshake in handshakes:
        if handshake.cycle > cycle:
            break
        if handshake.loaded is not None:
            pending = handshake.loaded
    return pending


# WHOLE BLOCK

@dataclass
class FrameSummary:
    any_valid: int
    new_chirp: int
    inside_end: int


@dataclass
class StatusRecord:
    frame: int           # forward frame whose update closed the chirp
    chirp_count: int
    track_valid: int
    track0: int          # TRACK0 register value, {start0, slope0}
    track1: int
    beat_overflow: int   # STATUS[0] when the status arrives, if never cleared


@dataclass
class FrameRecord:
    summary: FrameSummary
    spectrum: list
    tracking: object     # the tracker's gates, peaks and status of this frame
    lines: tuple         # the four mask lines (enable, centre, width)
    inverse: list
    synthesis: list


@dataclass
class Result:
    stream: Stream
    handshakes: list
    frames: list
    status: list
    estimate: list
    output: list         # per sample (I16, Q16) at the subtractor output
    bypass: list         # per sample, the subtractor's active bypass bit
    beats: list          # output beats (cycle, tdata, tlast)
    saturated: list      # cycles of the output beats whose subtraction clipped


def frame_summary(stream, frame):
    first = frame * HOP_SLOTS
    return FrameSummary(
        any_valid=int(any(stream.valid[first:first + FRAME_POINTS])),
        new_chirp=int(any(stream.start[first + (0 if frame == 0 else HOP_SLOTS):first + FRAME_POINTS])),
        inside_end=stream.inside[first + FRAME_POINTS - 1],
    )


def status_record(frame, status, dropped):
    def track(index):
        slope = status.slope0 if index == 0 else status.slope1
        start = status.start0 if index == 0 else status.start1
        return ((start & 0xFFFF) << 16) | (slope & 0xFFFF)

    # the status handshake starts in the cycle after the request when none runs, and carries every beat
    # dropped before that cycle
    overflow = int(any(cycle <= status_request_cycle(frame) for cycle in dropped))
    valid = sum(int(bool(bit)) << index for index, bit in enumerate(status.track_valid))
    return StatusRecord(frame, status.chirp_count, valid, track(0), track(1), overflow)


def status_request_cycle(frame):
    """Cycle in which the tracker raises the status request of a chirp closed at frame f."""
    return (frame + 3) * HOP_CYCLES + 24


# HANDSHAKE REQUESTS

@dataclass
class Request:
    cycle: int
    kind: str               # "configuration", "status", "saturation" or "overflow"


def handshake_requests(result):
    """Every request of the handshake in cycle order, before requests that meet are served together.

    A clipped output beat raises a saturation request in the cycle in which the output register loads it,
    and a dropped beat an overflow request in the cycle in which it arrives. Neither loads a set or carries a
    new status, only its flag. A configuration request is taken at the cycle of its handshake.
    """
    requests = [Request(handshake.cycle, "configuration") for handshake in result.handshakes]
    requests += [Request(status_request_cycle(record.frame), "status") for record in result.status]
    requests += [Request(cycle, "saturation") for cycle in result.saturated]
    requests += [Request(cycle, "overflow") for cycle in result.stream.dropped]
    return sorted(requests, key=lambda request: request.cycle)


def forward_cycle(frame):
    """Cycle of the engine's forward out_start of a frame, where detector and tracker take the pending set."""
    return (frame + 2) * HOP_CYCLES + ENGINE_LATENCY


def simulate(beats, writes=(), apb_resets=(), registers=None, cycles=None):
    """Run the block from cycle 0 over beats (cycle, tdata, tlast) and APB writes (cycle, address, data)."""
    last_beat = max((beat[0] for beat in beats), default=0)
    if cycles is None:
        cycles = last_beat + LATENCY_CYCLES + 2 * HOP_CYCLES
    output_samples = cycles // SLOT_CYCLES + 1
    frames = output_samples // HOP_SLOTS + 2
    samples = (frames + 2) * HOP_SLOTS
    stream = capture_beats(beats, samples)
    handshakes = configuration_handshakes(stream, writes, apb_resets, registers)

    tracker = RidgeTracker()
    spectra, summaries, results, status = [], [], [], []
    for frame in range(frames + 1):
        first = frame * HOP_SLOTS
        samples12 = [(stream.i12[n], stream.q12[n]) for n in range(first, first + FRAME_POINTS)]
        summary = frame_summary(stream, frame)
        spectrum = fft_frame(window_frame(samples12), inverse=False)
        pending = pending_at(handshakes, forward_cycle(frame))
        result = tracker.frame(spectrum, summary.any_valid, summary.new_chirp, summary.inside_end, asdict(pending))
        spectra.append(spectrum)
        summaries.append(summary)
        results.append(result)
        if result.status is not None:
            status.append(status_record(frame, result.status, stream.dropped))

    records = []
    for frame in range(frames):
        lines = tracker.mask_lines(frame)
        inverse = fft_frame(mask_frame(spectra[frame], lines), inverse=True)
        records.append(FrameRecord(summaries[frame], spectra[frame], results[frame], lines, inverse,
                                   synthesize(inverse)))

    estimate = [(0, 0)] * samples
    for hop in range(frames):
        previous = records[hop - 1].synthesis if hop >= 1 else None
        estimate[hop * HOP_SLOTS:(hop + 1) * HOP_SLOTS] = overlap_add(records[hop].synthesis, previous)

    output = [(0, 0)] * samples
    bypass = [0] * samples
    active = CONFIG_DEFAULT
    beats_out = []
    saturated = []
    for n in range(frames * HOP_SLOTS):
        if stream.start[n]:
            active = pending_at(handshakes, (n + DELAY_SLOTS - 1) * SLOT_CYCLES)
        bypass[n] = active.bypass
        output[n] = subtract((stream.i12[n], stream.q12[n]), estimate[n], active.bypass)
        if stream.valid[n]:
            cycle = stream.beat_cycle[n] + LATENCY_CYCLES
            if cycle < cycles:
                tdata = (output[n][0] & 0xFFFF) | ((output[n][1] & 0xFFFF) << 16)
                beats_out.append((cycle, tdata, stream.last[n]))
                if clips((stream.i12[n], stream.q12[n]), estimate[n], active.bypass):
                    saturated.append(cycle)

    return Result(stream, handshakes, records, status, estimate, output, bypass, beats_out, saturated)
