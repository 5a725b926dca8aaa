# Sunbird-RIC

Sunbird-RIC is a radar interference canceller for one receive channel of an automotive FMCW radar SoC. It cuts the
stream of 12-bit I/Q beat samples into 64-sample frames at a hop of 32, transforms each frame with a pipelined
64-point FFT, finds up to two interference ridges per chirp, tracks and fits them, transforms the bins along each
fitted line back to time and subtracts that estimate from the raw sample. Each output sample leaves 256 sample
periods after its input arrived. It is hardened as one flat IHP SG13G2 block with five SRAM macros, and from
release 2.0 one layout is signed off at two speed grades: 160 MHz (40 MSPS) and 140 MHz (35 MSPS, the SoCs of
release 1.x).

![Routed layout of release 2.3, cells shaded by unit, spare cells in black](doc/images/routed_units.png)

The full routed picture is doc/images/routed.png, the global-route congestion map doc/images/congestion.png, and
the ``clk_core`` tree over the floorplan doc/images/clock_tree.png.

The specification and the notes behind it are in doc/ (start at doc/index.rst), and the SoC team's notes are
doc/integration.rst. Release 2.3 (below) repairs four faults of the RTL that gave software or an SoC simulation a
wrong answer, with a test for each, and lays the block out anew with release 2.2's flow. Both configurations give
SIGNOFF OPEN on the items that release 2.2 listed, so release 2.3 is **not signed off** at the release bars:
the mutant bar at both grades, and the trees' power, the idle power, the skew and the insertion, each in
signoff/pending with its figure. Release 1.0 was signed off.

Besides the installed open tools (OpenROAD, KLayout, Verilator, Python 3) the build needs the machine's
synthesis, place-and-route, simulation and equivalence tools, which tools/README.rst names with their versions
and steps, and the `signoff` command, which is the project's sign-off. Each earlier release builds from its own
commit with `git checkout COMMIT` and `make signoff`: release 1.0 is 06eb520, 1.1 af2ce16, 1.2 c417fcc, 1.3
86151bd, 1.4 ee5eafd, 2.0 959b788, 2.1 6ca3f6a and 2.2 f5db1c7.

## Release 2.3

Release 2.3 is commit 1e14b31; the commits after it add records and documents only. It repairs four faults of release 2.1's RTL, which release 2.2 kept, and gives each
a test in the project's own benches that failed before the repair (runs/faults-01.rst):

- MTEST_RESULT named a stale macro after a test with another selection: the first failure is no longer latched
  in the start cycle, while the slices still hold the previous test's records.
- A core reset just after a memory test ended could leave DONE with no result and no ABORTED: the result
  registers have no reset now, and the aborted answer waits for the 31-cycle reset guard, so the APB side loads
  either the whole result or the aborted answer.
- A beat dropped after the last handshake of a burst never reached STATUS: the input unit's sticky bit now
  requests a handshake of its own, so STATUS.beat_overflow is set within the saturation flag's bound (245 ns
  with ``pclk`` at 50 MHz), one core period later for a beat dropped in the cycle in which a handshake starts
  (252.1 ns at 140 MHz, 251.3 ns at 160 MHz), and counted from the reset-exit handshake's start, edge 32 after
  the release, for one dropped before it after a core reset or a memory test.
- The RTL's assertions stopped an SoC simulation of scan shift and capture: each now rests while ``scan_en`` or
  ``test_mode`` is 1, and the integration notes ask for both resets no later than ``test_mode`` falls.

The documents say what each repair does, and the register note, interface and model note give the new bound
and which dropped beats a chirp status carries. The documents also correct three false statements and answer
six questions that a reader had to guess, among them the engine's output range below width 16, the constraints
note's crossings, and the round trip over full-scale inputs with steady tones (77 units at width 14, run
round-trip-01).

The outline, pins, layers, grid, slots and flow are release 2.2's. The new netlist is laid out by the whole flow
with two changes found on the way: the flow folds an inverter pair that synthesis put between ``scan_en`` and
the 57 clock gates into the scan enable's tree (sign-off read 1.82 ns of slew on their SCE pins before), and
the memory clock's root buffer is a buf_16, which brings every memory's lead back inside its window at the fast
corner. No ECO script or patch of an earlier release is in the tree; release 1.3's ECO builds from 86151bd.

Every figure below is from the sign-off runs of the release layout (DEF SHA-256 5a4936ee): the `--record` runs
of both configurations (record-05), run release-2.3 on a clean clone of 1e14b31, which rebuilt the same DEF, and
the idle runs of the same layout; runs/release-2.3.rst has every corner of both modes at both grades.

### Targets, 160 MHz

| figure | target | release 2.3 | release 2.2 | run |
|---|---|---|---|---|
| clock tree power in the workload | 8.5 mW | **9.02 mW** (open) | 8.90 mW | release-2.3 |
| workload power | 65.0 mW | 64.64 mW | 64.70 mW | release-2.3 |
| idle power | 5.6 mW | **5.85 mW** (open) | 5.85 mW | power-idle-11 |
| sign-off's clock skew | 0.144 ns | **0.189 ns** (open) | 0.215 ns | release-2.3 |
| mean clk_core insertion, slow corner | 1.564 ns, at its derived value (1.60 ns) | **1.704 ns** (open) | 1.807 ns | release-2.3 |
| setup, slow corner | met | +0.181 ns | +0.299 ns | release-2.3 |
| hold, fast corner | met | +0.007 ns | +0.039 ns | release-2.3 |

### Targets, 140 MHz, same layout

| figure | target | release 2.3 | release 2.2 | run |
|---|---|---|---|---|
| workload power | 57.0 mW | 56.62 mW | 56.68 mW | release-2.3 |
| idle power | 4.95 mW | **5.13 mW** (open) | 5.12 mW | power-idle-12 |
| setup, slow corner | met | +1.073 ns | +1.192 ns | release-2.3 |
| hold, fast corner | met | +0.007 ns | +0.039 ns | release-2.3 |

Everything else release 2.2 held is held: full scan on eight chains and 97.2% of registers gated (5,473 of
5,629), the memory test, 420 spare cells in 14 clusters, every slot within 10 um, IR drop 0.23% at 160 MHz, DRC on
the main and extra rules, LVS and antennas clean, every memory lead inside its window, the clock check's rules,
and the pins equal to release 1.0's LEF. The register count grew by five, the reset guard of the memory test.

### Closed
- The four faults, each repaired where it arose and tested in the top bench or the unit bench that drives the
  logic: every new check failed on release 2.2's RTL and passes now, in all twelve bench runs at both periods
  in both simulators, and in the control and memory test benches at both grades.
- The crossing entries, the constraint comment on the memory test's result, the register note, interface and
  model note are true of the repaired design; the vector cases were regenerated and did not change.
- The documents' three corrections and six additions (commit 84410a4), with the round-trip figures of run
  round-trip-01 at widths 14, 16 and 18.
- Mutants: the draw moved but its survivors did not, 25 of 30 over all modules as before, and in control logic
  17 of 20 at 140 MHz and 16 of 20 at 160 MHz, as in release 2.1.

