release-2.2: the register clock tree by design, signed off at 160 MHz and at 140 MHz, and the release runs
=============================================================================================================

Release 2.2 is commit f5db1c7. Its layout (DEF SHA-256 ``785cf6f3``) comes from the whole flow at a ``clk_core``
period of 6.25 ns, with release 2.1's RTL, floorplan, outline, pins and bench; only the clock tree stage and its
settings are new (runs cts-02 to cts-06). The flow is deterministic: the working build and the clean clone gave
the same DEF bit for bit.

How the runs went, on a clean clone (/work/r22) beside the folder that holds the lock, so that the lock check
compared the limits and the locked bench:

- ``make signoff`` at f5db1c7 built every stage from the committed files, passed every project check (layout,
  slot, clock and floorplan checks with the clock check's new rules and the starting utilization at 53.33%, the
  scan check, the four-state netlist check, the four-state top bench check, the Verilator bench at both periods,
  the views of both grades and their checks), then ran the whole sign-off of each grade and the top-level timing
  check of that grade against its run:

  - signoff/sunbird_ric_160.toml: SIGNOFF OPEN, 29 passed, record 21 of 21; open the mutant bar and the goals
    ``clock_power_mw`` (8.895 against 8.5), ``clock_skew_ns`` (0.215 against 0.144) and ``clock_latency_ns``
    (1.807 against 1.564), all four under their pending rows; goals 7 of 10
  - ``check-top-timing GRADE=160``: all passed at 6.25 ns, every port within 10 ps of flat timing, with no open
    row (``apb_paddr[4]``'s row went with run top-timing-01)
  - signoff/sunbird_ric.toml: SIGNOFF OPEN, 30 passed, only the mutant bar open, record 21 of 21, goals 6 of 6
  - ``check-top-timing GRADE=140``: all passed at 7.1428 ns

  It took 2,049 s in all.
- ``signoff run signoff/sunbird_ric_160.toml --release``: SIGNOFF FAIL on the mutant bar and the three goals, 29
  passed, record 21 of 21 (677 s). ``signoff run signoff/sunbird_ric.toml --release``: SIGNOFF FAIL on the mutant
  bar alone, 30 passed, goals 6 of 6 (667 s). The two ran side by side, 7 threads each.
- ``make power-idle``: power-idle-09 at 160 MHz gave 5.846 mW (2.1: 6.340) against the goal of 5.6, and
  power-idle-10 at 140 MHz 5.125 mW (2.1: 5.559) against 4.95; both open under their pending rows (328 s for
  both).
- drc-extra-07, ``make drc-extra`` on the same build: PASS, 3 of 3 items, the kit's extra rules included (1,076 s).
- CI (``.ci/run``) on a clean clone of f5db1c7 with an empty HOME, beside ``make signoff``: passed in 838 s.

Release 2.2 is therefore not signed off at the release bars, at either grade: the mutant bar is open at both, and
at 160 MHz so are the goals for the clock trees' power, the skew and the insertion, each listed in signoff/pending
with its best figure and cause. The idle power goals of both grades are open and listed in the same way.


Figures against release 2.1
---------------------------

Release 2.1 from its release runs, release 2.2 from its record runs (record-04) on the same layout as the
release runs, whose figures they equal.

========================  ===============  ===============  ===============  ===============  ==========================
figure                    2.1, 160 MHz     2.2, 160 MHz     2.1, 140 MHz     2.2, 140 MHz     cause of the change
========================  ===============  ===============  ===============  ===============  ==========================
setup, slow, func         +0.2637 ns       +0.2994 ns       +1.1565 ns       +1.1922 ns       the new tree; the worst
                                                                                              path is still the engine's
                                                                                              second multiplier tree
hold, fast                +0.1040 ns       +0.0393 ns       +0.1040 ns       +0.0393 ns       more skew between groups
workload power            66.732 mW        64.703 mW        58.457 mW        56.677 mW        the clock trees
clock tree power          10.73 mW         8.90 mW          9.40 mW          7.80 mW          inverters below the gates,
                                                                                              fewer cells above them
registers' power          33.24 mW         33.12 mW         29.11 mW         29.01 mW
logic power               17.91 mW         17.83 mW         15.69 mW         15.62 mW
macro power               4.85 mW          4.85 mW          4.25 mW          4.25 mW
clock insertion, slow     1.564 ns         1.807 ns         1.564 ns         1.807 ns         the H and the balance
clock skew, port skew     0.144, 0.126 ns  0.215, 0.057 ns  0.144, 0.126 ns  0.215, 0.057 ns
clock slew, typical       70.1 ps          124.9 ps         70.1 ps          124.9 ps         the 0.15 ns leaf aim
IR drop                   0.219%           0.184%           0.192%           0.162%
placed cells, um2         712,698          711,880          712,698          711,880
wire length               2,945,373 um     2,946,985 um     2,945,373 um     2,946,985 um
========================  ===============  ===============  ===============  ===============  ==========================

By class and unit, from ``scripts/power_table.py`` on the instance tables of both runs at 160 MHz: the clock trees
fell from 10.72 to 8.88 mW in its count (sign-off's 10.73 and 8.90; the table leaves out the ``pclk`` port
buffer), registers from 33.24 to 33.12 mW, logic from 17.92 to 17.85 mW, and the macros stayed at 4.85 mW. No
unit's registers or macros moved by more than 0.07 mW.

The clock trees by part, from ``make clock-tree-table`` on the workload and idle runs at 160 MHz (release 2.1:
run cts-01):

==============================  ======  ========  ========  ======  ========  ========
part                            2.1                         2.2
------------------------------  --------------------------  --------------------------
\                               cells   workload  idle      cells   workload  idle
==============================  ======  ========  ========  ======  ========  ========
memory branches                 9       0.359     0.359     7       0.214     0.214
register tree above the gates   101     1.836     1.836     129     1.538     1.538
clock gates                     49      0.234     0.124     49      0.232     0.122
below the gates                 881     8.225     0.089     987     6.806     0.081
pclk tree                       92      0.075     0.062     88      0.050     0.042
sum, sign-off's clock power             10.729    2.469             8.895     2.075
==============================  ======  ========  ========  ======  ========  ========

The register tree runs from the port through 16 levels, against 10 in release 2.1: the H takes four, the delay
in front of the taps up to three, and the tree builder's trees below the taps the rest. Below the gates 678
inverters and 322 small buffers (release 2.1: 881 buffers) make up the tree below the taps, with a mean of 6.7
registers a leaf net.

Insertion and the memories' leads, from the flow's final reports (``make check-clock``) and sign-off's mean
arrival at the slow corner:

========  =================  =========  =========  ================  ==================
release   insertion, slow    mean       skew       sign-off mean     memory lead, slow
========  =================  =========  =========  ================  ==================
2.1       1.508 to 1.609 ns  1.557 ns   0.101 ns   1.564 ns          0.81 to 1.18 ns
2.2       1.764 to 1.992 ns  1.870 ns   0.228 ns   1.807 ns          0.95 to 1.21 ns
========  =================  =========  =========  ================  ==================

Each memory port's lead over its own launch and capture registers at both corners, with its window, is the table
in the floorplan note (*Floorplan*, Clock tree); all ten lie inside their windows (``make check-clock``).

The gates' enable setup slack at the slow corner at 160 MHz, the ten lowest of release 2.2 (flow's final report):

