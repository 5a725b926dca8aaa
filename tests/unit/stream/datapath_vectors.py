import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import datapath  # noqa: E402

CYCLES = 4096


def package_constant(name):
    text = (ROOT / "rtl" / "ric_pkg.sv").read_text()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    if match is None:
        raise SystemExit(f"FAIL: {name} not found in the package")
    return int(match.group(1))


def check_rom():
    text = (ROOT / "rtl" / "ric_window_rom.sv").read_text()
    words = {int(n): (int(value), int(triple))
             for n, triple, value in re.findall(r"6'd(\d+):\s+entry = \{18'd(\d+), 16'd(\d+)\};", text)}
    if sorted(words) != list(range(64)):
        raise SystemExit("FAIL: the RTL ROM does not hold 64 words")
    for n, word in enumerate(datapath.window_rom()):
        if words[n] != word:
            raise SystemExit(f"FAIL: ROM word {n} is {words[n]} in the RTL, {word} in the model")
    check_rom_operand(words[n] for n in range(64))


def check_rom_operand(words):
    # The overlap-add keeps value[14:0] and triple[16:1] of each word: bit 15 of the value and bit 17 of the
    # triple must be zero, and bit 0 of the triple must equal bit 0 of the value.
    for n, (value, triple) in enumerate(words):
        if value >> 15 or triple >> 17 or (triple ^ value) & 1:
            raise SystemExit(f"FAIL: ROM word {n} ({value}, {triple}) needs a bit that the overlap-add drops")


def check_mask_rule():
    # The RTL tests ((k - centre + width) mod 64) <= 2 width instead of the folded distance.
    for width in range(32):
        for centre in range(-32, 32):
            for k in range(64):
                rtl = ((k - centre + width) % 64) <= 2 * width
                if rtl != datapath.bin_passes(k, [(1, centre, width)]):
                    raise SystemExit(f"FAIL: mask rule differs at k {k}, centre {centre}, width {width}")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def window_vectors(rng):
    # Per cycle: {strobe, index[5:0], valid, re[11:0], im[11:0]} and the output 4 cycles later.
    stimulus = []
    index = 0
    for cycle in range(CYCLES):
        strobe = int(cycle % 128 < 64)
        valid = int(strobe and rng.random() < 0.8)
        re12 = rng.randrange(-2048, 2048) if valid else 0
        im12 = rng.choice([-2048, 2047, rng.randrange(-2048, 2048)]) if valid else 0
        stimulus.append((strobe, index if strobe else rng.randrange(64), valid, re12, im12))
        index = (index + 1) % 64 if strobe else 0
    inputs = []
    outputs = [0] * CYCLES
    for cycle, (strobe, index, valid, re12, im12) in enumerate(stimulus):
        inputs.append((strobe << 32) | (index << 26) | (valid << 25) | ((re12 & 0xFFF) << 12) | (im12 & 0xFFF))
        if cycle + 4 < CYCLES and strobe and valid:
            points = [(0, 0)] * 64
            points[index] = (re12, im12)
            wre, wim = datapath.window_frame(points)[index]
            outputs[cycle + 4] = ((wre & 0xFFFF) << 16) | (wim & 0xFFFF)
    return inputs, outputs


# OVERLAP-ADD AND SUBTRACTOR
# Two runs of the reconstruction, the second after a core reset that cuts the first at RESET_STEP. Per step:
# engine {rst_n, active, index[5:0], re[15:0], im[15:0]}, delayed sample {pending_bypass, valid, last, start,
# phase[1:0], re[11:0], im[11:0]}, difference register {re[17:0], im[17:0]} and output {valid, last, tdata}.
OVERLAP_STEPS = 8192
RESET_STEP = 33 * 128 + 70
RESET_CYCLES = 3
READ_SLOTS = 253


def bit_reverse6(value):
    return int(f"{value:06b}"[::-1], 2)