### Open or limited
- As in release 2.2, with the new figures: clock tree power 9.02 mW against 8.5, idle power 5.85 and
  5.13 mW against 5.6 and 4.95, skew 0.189 ns against 0.144 and insertion 1.704 ns against 1.564, each in
  signoff/pending; and the mutant bar on its 'tool:' row, so neither grade passes `signoff run --release`.
- Setup at 160 MHz fell from +0.299 to +0.181 ns, on the engine's first multiplier tree, and hold at the fast
  corner from +0.039 to +0.007 ns, on the stream input's capture registers, whose clock the new layout's tree
  delivers later than the mean arrival that the input budget counts from. Both are met; no repair was tried
  for the margins.
- An SoC that lowers ``test_mode`` before it asserts both resets runs functional cycles on shifted data, where
  an assertion may fire; no state was added to cover that order.
- Noticed and left: an APB reset that meets the core's start of a memory test can change the selection while the
  core loads it; the core then stops that test within four cycles, as for any APB reset during a test, and keeps
  no result.
- As before: a balancing step on the routed layout, a second level of taps and a smaller H cell were not tried;
  the control bench's silicon figures are derived; density is unchecked; the cell count is an estimate.

## Release 2.2

Release 2.2 is commit f5db1c7. The RTL, outline, pins, layers, grid, slots and locked bench are release 2.1's;
only the ``clk_core`` register tree is new, built by flow/cts.tcl to the plan in doc/floorplan.rst (Clock tree).
An inverter beside the port drives a trunk to the centre of the band, an H of equal arms on Metal4 and Metal5
reaches taps at the four column groups and the control area, the tree builder builds inverter trees below each
tap, the delay that it put in front of small gates moves behind them, the ungated registers get clusters of
their own, and taps and clusters are brought to one mean arrival. The plan's review is rows K1 to K-m of
doc/design_review.rst, the present tree by level is run cts-01, and the three structures tried are runs cts-02 to
cts-06 (runs/cts-02.rst).

![clk_core tree of release 2.2 over the floorplan, by level from the port, memory branches in red](doc/images/clock_tree.png)

Every figure below is from the sign-off runs of the release layout (DEF SHA-256 785cf6f3): the `--record` runs
of both configurations and run release-2.2 on a clean clone, which rebuilt the same DEF, and the idle runs of
the same layout; runs/release-2.2.rst has every corner of both modes at both grades.

### Targets, 160 MHz

| figure | target | release 2.2 | release 2.1 | run |
|---|---|---|---|---|
| clock tree power in the workload | 8.5 mW | **8.90 mW** (open) | 10.73 mW | release-2.2 |
| workload power | 65.0 mW | 64.70 mW | 66.73 mW | release-2.2 |
| idle power | 5.6 mW | **5.85 mW** (open) | 6.34 mW | power-idle-09 |
| sign-off's clock skew | 0.144 ns | **0.215 ns** (open) | 0.144 ns | release-2.2 |
| mean clk_core insertion, slow corner | 1.564 ns, at its derived value (1.60 ns) | **1.807 ns** (open) | 1.564 ns | release-2.2 |
| setup, slow corner | met | +0.299 ns | +0.264 ns | release-2.2 |
| hold, fast corner | met | +0.039 ns | +0.104 ns | release-2.2 |

### Targets, 140 MHz, same layout

| figure | target | release 2.2 | release 2.1 | run |
|---|---|---|---|---|
| workload power | 57.0 mW | 56.68 mW | 58.46 mW | release-2.2 |
| idle power | 4.95 mW | **5.12 mW** (open) | 5.56 mW | power-idle-10 |
| setup, slow corner | met | +1.192 ns | +1.157 ns | release-2.2 |
| hold, fast corner | met | +0.039 ns | +0.104 ns | release-2.2 |

### The tree against release 2.1 (160 MHz workload, mW)

| part | release 2.2 | release 2.1 |
|---|---|---|
| memory branches | 0.214 (7 buf_8) | 0.359 (9 buf_16) |
| register tree above the gates | 1.538 | 1.836 |
| clock gates | 0.232 | 0.234 |
| below the gates | 6.806 (987 cells, mostly inverters) | 8.225 (881 buffers) |
| pclk tree | 0.050 | 0.075 |
| sum, sign-off's clock power | 8.895 | 10.729 |

Everything else release 2.1 held is held: full scan on eight chains and 97.2% of registers gated, the memory
test, 420 spare cells in 14 clusters, every slot within 10 um, 53.33% at the start, IR drop 0.18% at 160 MHz,
DRC on the main and extra rules, LVS and antennas clean, and the pins equal to release 1.0's LEF.

### Closed
- The register tree built by the flow's own script to the plan in the floorplan note, with the memory windows,
  the insertion they imply, the cell list, cluster and diameter, the skew budget and the power budget derived
  there. The review's four findings and its minor points are rows K1 to K-m.
- The clock check holds derived rules: eight loads and 0.40 ns of slow-corner slew on every tree net, and each
  memory port's lead over its own registers inside its window at both corners. `make check-clock-fails` sees it
  fail on a DEF and two reports doctored past each limit.
- Workload power at both grades, by 2.03 and 1.78 mW, with setup and hold met at every corner of both modes.
- The timing models' hold arc of `apb_paddr[4]`: the router took a bit and its inverse on one gate as switching
  together; the models are now written with each input timed alone, and every port agrees with flat timing
  within 10 ps, so its pending row went (run top-timing-01).
- Why release 2.1's tree held no inverters: the builder's own choice on that placed database, which it states in
  its log, with the same tool and scripts as release 2.0 (run cts-01).

### Open or limited
- Clock tree power 8.90 mW against 8.5, idle power 5.85 and 5.12 mW against 5.6 and 4.95, skew 0.215 ns against
  0.144 and insertion 1.807 ns against 1.564: each in signoff/pending with its figure and cause after three tree
  structures taken to routed layouts (runs/cts-02.rst). The part above the gates (1.54 mW) switches in idle; the
  routed layout moves the groups apart by up to 0.1 ns more than the clock tree stage's estimates; and the H
  with the slowest tap's tree sets the insertion, 0.2 ns above the 1.60 ns that the memory windows derive.
- Mutants over all modules: 25 of 30, the same five mutations as releases 1.1 to 2.1, on the 'tool:' row of
  signoff/pending; neither grade passes `signoff run --release`.
- Hold at the fast corner fell from +0.104 to +0.039 ns, and the repair put 367 hold buffers in (166 in release
  2.1), 28 of them on memory inputs.
- Three gates span two column groups (the detector's, the spectrogram's write gate and the capture gates); none
  was split.
- Not done: a balancing step on the routed layout, a second level of taps, a smaller H cell.
- As before: the control bench's silicon figures are derived; density is unchecked; the cell count is an
  estimate; noticed and left: the 16 duplicate chirp-count registers and the 4 constant engine output bits.

## Release 2.1