===============================================  ==========  ==========
gate                                             2.1, ns     2.2, ns
===============================================  ==========  ==========
``u_fft_engine.u_gate_stage1``                   0.837       0.640
``u_fft_engine.u_gate_result``                   1.187       0.763
``u_overlap_add.u_read_gate``                    1.086       0.855
``u_stream_in.u_clock_gate``                     0.922       0.888
``u_ridge_detect.u_clock_gate``                  1.673       0.958
``u_fft_engine.u_gate_stage6``                   1.148       1.027
``u_frame_buffer.u_read_gate``                   1.298       1.048
``u_fft_engine.u_gate_stage2``                   0.917       1.051
``u_fft_engine.u_gate_stage5``                   1.483       1.079
``u_raw_delay.u_address_gate``                   1.432       1.232
===============================================  ==========  ==========

The gates that take delay behind them lose that much enable slack; the script allows it only where 0.3 ns
remain. The worst, FFT stage 1's, keeps 0.640 ns.

Setup and hold slack in ns at every corner of both modes, release 2.1 from its release runs and release 2.2 from
its record runs. Hold is the same under both configurations:

=====  =======  =============  =============  =============  =============  ========  ========
mode   corner   setup 2.1/160  setup 2.2/160  setup 2.1/140  setup 2.2/140  hold 2.1  hold 2.2
=====  =======  =============  =============  =============  =============  ========  ========
func   slow     +0.2637        +0.2994        +1.1565        +1.1922        +0.3937   +0.2563
func   typical  +1.4764        +1.2608        +2.3692        +2.1536        +0.2180   +0.1233
func   fast     +1.9554        +1.7936        +2.8482        +2.6864        +0.1040   +0.0393
shift  slow     +3.7421        +3.7331        +3.7421        +3.7331        +0.3937   +0.2563
shift  typical  +4.2490        +4.2363        +4.2490        +4.2363        +0.2180   +0.1233
shift  fast     +4.5220        +4.5188        +4.5220        +4.5188        +0.1040   +0.0393
=====  =======  =============  =============  =============  =============  ========  ========

Worst paths
-----------

runs/release-2.2-160-paths.txt and runs/release-2.2-140-paths.txt are cut from the two release runs' timing
reports by ``scripts/path_excerpts.py``. At 160 MHz the worst setup path is now the input stream's valid into
``u_stream_in`` (+0.299 ns), whose budget counts from the mean clock arrival, followed by stage 3's result into
stage 4 (+0.324 ns) and the first multiplier's tree; the second multiplier's tree, release 2.1's worst, no
longer leads. The worst hold path runs from the stream input's data ports into ``u_stream_in`` (+0.039 ns), as in
release 2.1 (+0.104 ns): the registers there now arrive later against the mean than the port budget assumes.

The 160 MHz release run's verdict lines, as printed::

    FAIL  mutants      1 of 2 items passed, 673 s
    FAIL  goals        7 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sunbird_ric-160 (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, levels, faults

and the 140 MHz run's::

    FAIL  mutants      1 of 2 items passed
    SIGNOFF FAIL sunbird_ric (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

What was not run: the idle runs judge power alone, and no routed-layout balancing of the clock groups was tried.