def overlap_samples(rng, count, chirps, gaps):
    """Samples of one run: chirps as (first, last, bypass), random gaps inside them, gaps as (first, last)."""
    samples = [dict(valid=0, last=0, start=0, phase=0, re=0, im=0, bypass=rng.randrange(2)) for _ in range(count)]
    for first, last, bypass in chirps:
        for n in range(first, min(last + 1, count)):
            sample = samples[n]
            sample["valid"] = int(n in (first, last) or rng.random() < 0.85)
            if any(low <= n <= high for low, high in gaps):
                sample["valid"] = 0
            if sample["valid"]:
                sample.update(phase=rng.randrange(4), re=rng.randrange(-2048, 2048), im=rng.randrange(-2048, 2048))
        samples[first].update(start=1, bypass=bypass)
        if last < count:
            samples[last]["last"] = 1
    return samples


def overlap_run(rng, steps, latency, samples, extreme_frames):
    """Stimulus and expected values of one run from the reset on."""
    frames = len(samples) // 32 + 2
    live = [any(samples[n]["valid"] for n in range(32 * f, min(32 * f + 64, len(samples)))) for f in range(frames)]
    inverse = []
    for f in range(frames):
        pattern = extreme_frames.get(f)
        if pattern is None:
            inverse.append([(rng.choice([-32768, 32767, rng.randrange(-32768, 32768)]), rng.randrange(-32768, 32768))
                            for _ in range(64)])
        else:
            inverse.append([pattern(k) for k in range(64)])
    # Dead frames leave the engine as noise here, which the unit must neither write nor read.
    synthesis = [datapath.synthesize(inverse[f]) if live[f] else [(0, 0)] * 64 for f in range(frames)]
    estimate = []
    for g in range(frames):
        estimate += datapath.overlap_add(synthesis[g], synthesis[g - 1] if g >= 1 else None)

    engine = []
    delayed = []
    for cycle in range(steps):
        hop, hop_cycle = divmod(cycle, 128)
        frame = hop - 6
        active = int(frame >= 0 and live[frame])
        point = (hop_cycle - latency) % 128 - 64
        if point >= 0 and frame >= 0:
            index = bit_reverse6(point)
            re16, im16 = inverse[frame][index]
        else:
            index, re16, im16 = rng.randrange(64), rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
        engine.append((1 << 39) | (active << 38) | (index << 32) | ((re16 & 0xFFFF) << 16) | (im16 & 0xFFFF))
        slot = cycle // 4
        sample = samples[slot - READ_SLOTS] if slot >= READ_SLOTS else None
        word = 0
        if sample is not None:
            word = ((sample["bypass"] << 29) | (sample["valid"] << 28) | (sample["last"] << 27) | (sample["start"] << 26)
                    | (sample["phase"] << 24) | ((sample["re"] & 0xFFF) << 12) | (sample["im"] & 0xFFF))
        delayed.append(word)

    difference = [0] * steps
    output = [0] * steps
    bypass = 0
    for n, sample in enumerate(samples):
        if sample["valid"] and sample["start"]:
            bypass = sample["bypass"]
        if not sample["valid"]:
            continue
        raw = (sample["re"], sample["im"])
        if bypass:
            value = (16 * raw[0], 16 * raw[1])
        else:
            value = (16 * raw[0] - estimate[n][0], 16 * raw[1] - estimate[n][1])
        for cycle in range(4 * (n + 254) + 3, min(4 * (n + 255) + 3, steps)):
            difference[cycle] = ((value[0] & 0x3FFFF) << 18) | (value[1] & 0x3FFFF)
        cycle = 4 * (n + 255) + sample["phase"]
        if cycle < steps:
            ore, oim = datapath.subtract(raw, estimate[n], bypass)
            output[cycle] = (1 << 33) | (sample["last"] << 32) | ((oim & 0xFFFF) << 16) | (ore & 0xFFFF)
    return engine, delayed, difference, output, live