Release 2.1 is commit 6ca3f6a. It changes four parts of the RTL and keeps every port's cycle behaviour: the
locked bench and its cases are release 2.0's, and sign-off's lock holds them. The plan, each change's schedule and
risks, and its two reviews are in doc/area.rst and doc/design_review.rst (rows A1 to F-m).

- The tracker's two 16-entry position histories moved into unused words of the frame buffer's macro, read
  through its idle port cycles (384 registers).
- The synthesis window is applied where the overlap buffer is read, with one multiplier in place of two.
- The five memory test engines share one sequence; each macro keeps its own compare and failure record.
- Registers that held no information of their own went: the ROM multipliers' low product bits kept as one carry,
  the tracker multiplier's constant addend and carry bits, and constant or duplicate bits elsewhere.

From a clean clone of 6ca3f6a beside the folder that holds the lock, `make signoff` built every stage, passed
every project check and gave SIGNOFF OPEN under both configurations, 30 checks passed each with the record 21 of
21 and only the mutant bar open, with the top-level timing check of each grade passed (1,885 s); `signoff run
--release` gave SIGNOFF FAIL on that one item under each configuration, goals 7 of 7 and 6 of 6
(runs/release-2.1.rst). A first clean clone, of fbe9444, had stopped in the top-level timing check on one
port's hold in the timing models, which 6ca3f6a lists as open. The commits after 6ca3f6a add records and
documents only.

Every figure in the tables is from run release-2.1 on a clean clone (DEF SHA-256 34bf4fe5), the whole sign-off
run of that grade's configuration, unless the run column names another. runs/release-2.1.rst gives setup and
hold at every corner of both modes at both grades against release 2.0.

### Area

| figure | specification | release 2.1 | release 2.0 | run |
|---|---|---|---|---|
| starting utilization | 54% (the floorplan check holds 55.0% at most) | **53.33%** | 57.43% | area-02, `make check-floorplan` |
| cells at the start (flops at scan twin area, spares) | 635,119 um2 at 54% | 621,880 um2 | 703,127 um2 | area-02 |
| registers | | 5,624 | 6,446 | area-02 |
| placed cells after repair at 6.25 ns | | 712,698 um2 | 797,955 um2 | release-2.1 |

| unit (area at the start, um2) | 2.1 | 2.0 |
|---|---|---|
| engine with its delay lines | 325,052 | 325,078 |
| tracker with its histories | 104,547 | 137,823 |
| synthesis window and overlap-add | 32,690 | 55,848 |
| window | 30,028 | 34,737 |
| memory test | 22,025 | 41,143 |
| detector | 21,470 | 22,439 |
| spectrogram | 17,620 | 17,912 |
| register file, handshake, stream units, frame buffer, raw delay, subtractor, sequencer, spares | 68,448 | 68,147 |

The tables by unit are runs/area-02-table.txt and runs/area-01-table.txt (generated by `make area-table`).

### Targets, 160 MHz grade (signoff/sunbird_ric_160.toml)

| target | specification | result | run |
|---|---|---|---|
| clk_core, slow corner 1.08 V 125 C | 6.25 ns, 200 ps setup and 50 ps hold uncertainty, 5% derate | setup +0.264 ns (2.0: +0.102), extracted, propagated clocks | release-2.1 |
| hold, every mode and corner | met | +0.104 ns, fast corner (2.0: +0.070) | release-2.1 |
| pclk | 50 MHz, asynchronous | met in both modes | release-2.1 |
| scan shift mode | 25 MHz on both clocks | met, setup +3.742 ns; every register on a chain (5,624) | release-2.1, `make scan-check` |
| throughput, latency | one sample every four cycles; 256 sample periods | 4.0 cycles a sample; 256 min, 256 max, at 6.25 ns | release-2.1, sign-off's bench |
| slew | a tenth of the period, 0.625 ns | met at every corner | release-2.1 |
| workload power | 68.5 mW or less | 66.73 mW (2.0: 65.86) | release-2.1 |
| idle power | 10 mW or less, at 160 MHz | 6.34 mW (2.0: 5.59) | power-idle-07 |
| static IR drop | 3% a rail | 0.22% (2.6 mV) | release-2.1 |
| memory test | at speed over APB | 3,589 cycles, 22.4 us | `make -C tests/unit/control both`, `make -C tests/unit/memtest both` |

### Targets, 140 MHz grade (signoff/sunbird_ric.toml)

| target | specification | result | run |
|---|---|---|---|
| clk_core, slow corner 1.08 V 125 C | 7.1428 ns, 200 ps setup and 50 ps hold uncertainty, 5% derate | setup +1.157 ns (2.0: +0.995) | release-2.1 |
| hold, every mode and corner | met | +0.104 ns, fast corner (2.0: +0.070) | release-2.1 |
| throughput, latency | one sample every four cycles; 256 sample periods | 4.0 cycles a sample; 256 min, 256 max, at 7.1428 ns | release-2.1, sign-off's bench |
| slew | a tenth of the period, 0.7 ns | met at every corner | release-2.1 |
| workload power | 60.0 mW or less | 58.46 mW (2.0: 57.70) | release-2.1 |
| idle power | 10 mW or less | 5.56 mW (2.0: 4.90) | power-idle-08 |
| static IR drop | 3% a rail | 0.19% (2.3 mV) | release-2.1 |
| memory test | at speed over APB | 3,589 cycles, 25.6 us | `make -C tests/unit/control both` |

### Held at both grades

| target | specification | result | run |
|---|---|---|---|
| outline | 2:1, 54% starting utilization, release 1.x's slot | 2010.96 x 1005.48 um, release 1.0's; 53.33% at the start | release-2.1, area-02 |
| pins, layers | every pin as release 1.0's LEF; signals on Metal1 to Metal5 | equal (`make check-views`, both grades' folders) | release-2.1 |
| placement slots | every slotted register within 10 um | all at 0.0 um | `make slot-report` |
| scan and clock gating | full scan; at least 90% of registers behind a gate | 5,624 scan flops in eight chains; 5,468 of 5,624 (97.2%) gated | `make scan-check`, `make check-clock` |
| spare cells | 420 in 14 clusters | 420 in 14 clusters, each within 50 um of its centre | `make check-final` |
| DRC, LVS, antennas | clean, main and extra rules | clean: DRC on the main rules, LVS and antennas in both release runs; the extra rules clean too | release-2.1, drc-extra-06 |
| clocks | propagated, skew and port skew | clock skew 0.144 ns, port skew 0.126 ns, clock slew 70.1 ps | release-2.1 |
| size | about 31,000 cells and five macros as placed (estimate) | 33,053 synthesized, 41,984 placed, 420 spares | release-2.1 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | **25 of 30** (open, the same five mutations as release 2.0); control 16 of 20 at 160 MHz, 17 of 20 at 140 MHz; 99.8% lines, 99.2% branches | release-2.1 |
| hand-off views | LEF, Liberty at each corner and SDC of each grade | views/release-2.1/ (LEF), views/release-2.1/160/ and views/release-2.1/140/ | `make check-views`, `make check-top-timing` |

