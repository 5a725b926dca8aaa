#!/usr/bin/env python3
import argparse
import math

CROSSING_NS = 5.0      # set_max_delay on every synchronizer input
GUARD_CYCLES = 31
DEADLINE_CYCLES = 79   # ENGINE_LATENCY + 4
PHASES = 4000

# The memory test holds the pipeline from the controller's edge 3 to its edge 3592: one cycle for BIST_EN, 14
# operations on each of 256 words, two cycles to compare the last read, and one cycle at each end.
MEMORY_HOLD_CYCLES = 1 + 14 * 256 + 2 + 2


def next_edge(time, period, offset):
    return offset + (math.floor((time - offset) / period + 1e-9) + 1) * period


# Core edges fall at whole core periods and pclk edges at the phase plus whole pclk periods. Each change is taken
# by the first edge after it has crossed, and the second synchronizer stage shows it one period later.
def handshake(start, core, pclk, phase, crossing):
    request = start + core
    request_seen = next_edge(request + crossing, pclk, phase)
    capture = request_seen + 2 * pclk
    acknowledge = request_seen + 3 * pclk
    load = next_edge(acknowledge + crossing, core, 0.0) + 2 * core
    drop_seen = next_edge(load + crossing, pclk, phase)
    acknowledge_low = drop_seen + 2 * pclk
    idle = next_edge(acknowledge_low + crossing, core, 0.0) + core
    return {"capture": capture, "load": load, "idle": idle}


def memory_busy(core, pclk, phase, crossing):
    write = phase
    first = next_edge(write + crossing, core, 0.0)
    done = first + (MEMORY_HOLD_CYCLES + 2) * core
    taken = next_edge(done + crossing, pclk, phase) + 2 * pclk
    done_low = next_edge(taken + crossing, core, 0.0) + 2 * core
    return next_edge(done_low + crossing, pclk, phase) + pclk - write


def times(core, pclk, phase, crossing):
    # Requests in the cycle that starts at the origin, and a clipped beat loaded at it. A dropped beat's sticky
    # bit, set at the origin, requests its handshake in the same way, so the overflow flag has the same times.
    origin = 100 * core
    first = handshake(origin + 2 * core, core, pclk, phase, crossing)
    behind = handshake(first["idle"] + core, core, pclk, phase, crossing)
    saturation = handshake(origin + core, core, pclk, phase, crossing)
    reset_exit = handshake(origin + 32 * core, core, pclk, phase, crossing)
    return {
        "capture_ns": first["capture"] - origin,
        "load_idle": round((first["load"] - origin) / core),
        "whole": round((first["idle"] - origin - 2 * core) / core),
        "load_behind": round((behind["load"] - origin - 2 * core) / core),
        "reset_load": round((reset_exit["load"] - origin) / core),
        "saturation_idle_ns": saturation["capture"] - origin,
        "saturation_behind_ns": behind["capture"] - origin - 3 * core,
        "overflow_idle_ns": saturation["capture"] - origin,
        "overflow_behind_ns": behind["capture"] - origin - 3 * core,
        "memory_busy_ns": memory_busy(core, pclk, phase, crossing),
    }


def worst(core, pclk, crossing, phases=PHASES):
    high = {}
    low = {}
    for step in range(phases):
        for name, value in times(core, pclk, (step + 0.5) * pclk / phases, crossing).items():
            high[name] = max(high.get(name, value), value)
            low[name] = min(low.get(name, value), value)
    return high, low