def overlap_vectors(rng, latency):
    # First run: a chirp with full-scale frames, a gap that leaves frames 10 to 12 dead between live frames 9
    # and 13, a chirp that starts mid-frame at sample 32 x 14 + 13, a chirp in bypass, and a core reset in
    # mid-run at hop 33, cycle 70, while reads and products are in flight.
    first_count = RESET_STEP // 4 + 1
    first = overlap_samples(rng, first_count, [(1, 319, 0), (461, 700, 0), (705, 760, 1), (770, first_count, 0)],
                            [(600, 612)])
    extremes = {
        4: lambda k: (-32768, -32768),
        5: lambda k: (-32768, -32768),
        6: lambda k: (32767, 32767),
        7: lambda k: (-32768, 32767) if k % 2 else (32767, -32768),
    }
    engine, delayed, difference, output, live = overlap_run(rng, RESET_STEP, latency, first, extremes)
    dead = [f for f in range(1, 20) if not live[f] and live[f - 1]]
    if not dead or not all(live[f] for f in (9, 13)) or any(live[f] for f in (10, 11, 12)):
        raise SystemExit(f"FAIL: the first run does not have its dead frames between live ones ({dead})")

    # Core reset, then the second run from cycle 0: sample 0 is valid, so frame 0 is read with frame -1 as zero.
    engine += [0] * RESET_CYCLES
    delayed += [0] * RESET_CYCLES
    difference += [0] * RESET_CYCLES
    output += [0] * RESET_CYCLES
    second_steps = OVERLAP_STEPS - len(engine)
    second = overlap_samples(rng, second_steps // 4, [(0, second_steps // 4, 0)], [])
    extremes = {2: lambda k: (32767, -32768), 3: lambda k: (-32768, -32768)}
    run = overlap_run(rng, second_steps, latency, second, extremes)
    for stream, part in zip((engine, delayed, difference, output), run):
        stream += part
    beats = sum(1 for word in output if word >> 33)
    print(f"overlap-add: {beats} output beats, frames live in the first run {''.join(map(str, map(int, live[:24])))}")
    return engine, delayed, difference, output


def subtract_vectors(rng):
    # Per slot s: the delayed sample {pending_bypass, valid, last, start, phase[1:0], re[11:0], im[11:0]}
    # and the estimate of slot s - 1's sample {re[16:0], im[16:0]}. Per cycle: the expected output.
    slots = CYCLES // 4
    samples = []
    for _ in range(slots):
        valid = int(rng.random() < 0.8)
        start = int(valid and rng.random() < 0.05)
        samples.append(dict(
            bypass=int(rng.random() < 0.5), valid=valid, last=int(valid and rng.random() < 0.1), start=start,
            phase=rng.randrange(4) if valid else 0,
            re=rng.randrange(-2048, 2048) if valid else 0, im=rng.randrange(-2048, 2048) if valid else 0,
            est_re=rng.choice([-65536, 65534, rng.randrange(-65536, 65535)]),
            est_im=rng.randrange(-40000, 40000)))
    inputs = []
    outputs = [0] * CYCLES
    active_bypass = 0
    for slot, sample in enumerate(samples):
        inputs.append((sample["bypass"] << 63) | (sample["valid"] << 62) | (sample["last"] << 61)
                      | (sample["start"] << 60) | (sample["phase"] << 58)
                      | ((sample["re"] & 0xFFF) << 46) | ((sample["im"] & 0xFFF) << 34)
                      | ((sample["est_re"] & 0x1FFFF) << 17) | (sample["est_im"] & 0x1FFFF))
        if sample["valid"] and sample["start"]:
            active_bypass = sample["bypass"]
        cycle = 4 * (slot + 2) + sample["phase"]
        if sample["valid"] and slot + 1 < slots and cycle < CYCLES:
            estimate = (samples[slot + 1]["est_re"], samples[slot + 1]["est_im"])
            ore, oim = datapath.subtract((sample["re"], sample["im"]), estimate, active_bypass)
            outputs[cycle] = (1 << 33) | (sample["last"] << 32) | ((oim & 0xFFFF) << 16) | (ore & 0xFFFF)
    return inputs, outputs


def write(path, words):
    path.write_text("".join(f"{word:016x}\n" for word in words))


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "stream" / "unit" / "vectors"
    out.mkdir(parents=True, exist_ok=True)
    check_rom()
    check_mask_rule()
    rng = random.Random(5)
    for name, (inputs, outputs) in {
        "window": window_vectors(rng),
        "subtract": subtract_vectors(rng),
    }.items():
        write(out / f"{name}_in.hex", inputs)
        write(out / f"{name}_out.hex", outputs)
    streams = overlap_vectors(rng, package_constant("ENGINE_LATENCY"))
    for name, words in zip(("engine", "delayed", "difference", "output"), streams):
        write(out / f"overlap_{name}.hex", words)
    print("model checks pass, vectors in", out)


if __name__ == "__main__":
    main()