### Closed
- Area: the table by unit on release 2.0's netlist (run area-01), a plan reviewed before its RTL with the
  review's findings fixed, and four changes that together take 81,247 um2 out of the cells at the start (run
  area-02), in one attempt. The floorplan check counts the starting utilization as the specification does and
  holds it to 55.0%; it failed on release 2.0's netlist without its pending row, which went once the figure was met.
- Both grades signed off again on one new layout, every goal met, with power by unit and class against release
  2.0 (runs/release-2.1.rst). Timing improved at both grades; power rose by 0.87 mW at 160 MHz and 0.76 mW at
  140 MHz, mostly in the clock tree, whose insertion grew from 1.25 to 1.56 ns at the slow corner.
- `--record` runs of both configurations on the released layout itself; runs/signoff.csv holds their figures.
- The worst path at 160 MHz is still the engine's second multiplier tree, now with +0.264 ns; registering the Booth
  recoding with the stage result was not needed and was not made.
- runs/release-2.0.rst's energy-a-sample figure is corrected (1.65 nJ; 4,479 nJ was the workload run's energy).
- A control mutant that survived the top bench (the detector loading its threshold outside a forward start) now
  fails the tracker unit bench, which drives a random pending set between forward starts.

### Open or limited
- Mutants over all modules: 25 of 30 caught, the same five mutations as releases 1.1 to 2.0 under new numbers, on
  the 'tool:' row of signoff/pending; so neither grade passes `signoff run --release`, and release 2.1 is not
  signed off at the release bars.
- The top-level timing check finds release 2.1's timing models 60.1 ps pessimistic on `apb_paddr[4]`'s hold at the
  slow corner (10 ps allowed); it is listed in signoff/pending under its own key and its cause in the models is
  not found. Every other port agrees within 10 ps.
- The clock tree's deeper insertion (1.56 against 1.25 ns: the tree builder used buffers alone, where release
  2.0's tree was mostly inverters) was measured and not investigated; it costs about 1 mW of clock power at
  160 MHz, inside the goal, and idle power rose by 0.75 mW at 160 MHz and 0.66 mW at 140 MHz.
- The unit bench changes of this release were written with the RTL they test; the locked top bench is the
  independent check. The ROM multiplier's split registers are proved by an exhaustive bench, not by equivalence,
  and a whole-design equivalence proof against release 2.0 ended undecided.
- As before: the control bench's silicon figures are derived, density is unchecked, the cell count is an
  estimate, and the idle window's start rests on power-idle-02's flush.

## Release 2.0

Release 2.0 is commit 959b788. It is the design of release 1.4 (the RTL, bench and cases unchanged; sign-off's
lock holds tb/ and tests/cases/), laid out once more with the flow at 6.25 ns in the same floorplan, outline and
pins, and signed off at both grades on that one layout: signoff/sunbird_ric_160.toml at 160 MHz and
signoff/sunbird_ric.toml at 140 MHz. From a clean clone of it beside the folder that holds the lock, `make signoff`
built every stage, passed every project check and gave SIGNOFF OPEN under both configurations, 30 checks passed
each and only the mutant bar open, with the top-level timing check of each grade passed (2,294 s); `signoff run
--release` gave SIGNOFF FAIL on that one item under each configuration (runs/release-2.0.rst). The commits after
it add records and documents only.

Every figure in the tables is from run release-2.0 on a clean clone of 959b788 (DEF SHA-256 2d61ff2a), the whole
sign-off run of that grade's configuration, unless the run column names another. runs/release-2.0.rst gives
setup and hold at every corner of both modes at both grades against release 1.4.

### Targets, 160 MHz grade (signoff/sunbird_ric_160.toml)

| target | specification | result | run |
|---|---|---|---|
| clk_core, slow corner 1.08 V 125 C | 6.25 ns, 200 ps setup and 50 ps hold uncertainty, 5% derate | setup +0.102 ns, extracted, propagated clocks | release-2.0 |
| hold, every mode and corner | met | +0.070 ns, fast corner | release-2.0 |
| pclk | 50 MHz, asynchronous | met in both modes | release-2.0 |
| scan shift mode | 25 MHz on both clocks | met, setup +3.222 ns; every register on a chain (6,446) | release-2.0, `make scan-check` |
| throughput, latency | one sample every four cycles; 256 sample periods | 4.0 cycles a sample; 256 min, 256 max, at 6.25 ns | release-2.0, sign-off's bench |
| slew | a tenth of the period, 0.625 ns | met at every corner | release-2.0 |
| workload power | 68.5 mW or less | 65.86 mW | release-2.0 |
| idle power | 10 mW or less, at 160 MHz | 5.59 mW | power-idle-05 |
| static IR drop | 3% a rail | 0.26% (3.2 mV) | release-2.0 |
| mixed-clock bounds | 160/50 MHz | pending set 47 cycles in silicon against 79; flag within 245 ns | `make -C tests/unit/control both` |
| memory test | at speed over APB | 3,589 cycles, 22.4 us | `make -C tests/unit/control both` |

### Targets, 140 MHz grade (signoff/sunbird_ric.toml)

| target | specification | result | run |
|---|---|---|---|
| clk_core, slow corner 1.08 V 125 C | 7.1428 ns, 200 ps setup and 50 ps hold uncertainty, 5% derate | setup +0.995 ns (release 1.4: +0.570) | release-2.0 |
| hold, every mode and corner | met | +0.070 ns, fast corner (release 1.4: +0.095) | release-2.0 |
| throughput, latency | one sample every four cycles; 256 sample periods | 4.0 cycles a sample; 256 min, 256 max, at 7.1428 ns | release-2.0, sign-off's bench |
| slew | a tenth of the period, 0.7 ns | met at every corner | release-2.0 |
| workload power | 60.0 mW or less | 57.70 mW (release 1.4: 58.05) | release-2.0 |
| idle power | 10 mW or less | 4.90 mW (release 1.4: 5.37) | power-idle-06 |
| static IR drop | 3% a rail | 0.23% (2.8 mV) | release-2.0 |
| mixed-clock bounds | 140/50 MHz | pending set 41 cycles in silicon against 79; flag within 245 ns | `make -C tests/unit/control both` |
| memory test | at speed over APB | 3,589 cycles, 25.6 us | `make -C tests/unit/control both` |

### Held at both grades