def least_pclk(core, crossing, limits):
    period = 20.0
    while period < 200.0:
        high, _ = worst(core, period + 0.05, crossing, 800)
        if any(high[name] > limit + 1e-6 for name, limit in limits.items()):
            return period
        period += 0.05
    return period


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--pclk", type=float, default=20.0, help="pclk period in ns")
    parser.add_argument("--plusargs", action="store_true", help="print the bench's bounds only")
    parser.add_argument("--reset-width", type=float, default=2.0, help="shortest core reset of the bench in ns")
    parser.add_argument("--guard-limit", action="store_true",
                        help="print the longest pclk period that the guard covers in simulation")
    arguments = parser.parse_args()
    core = arguments.core
    pclk = arguments.pclk

    # GUARD
    # The APB side answers a request cut off by a core reset for at most three pclk periods after the reset
    # asserts, and the core's first start comes at least GUARD_CYCLES + 2 cycles after the assertion. In
    # simulation the reset's own width adds to that.
    first_start = (GUARD_CYCLES + 2) * core
    guard_logic = (first_start + arguments.reset_width) / 3
    guard_silicon = (first_start - CROSSING_NS) / 3
    if arguments.guard_limit:
        print(f"{guard_logic:.2f}")
        return

    logic_high, logic_low = worst(core, pclk, 0.0)
    if arguments.plusargs:
        # Times are rounded outward to 10 ps, so the bench's own phases never land beyond them.
        def up(value):
            return math.ceil(value * 100 - 1e-6) / 100

        def down(value):
            return math.floor(value * 100 + 1e-6) / 100

        print(" ".join([
            f"+bound_capture_min_ns={down(logic_low['capture_ns']):.2f}",
            f"+bound_capture_max_ns={up(logic_high['capture_ns']):.2f}",
            f"+bound_load_idle={logic_high['load_idle']}",
            f"+bound_whole={logic_high['whole']}",
            f"+bound_load_behind={logic_high['load_behind']}",
            f"+bound_reset_load={logic_high['reset_load']}",
            f"+bound_saturation_idle_ns={up(logic_high['saturation_idle_ns']):.2f}",
            f"+bound_saturation_behind_ns={up(logic_high['saturation_behind_ns']):.2f}",
            f"+bound_overflow_idle_ns={up(logic_high['overflow_idle_ns']):.2f}",
            f"+bound_overflow_behind_ns={up(logic_high['overflow_behind_ns']):.2f}",
            f"+bound_memory_hold={MEMORY_HOLD_CYCLES}",
            f"+bound_memory_busy_min_ns={down(logic_low['memory_busy_ns']):.2f}",
            f"+bound_memory_busy_max_ns={up(logic_high['memory_busy_ns']):.2f}",
        ]))
        return

    silicon_high, _ = worst(core, pclk, CROSSING_NS)
    cycles = ("load_idle", "whole", "load_behind", "reset_load")
    print(f"clk_core {core} ns, pclk {pclk} ns, {PHASES} phases, crossing allowance {CROSSING_NS} ns")
    print(f"{'figure':24s} {'logic':>10s} {'silicon':>10s} {'least pclk MHz':>15s}")
    least = least_pclk(core, CROSSING_NS, {name: silicon_high[name] for name in cycles})
    for name in logic_high:
        if name in cycles:
            alone = least_pclk(core, CROSSING_NS, {name: silicon_high[name]})
            print(f"{name:24s} {logic_high[name]:10d} {silicon_high[name]:10d} {1000 / alone:15.2f}")
        else:
            print(f"{name:24s} {logic_high[name]:10.2f} {silicon_high[name]:10.2f} {'':>15s}")
    print(f"{'capture_ns, least':24s} {logic_low['capture_ns']:10.2f}")
    print(f"{'memory_busy_ns, least':24s} {logic_low['memory_busy_ns']:10.2f}")
    print(f"memory test hold: {MEMORY_HOLD_CYCLES} cycles, {MEMORY_HOLD_CYCLES * core / 1000:.2f} us")
    deadline = least_pclk(core, CROSSING_NS, {"load_behind": DEADLINE_CYCLES - 1})
    print(f"every cycle figure holds down to pclk {1000 / least:.2f} MHz")
    print(f"{DEADLINE_CYCLES}-cycle deadline, behind a running handshake: {silicon_high['load_behind']} cycles, "
          f"holds down to pclk {1000 / deadline:.2f} MHz")
    print(f"guard: first start {first_start:.2f} ns after the reset asserts, longest pclk period "
          f"{guard_logic:.2f} ns in simulation ({1000 / guard_logic:.2f} MHz), "
          f"{guard_silicon:.2f} ns in silicon ({1000 / guard_silicon:.2f} MHz)")


if __name__ == "__main__":
    main()