| target | specification | result | run |
|---|---|---|---|
| outline | 2:1, 54% starting utilization, release 1.x's slot | 2010.96 x 1005.48 um, release 1.0's | release-2.0 |
| pins, layers | every pin as release 1.0's LEF; signals on Metal1 to Metal5 | equal (`make check-views`, both grades' folders) | release-2.0 |
| placement slots | every slotted register within 10 um | all at 0.0 um | `make slot-report` |
| scan and clock gating | full scan; at least 90% of registers behind a gate | 6,446 scan flops in eight chains; 6,292 of 6,446 (97.6%) gated | `make scan-check`, `make check-clock` |
| spare cells | 420 in 14 clusters | 420 in 14 clusters, each within 50 um of its centre | `make check-final` |
| DRC, LVS, antennas | clean, main and extra rules | clean: DRC on the main rules, LVS and antennas in both release runs; the extra rules clean too | release-2.0, drc-extra-05 |
| clocks | propagated, skew and port skew | clock skew 0.181 ns, port skew 0.107 ns, clock slew 68.8 ps | release-2.0 |
| size | about 31,000 cells and five macros as placed (estimate) | 36,968 synthesized, 47,232 placed, 420 spares | release-2.0 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | **25 of 30** (open, the same draw as release 1.4); control 14 of 20 at 160 MHz, 15 of 20 at 140 MHz; 99.8% lines, 99.2% branches | release-2.0 |
| hand-off views | LEF, Liberty at each corner and SDC of each grade | views/release-2.0/ (LEF), views/release-2.0/160/ and views/release-2.0/140/ | `make check-views`, `make check-top-timing` |

### Closed
- Two configurations on one layout: the 160 MHz grade's configuration includes the same locked limits, sets
  `clk_core` to 6.25 ns in its own design file (design_160.json) and `CORE_PERIOD` 6.25 in both modes, and holds
  the goals period 6.25 ns, 68.5 mW and, in its idle configuration, 10 mW. The 140 MHz configuration keeps 60.0 mW
  and 10 mW. Each grade has its own timing views; the LEF, GDS and netlist are one set.
- Closure at 160 MHz with no RTL change and no stage added: the flow's default period is 6.25 ns, synthesis maps
  at 7.1428 ns, which met 6.25 ns at sign-off with slightly more setup than a synthesis at 6.25 ns and drew 2.6 mW
  less at 160 MHz (runs closure-01 and closure-02). The worst paths are the engine's multiplier trees. The
  memory test's address counter, release 1.4's worst path, is not among the five worst setup paths that sign-off reports at 6.25 ns.
- Faults found and mended in the flow on the way: the inverted `scan_en` tree hung nine memory test loads up to
  2 mm apart on one buffer (slew 1.36 ns against 0.625), a spare tie cell was pushed 51.4 um from its cluster,
  and the router's own antenna check passed a net that sign-off read at 210 against 200; the flow now checks
  antennas as sign-off does (runs closure-01 and closure-03).
- Power at both grades, by class and unit against release 1.4 (runs/closure-02.rst).
- CI with two grades: sign-off's lock, design and bench under both configurations, mutants and coverage once, the
  early checks of both grades on the placed layout at 6.25 ns, the equivalence proof, and the four-state bench at
  both periods; CI passed on a clean clone of 959b788 with an empty HOME in 696 s (release 1.4: 1,594 s).
- Review rows R2, R5 and R-m3 to R-m5; records closure-01 to closure-03 and release-2.0, worst-path excerpts of
  both release runs (runs/release-2.0-160-paths.txt, runs/release-2.0-140-paths.txt), views in
  views/release-2.0/ and the unit picture above.

### Open or limited
- Mutants over all modules: 25 of 30 caught, the same five survivors as releases 1.1 to 1.4, on the 'tool:' row
  of signoff/pending; so neither grade passes `signoff run --release`, and release 2.0 is not signed off at the
  release bars.
- Control mutant 105 survives sign-off's top bench at 6.25 ns (caught at 7.1428 ns); the control unit bench
  catches it at both periods. The top bench is locked in this release.
- Setup at 160 MHz keeps +0.102 ns, on the engine's multiplier trees; the review's RTL fixes (duplicated stage
  results, work moved between register stages) were not needed and were not made.
- Hold at the fast corner is +0.070 ns, on the APB write data into the register file, against 0.095 ns in
  release 1.4.
- The idle window's start rests on power-idle-02's 700-slot flush; the bench can't see it.
- The antenna stage repairs what OpenROAD's check finds; it does not explain why the router's own check reads
  the same wires otherwise.

### Where each check runs

| check | CI (`make ci`) | `make signoff` |
|---|---|---|
| unit benches, model check | yes | |
| bench, twelve runs, four-state simulator, both periods (`bench_sim_periods`) | yes | |
| bench, twelve runs, Verilator, both periods (`bench_periods`) | no: sign-off's bench runs the same | yes |
| sign-off lock, design, bench, each grade | yes | yes (whole runs) |
| sign-off mutants and coverage | once, 140 MHz configuration | yes, each grade |
| synthesis, flow to placement, floorplan check, equivalence of the placed netlist | yes | flow to GDS |
| sign-off `--early` on the placed layout, each grade | yes | |
| layout checks, scan shift, four-state netlist check, views and view checks | | yes |
| whole sign-off run and top-level timing check, each grade | | yes |
| DRC with extra rules, idle power of each grade | | `make drc-extra`, `make power-idle` |

## Release 1.4

Release 1.4 is commit ee5eafd; the commits after it add records and documents, and d3de2ed builds the
project's own bench without C++ optimization (compiler flags only; sign-off builds its own). It folds release 1.3's
patches into the source and lays the design out anew with the whole flow in release 1.2's floorplan, in the same
outline and pins. The sign-off run on a clean clone gave SIGNOFF OPEN with 29 checks passed and the mutant bar
open, and `signoff run --release` gave SIGNOFF FAIL on that one item (runs/release-1.4.rst).

Closed:
- The fold: every file that release 1.3's patches name (RTL, constraints, model, model unit tests, bench) is in the
  source, tests/cases/ is regenerated, and `make fold-check` finds the fold commit d66ef08 equal to release 1.3's
  patched copy, 92 files; the folded design is proved equal to release 1.3's patched RTL (run fold-01). All
  twelve bench runs in both simulators and every unit bench passed before anything else changed. eco/ and the ECO
  configurations left the main line; release 1.3 builds from 86151bd.
- The bench at both clock ratios: all twelve runs pass bit-exact at 7.1428 ns and 6.25 ns in both simulators
  (`make bench_periods`, `make bench_sim_periods`, both in CI). The mid-stream memory test plans its write phase
  from the two clocks' edges, every bound that mixes the clocks is computed from both periods, and the ratio
  dependences found are tabled in doc/verification.rst (Release 1.4: both clock ratios). `idle_gap` prints its
  idle window as figures, and the idle power run takes its window from them.
- Mixed-clock bounds for both grades: every bound of the register note, the 79-cycle deadline, the flag's bound,
  the memory test time and the reset guard are derived for 140/50 and 160/50 MHz with the least `pclk` for each
  (register note, Handshake times; integration notes). The control unit bench runs at both ratios with the
  derived bounds, reaches each at the worst phase and fails with one period taken off, and drives the saturation
  request. No bound fails at 160/50 MHz: a set loaded behind a running handshake takes at most 47 cycles in
  silicon against 79, and the flag is set within 245 ns.
- The layout at 140 MHz (table below): the core period is `CORE_PERIOD`, set by the flow settings and each
  sign-off mode, and the slew limit is a tenth of it in both modes; a buffer beside the `pclk` port drives its
  tree, and the timing models' clock-port term is held within 5 ps (3.8 ps at most); hold repair at 0.13 ns
  gives back the hold margin (+0.095 ns against +0.071); clock skew 0.149 ns (release 1.3: 0.328) and port skew
  0.066 ns (0.159). The flag's three flops are scan flops on the chains, behind their clock gates, which closes
  release 1.3's scan loss.
- The 160 MHz trial to global route (runs/trial-160-01.rst), the review rows R1, R3, R4, R-m1 and R-m2, worst-path
  excerpts of the release run (runs/release-1.4-paths.txt), views in views/release-1.4/ and the unit picture above.

Open or limited:
- Mutants over all modules: 25 of 30 caught, 26 asked (signoff/pending), the same five survivors as releases 1.1
  to 1.3. So `signoff run --release` does not pass, and release 1.4 is not signed off at the release bars.
- The fold missed one entry of release 1.3's ECO configuration at first (the saturation mark among the qualified
  crossings); the first sign-off run failed on it and the configuration was mended before the record run.
- Shift-mode setup fell from +3.64 to +2.84 ns on the memory test selection's 5 ns crossing bound (met).
- The idle window starts 700 slots after the last input sample, a figure from power-idle-02; the bench can't see
  the units' flush, so the idle power is its only check.
- The 160 MHz grade is measured to global route only, with the flow's timing; its sign-off is release 2.0's.
- CI takes 1,594 s (27 minutes) on a clean clone of d3de2ed with an empty HOME, over the aim of 20 minutes: the
  twelve runs at both periods in both simulators add about 6 minutes.

### Targets and results of release 1.4

Every figure below is from the whole sign-off run of signoff/sunbird_ric.toml in run release-1.4, on a clean
clone of commit ee5eafd, on the layout of release 1.4 (DEF SHA-256 14a2f91c), unless the run column names
another. runs/release-1.4.rst gives setup and hold at every corner of both modes against release 1.3,
runs/runs.rst the table of runs and runs/ the record of each. Sign-off, the flow and the timing views all read the
kit's standard-cell Liberty, revision 0.1.4.

| target | specification | result | run |
|---|---|---|---|
| clk_core, slow corner 1.08 V 125 C | 140 MHz, 200 ps setup and 50 ps hold uncertainty, 5% derate | setup +0.570 ns, extracted, propagated clocks (release 1.3: +0.572) | release-1.4 |
| hold, every mode and corner | met | +0.095 ns, fast corner (release 1.3: +0.071, release 1.2: +0.074) | release-1.4 |
| pclk | 50 MHz, asynchronous, 0.6 ns setup uncertainty | met in both modes | release-1.4 |
| scan shift mode | 25 MHz on both clocks | met; all eight chains shift; every register on a chain (6,446) | release-1.4, `make scan-check` |
| throughput | one sample every four cycles, sustained | 4.0 cycles a sample | release-1.4, bench `+test=workload` |
| latency | 256 sample periods, every sample | 256 min, 256 max | release-1.4, bench `+test=workload` |
| bench at both grades | every run at 7.1428 ns and 6.25 ns | 12 of 12 runs bit-exact at each period in both simulators | `make bench_periods`, `make bench_sim_periods` |
| mixed-clock bounds | stated for 140/50 and 160/50 MHz, tested two-sided | each reached at the worst phase, one period shorter fails; pending set 41 and 47 cycles against 79; flag within 245 ns | `make -C tests/unit/control both` |
| port budgets | input 3.2 ns, output 3.6 ns, APB 8 ns | met, port skew 0.066 ns (release 1.3: 0.159) | release-1.4 |
| outline | 2:1, long side east-west, 54% starting utilization | 2010.96 x 1005.48 um, release 1.0's | release-1.4 |
| pins | input west, output east, the rest north | every pin and the outline equal to release 1.0's LEF | release-1.4, `make check-views` |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as specified | release-1.4 |
| placement slots | every register of the five paths within 10 um of its slot after routing | all slotted registers at 0.0 um | release-1.4, `make slot-report` |
| static IR drop | 3% a rail | 0.17% (2.0 mV) | release-1.4 |
| DRC, LVS, antennas | clean | clean, on the kit's main rules and on its extra rules | release-1.4, drc-extra-04 |
| size | about 31,000 cells and five macros as placed (estimate) | 36,968 synthesized, 45,982 placed at `ENGINE_WIDTH` 14, 420 spares | release-1.4 |
| scan and clock gating | full scan, clock gating throughout (at least 90% of registers behind a gate) | 6,446 scan flops in eight chains; 6,292 of 6,446 registers (97.6%) behind 61 clock gates | release-1.4, `make check-clock` |
| memory test | all five macros at speed over APB, March C- or stronger | March C- with three mask elements, 3,589 cycles (25.6 us at 140 MHz, 22.4 us at 160 MHz) | routed-06, `make -C tests/unit/control both` |
| power, workload | 60.0 mW or less | 58.05 mW (release 1.3: 58.46) | release-1.4 |
| power, idle | 10 mW or less | 5.37 mW (release 1.3: 5.45), window from the bench's figures | power-idle-04 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | **25 of 30** (open, the same draw as release 1.3) and 15 of 20; 99.8% lines, 99.2% branches | release-1.4 |
| hand-off views | GDS, LEF, slow- and fast-corner Liberty, netlist, placement script, slot report | all built by `make views`, committed in views/release-1.4/ | `make check-views`, `make check-top-timing` |
| 160 MHz trial | measured only, to global route | no failing endpoint at 6.25 ns in the flow's timing; worst +0.117 ns, on the engine's multiplier trees | trial-160-01 |

## Release 1.3

Release 1.3 is commit 86151bd. It adds STATUS bit 2, `out_saturated`, as a metal-only ECO on the routed
database of release 1.2, which make rebuilds from the frozen design bit for bit (DEF SHA-256 86594889). From a
clean clone, `make signoff` built that database, the ECO and both sign-off configurations, and ran the project's
own checks on both layouts, in 48 minutes. Release 1.2's configuration gave SIGNOFF OPEN on its rebuilt layout
as before, and the ECO's configuration gave SIGNOFF OPEN with 31 checks passed, frozen, equiv and rtl among them,
and only the mutant bar open; `signoff run signoff/sunbird_ric_eco.toml --release` gave SIGNOFF FAIL on that one
item (runs/release-1.3.rst). The commits after it add records and documents only.

Closed:
- The flag (register note, Saturation flag): set when the subtractor clips either component of an output beat,
  sticky, cleared by writing 1. A clipped beat raises a saturation request of its own in `ric_config_sync`, so
  the bit is set within 9 `clk_core` plus 13 `pclk` periods (324 ns), the tail of a burst's last chirp included;
  the outcome of a clear meeting a set, of each reset, `scan_en`, `test_mode` and a memory test is specified.
  Bypass cannot set it, as a property of the arithmetic.
- The ECO (eco/): RTL, constraint, model and bench patches that `make eco-sources` applies to a copy; the patch
  table eco/patch.tsv, which wires 24 of the 420 spares (clusters 4, 5, 8, 10, 13) and taps existing nets; the
  script eco/eco.tcl, which renames three spare flops to the patched RTL's registers and reroutes only the 56
  touched nets; and signoff/sunbird_ric_eco.toml, with the locked limits, its own goals and a `[frozen]` table
  that keeps base layers, placement, clock tree, pins, pin order, outline and ports, and the layers TopVia1 and
  TopMetal1. No cell is added, removed, moved or resized.
- Tapped nets keep their limits: a full core reset leaf gives one load to a spare buffer, which also drives the
  new flop's reset; the new flops take their clocks from tree nets with spare fanout, each at the gate that is
  open at every edge that sets or clears it (assertions in the patched RTL).
- On the patched layout (table above): setup and hold in both modes at every corner against release 1.2, every
  path through the patch (runs/release-1.3-patch-paths.txt), equiv and rtl, DRC on the main and the extra rules,
  LVS, antennas, IR, workload and idle power, the gated share, and the LEF equal to release 1.0's.
- The patched bench reads the bit in every run and judges it from both sides; the `saturation` run clips in
  the tail of its last chirp, and `workload` never clips. The restart after `presetn` stops a memory test is now
  held to edges 5 to 8. The memory test unit bench's four-state run was repeated on release 1.2's RTL (19 of 19).
- The timing models' difference from flat timing under the committed SDC is now held: within 10 ps of a
  clock-port term that the check measures, which comes from `pclk`'s driver on the model's lumped pin while its
  tree's first buffers stand 475 to 674 um from the port (integration notes, Checking the views).
- Worst-path excerpts of the release run (runs/release-1.3-paths.txt), the spare table with the cells used and
  left, views of the patched layout, and the unit picture above.

Open or limited:
- Mutants over all modules: 25 of 30 caught, 26 asked, by both configurations (signoff/pending). The draw of
  release 1.3 is release 1.2's, mutant for mutant, with none in the patch, and the five survivors are release
  1.1's. So `signoff run --release` does not pass, and release 1.3 is not signed off at the release bars.
- The three new flops are plain flops on no scan chain: their faults, and those of the logic that only they
  observe or control, are a listed scan loss (doc/verification.rst, Release 1.3).
- Margins given away: hold 2.4 ps less than release 1.2 (the status transfer registers' branch carries the new
  mark flop), port skew 0.159 ns against 0.136 (the flag is a port register), and the request flop's clock pin has
  the block's slowest clock edge, 100.8 ps at the typical corner against the limit of 150.
- The masks of Metal1 to Metal5 and Via1 to Via4 changed. Holding Metal5 as well was tried (the router limited to
  Metal4) and rerouted the whole design.
- The patched bench sees latencies up to 225 ns against the bound of 324 ns, does not check the idle bound, and
  has no clipped beat near a reset or a memory test.
- `pclk` has no buffer beside its port, so an SoC that drives it through a weak cell reads its APB budgets up to
  24 ps off; the integration notes say how to time it.
- The exploratory runs of routed-06 ran on uncommitted trees whose diffs were not recorded.
- The other limits of releases 1.2, 1.1 and 1.0 below still hold.

## Release 1.2

Release 1.2 is commit c417fcc. From a clean clone of it, `make signoff` gave SIGNOFF OPEN, with 30 checks passed
and the mutant bar open, and all of the project's own checks passed; `signoff run --release` gave SIGNOFF FAIL on
that one item (runs/release-1.2.rst). The commits after it add records and documents only. Release 1.2 is a
change of release 1.1 within its outline and pins. The function in mission mode is unchanged,
bit for bit in all twelve bench runs.

Closed:
- Memory test (doc/specification.rst, Memory test): a March engine in each SRAM wrapper on the macro's own BIST
  pins, whose clocks share the early memory branch of the clock tree, and one controller. MTEST_CTRL,
  MTEST_STATUS and MTEST_RESULT start it and give done, aborted, pass and fail for each macro and the first
  failing macro, address and bit. Every mode change (a start while the stream runs or while a test runs, reads
  during a test, either reset, `scan_en`, `test_mode`, and the first chirp after a test) is specified and
  checked by the testbench inside its twelve runs.
- A unit bench with faulty SRAM models of our own (tests/unit/memtest) shows stuck-at 0 and 1, transitions up
  and down, two kinds of address decoder fault, two kinds of coupling between neighbouring words and a write
  mask bit stuck either way each reported at the right macro, address and bit, and each check fails with its
  fault left out.
- 420 spare cells in 14 clusters at the densest places of the logic, listed in the integration notes.
- The test logic sits behind its own clock gates (97.6% of registers gated); its flops are on the chains, and
  in shift the macros are held idle. No new port, and the pins and outline equal release 1.0's LEF.
- Timing, power, slots and DRC with the extra rules (above); views regenerated.

Open or limited:
- Mutants over all modules: 25 of 30 caught, 26 asked (signoff/pending). The five survivors are release 1.1's,
  each argued in doc/verification.rst to change no output; the command's proof of each ends undecided. So
  `signoff run --release` does not pass, and release 1.2 is not signed off at the release bars.
- The memory clocks arrive 24 to 28 ps later than at release 1.1 (0.378 to 0.750 ns at the slow corner), with
  every macro path met; the IR drop rose from 0.13% to 0.24%; hold is 3 ps less; the starting utilization is
  57.7% in the frozen outline.
- The memory test claims no coupling between bits of one word and no retention faults, and does not test the
  ports that the block never uses. After `scan_en` its state is undefined until both resets.
- The other limits of releases 1.1 and 1.0 below still hold.

## Release 1.1

Release 1.1 is commit af2ce16. From a clean clone of it, `make signoff` gave SIGNOFF OPEN, with 30 checks
passed and the mutant bar open, and all of the project's own checks passed; `signoff run --release` gave
SIGNOFF FAIL on that one item (runs/release-1.1.rst). It is a drop-in replacement for release 1.0: the outline and every signal and supply pin
(name, layer, shape and position) equal release 1.0's LEF, and the views check fails on any difference. The
function is unchanged, bit for bit in all twelve bench runs.

Closed:
- Clock gating throughout. 5,915 of 6,057 registers (97.7%) sit behind one of 53 clock gates, counted on the
  routed netlist by `make check-clock`, which also gives each gate's unit, register count and enable slack and
  fails below the specification's 90%. The engine has a gate for each of its six stages, two multipliers and
  output register, which close once no frame with a nonzero point passes. Every load enable has its gate, and
  the 142 free registers are listed with their reasons in the specification (Clock gating).
- Memory accesses whose result is known are skipped, so an idle block makes none. The macro clock pins are not
  gated, since their Liberty gives no clock-pin power without an access.
- Power: 59.3 mW on the workload (63.1 at release 1.0) and 5.25 mW idle (37.1), by class and unit in
  runs/power-idle-02.rst.
- Pins from a committed table generated from release 1.0's LEF, fixed at the floorplan and never placed again.
- One Liberty revision, the kit's 0.1.4, from synthesis to sign-off and in the views; the platform's 0.1.3 gives
  +0.743 ns setup and +0.105 ns hold on the same layout (`make signoff-platform-lib`).
- `make signoff` from a clean clone: every check passes but the mutant bar, and the project's checks pass on the
  same layout (scan shift, four-state, slot report, floorplan, pin, layer and clock checks, views).

Open or limited:
- Mutants over all modules: 25 of 30 caught, 26 asked (signoff/pending). Two survivors of the gating change,
  a lost reset of the spectrogram's frame history and an engine gate held open, change no output, but the sign-off
  command's proof of each is cut at 20 s of CPU and ends undecided, and the bench, held equal to release 1.0's
  with all twelve runs used, takes no new run. So `signoff run --release` does not pass, and release 1.1 is not
  signed off at the release bars.
- The starting utilization is 55.2% in the frozen outline, which was sized at 54% (54.8% at release 1.0). The
  gating added 72 registers, 35 gates and their enables.
- The memory clocks arrive as at release 1.0 (0.350 to 0.726 ns at the slow corner against 0.365 to 0.725), but
  the register tree now arrives 53 ps earlier, so their lead over the mean register is 0.81 to 1.18 ns against
  0.86 to 1.22 ns.
- Memory test was open in this release: no port reached the macros' BIST pins (closed in release 1.2).
- The other limits of release 1.0 below still hold.

## Release 1.0

Release 1.0 is commit 06eb520. From a clean clone of it, `make signoff` and then `signoff run
signoff/sunbird_ric.toml --release` both gave SIGNOFF PASS with nothing open, on the layout of routed-02 bit for
bit (runs/release-1.0.rst). From a clean checkout:

    make signoff      # flow to GDS, project checks, views, sign-off, model check against sign-off
    make views        # the hand-off views alone, in build/flow/views/

`make views` writes the GDS, DEF, LEF, Liberty at the slow, typical and fast corners, the netlist with and without
supply pins, SPEF at each corner, the integration SDC of both modes, the bit-slice placement script with its slot
table and slot report, and a manifest with each file's size and SHA-256. The LEF, the three Liberty files and the
two SDC files are also committed in views/, and sign-off holds them to the ones just rebuilt.

Closed:
- Full-size RTL of every unit, bit-exact with the reference model in all twelve bench runs. The RTL froze at
  70fd6ae; the tracker changed after it for two findings of the review of the frozen design (rules C1 and C2,
  doc/design_review.rst, run tracker-01).
- The layout through GDS with SIGNOFF PASS and the project's own checks: scan shift through every chain, the
  four-state check on the routed netlist, the slot report over every register of the five paths, the floorplan,
  pin, layer and clock structure checks.
- DRC with the kit's extra rules on the released layout (drc-extra-02), idle power (power-idle-01).
- The hand-off views and their checks: LEF pins against the DEF, every view readable, the timing models in a
  one-instance top within 8 ps of flat timing, and flat timing within 2 ps of sign-off at every corner.

Open or limited:
- A listed miss: at `ENGINE_WIDTH` 14 the window, transform, inverse and overlap-add round trip errs by up to 77
  units of the 16-bit output over a stated set of full-scale inputs with steady tones (22 at 16, 16 at 18), against
  the model check's bound of 16 (runs/width-01.rst, runs/round-trip-01.rst).
- No width reaches the planned 31,000 cells; the count is an estimate, and the design was neither shrunk nor
  padded to meet it.
- Tracker limits: a weak ridge crossing a strong one slowly can lose its track for a few frames, and a new
  chirp's ridge inside the old chirp's gates opens its track up to two frames late (runs/tracker-01.rst).
- One mutant survivor (the tracker's gate width loaded in every cycle) may be testable since rule C2; no case
  yet changes the gate width at a chirp boundary (doc/verification.rst).
- Density rules were not checked, since the block has no metal fill. The IR drop is the block's own, fed from all
  its TopMetal1 pins; the SoC's drop comes on top. Power leaves out glitches.
- Memory test is open. The macros' BIST ports are tied inactive in the block and no port reaches them, so the
  SoC cannot test the memories without a change to the block; scan does not reach the memory arrays.
- The flow optimizes with the kit's current standard-cell Liberty, while sign-off and the timing models use the
  platform's earlier revision of it; both close with the margins above.
- Flat timing across a hierarchy needs no script: the block is its only level.

## Building and testing

The README's test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches (the control bench at both grades), the twelve bench runs at 7.1428 ns and 6.25 ns in
the four-state simulator, sign-off's lock, design and bench under both grades' configurations with mutants and
coverage under the 140 MHz one, synthesis, the layout flow through placement at 6.25 ns, the floorplan and scan
check, equivalence of the placed netlist with the RTL, and the early sign-off run of each grade on the placed
layout. `make signoff` builds the rest: the layout from the clock trees to the GDS and the views of both grades,
the project's own checks, the Verilator bench at both periods, the whole sign-off of each grade's configuration
and the check of that grade's timing models against its run; it runs outside CI. `make drc-extra`, `make
power-idle` (both grades) and `make signoff-platform-lib` run the measurements beside sign-off, and `make
fold-check` the comparison of release 1.4's fold with release 1.3. build/ holds every result. Release 2.0's
section above tables where each check runs.

Each release builds from its own commit with `make signoff`: release 1.4 from ee5eafd, release 1.3 from 86151bd
(its ECO with `make signoff` there, which runs `make eco-signoff`), release 1.2 from c417fcc, release 1.1 from
af2ce16 and release 1.0 from 06eb520. Their views are in views/release-1.x/, and release 2.0's in
views/release-2.0/.

Tools this project needs: the `signoff` command (the sign-off), the synthesis tool, the router, the simulator and
the equivalence checker named in tools/README.rst, with Verilator, OpenROAD and OpenSTA, KLayout, Python 3 with
NumPy and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's IHP platform in `$FLOW_HOME`. Only SIGNOFF
PASS from `signoff run signoff/sunbird_ric_160.toml` and `signoff run signoff/sunbird_ric.toml`, each for its
grade, is signed off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file, top `sunbird_ric` |
| tb/ | the self-checking top-level bench |
| model/ | the Python reference model and the vector generator |
| tests/ | unit benches, the scan check and the generated bench cases |
| flow/ | constraints by mode, the layout scripts and the views script |
| views/ | the committed small hand-off views (LEF, Liberty, SDC) of each release in views/release-1.x/ and views/release-2.x/ (from 2.0 the LEF once, each grade's Liberty and SDC in 160/ and 140/), generated by `make views-commit` |
| tools/ | everything specific to the tools |
| scripts/ | the floorplan, slot, clock and view checks, and the worst-path excerpts |
| signoff/ | the sign-off configurations of both grades, their locked limits, the configurations for the measurements beside them, and the pending rows |
| doc/ | the specification, interface and integration notes, review table |
| runs/ | the table of runs and the records of runs that decided something |
