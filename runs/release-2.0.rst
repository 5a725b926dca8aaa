release-2.0: one layout signed off at 160 MHz and at 140 MHz, and the release runs
==================================================================================

Release 2.0 is commit 959b788. Its layout (DEF SHA-256 ``2d61ff2a``) comes from the whole flow at a ``clk_core``
period of 6.25 ns, with synthesis at 7.1428 ns, the test pin trees split by span, the spares held at their sites
and the antenna stage, in release 1.4's floorplan, outline and pins. The RTL, bench and cases are release 1.4's.
The flow is deterministic: the working build and a clean clone gave the same DEF bit for bit.

How the runs went, on a clean clone (/work/r20) beside the folder that holds the lock, so that the lock check
compared the limits and the locked bench:

- ``make signoff`` at 959b788 built every stage from the committed files, passed every project check (layout,
  slot, clock and floorplan checks, the scan check, the four-state netlist check, the four-state top bench check,
  the Verilator bench at both periods, the views of both grades and their checks), then ran the whole sign-off of
  each grade and the top-level timing check of that grade against its run:

  - signoff/sunbird_ric_160.toml: SIGNOFF OPEN, 30 passed, only the mutant bar open under the pending row, record 21 of 21
  - ``check-top-timing GRADE=160``: all passed at 6.25 ns: the models within 10 ps of flat timing, the clock-port term within 5 ps,
    flat timing equal to the run's port slacks within 5 ps
  - signoff/sunbird_ric.toml: SIGNOFF OPEN, 30 passed, only the mutant bar open under the pending row, record 21 of 21
  - ``check-top-timing GRADE=140``: all passed at 7.1428 ns, the same three holds

  It took 2,294 s in all.
- ``signoff run signoff/sunbird_ric_160.toml --release``: SIGNOFF FAIL on the mutant bar alone, 30 passed, goals 7 of 7 (period 6.25 ns, power
  68.5 mW and the locked goals), record 21 of 21 (706 s). Verdict lines below.
- ``signoff run signoff/sunbird_ric.toml --release``: SIGNOFF FAIL on the mutant bar alone, 30 passed, goals 6 of 6, record 21 of 21 (647 s).
- ``make power-idle`` (both grades): runs power-idle-05 (160 MHz) and power-idle-06 (140 MHz), each with bench, placement, power and
  goals: 5.585 mW at 160 MHz (activity from 57,828.1 to 62,446.9 ns of ``idle_gap``) and 4.904 mW at 140 MHz
  (66,081.4 to 71,359.3 ns), both goals of 10 mW met (341 s for both).
- ``make drc-extra``: run drc-extra-05, ``signoff run signoff/sunbird_ric_extra.toml --only drc`` on the same build:
  PASS, 3 of 3 items, the kit's extra rules included (1,218 s).

- CI (``.ci/run``, which runs ``make ci``) on a clean clone of 959b788 with an empty HOME, alone on the machine:
  passed in 696 s.

Release 2.0 is therefore not signed off at the release bars, for the mutant bar alone, at either grade. The draw
is the same at both grades and the same as release 1.4's, so the five survivors' arguments in the verification
notes stand unchanged; the control draw's one difference between the grades (mutant 105) is in the verification
notes and runs/closure-03.rst.

Figures against release 1.4
---------------------------

Release 1.4 from its release run; release 2.0 from the release runs of each grade. Power by class comes from
``scripts/power_table.py`` on each run's instance table, release 1.4's from a rebuild of ee5eafd whose power
equals its release run (58.054 mW).

========================  ===============  ===============  ===============  ======================================
figure                    release 1.4      2.0, 140 MHz     2.0, 160 MHz     cause of the change
========================  ===============  ===============  ===============  ======================================
setup, slow, func         +0.5699 ns       +0.9949 ns       +0.1021 ns       layout built and repaired at 6.25 ns;
                                                                             the worst path is the engine's
                                                                             second multiplier (28 cells)
hold, fast                +0.0947 ns       +0.0701 ns       +0.0701 ns       APB write data into the register
                                                                             file, against the port's minimum
                                                                             delay of 0
shift setup, slow         +2.836 ns        +3.222 ns        +3.222 ns        the memory test selection's crossing
                                                                             bound on a shorter route
workload power            58.054 mW        57.697 mW        65.860 mW        synthesis at 7.1428 ns; at 160 MHz
                                                                             about the same energy a sample,
                                                                             1.65 nJ (see Correction)
idle power                5.374 mW         4.904 mW         5.585 mW         power-idle-06 and -05   
clock tree power          8.87 mW          8.49 mW          9.68 mW          a shallower tree (1.25 against
                                                                             1.51 ns at the slow corner)
logic power               15.28 mW         15.55 mW         17.75 mW         repair for 6.25 ns
IR drop                   0.168%           0.232%           0.264%           the new placement and the faster
                                                                             clock
clock skew                0.149 ns         0.181 ns         0.181 ns         the new tree
port skew                 0.066 ns         0.107 ns         0.107 ns         the same
clock slew                91.7 ps          68.8 ps          68.8 ps          the same
wire length               3,246,880 um     3,168,695 um     3,168,695 um     the new placement
placed cells              45,982           47,232           47,232           repair at 6.25 ns, the diodes
synthesized cells         36,968           36,968           36,968           the same RTL and synthesis period
timed endpoints           39,405           39,405           39,405           the same RTL
========================  ===============  ===============  ===============  ======================================

By unit, the registers and clock gates of every unit draw at 140 MHz what they drew in release 1.4 within
0.2 mW (the FFT engine 21.68 against 21.87 mW), and at 160 MHz 14% more, the ratio of the clocks. Combinational
cells and tree buffers carry no unit in the flat netlist.

Setup and hold slack in ns at every corner of both modes, release 1.4 from its record run and release 2.0 from
its release runs:

======  ========  ==========  ==========  ==========  ==========  ==========  ==========
mode    corner    setup 1.4   setup 140   setup 160   hold 1.4    hold 140    hold 160
======  ========  ==========  ==========  ==========  ==========  ==========  ==========
func    slow      +0.5699     +0.9949     +0.1021     +0.3787     +0.2894     +0.2894
func    typical   +1.8528     +2.2844     +1.3916     +0.2038     +0.1550     +0.1550
func    fast      +2.5196     +2.7944     +1.9016     +0.0947     +0.0701     +0.0701
shift   slow      +2.8363     +3.2217     +3.2217     +0.3788     +0.2894     +0.2894
shift   typical   +3.7408     +3.9522     +3.9522     +0.2038     +0.1550     +0.1550
shift   fast      +4.2286     +4.3420     +4.3420     +0.0947     +0.0701     +0.0701
======  ========  ==========  ==========  ==========  ==========  ==========  ==========

Shift mode runs at 25 MHz on both clocks at both grades, so its figures are the same under both configurations.

Worst paths
-----------

runs/release-2.0-160-paths.txt and runs/release-2.0-140-paths.txt are cut from the two release runs' timing
reports by ``scripts/path_excerpts.py``. At both grades the worst setup path runs from stage 4's result register
``u_fft_engine.u_stage4.result_re_q[14]`` through the Booth select logic of the second multiplier, two fan-out
buffers and a repair inverter on the select, and the carry-save tree into ``tree_sum_im_q[20]``: 28 cells. The
worst hold paths are the APB write data into the register file.

The 160 MHz release run's verdict lines, as printed (the 140 MHz run's differ only in its goals, 6 of 6, and
its times)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  macros       11 of 11 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   19 of 19 items passed, 247 s
    PASS  corners      12 of 12 items passed, 248 s
    PASS  slack        39 of 39 items passed, 248 s
    PASS  crossings    8 of 8 items passed, 382 s
    PASS  routing      6 of 6 items passed, 383 s
    PASS  rtl          6 of 6 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  exceptions   3 of 3 items passed, 460 s
    PASS  constrained  19 of 19 items passed, 461 s
    PASS  clocks       16 of 16 items passed, 461 s
    PASS  sdc          21 of 21 items passed, 461 s
    PASS  power        4 of 4 items passed, 491 s
    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  ir           2 of 2 items passed, 547 s
    PASS  lvs          11 of 11 items passed, 613 s
    PASS  drc          3 of 3 items passed, 682 s
    FAIL  mutants      1 of 2 items passed, 701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sunbird_ric-160 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Not run or not checked: density rules (no metal fill), DRC and LVS inside the kit's SRAM macros (black boxes),
glitch power, and the duplicated-register and stage changes of the review, which closure did not need.

Correction
----------

The power row first gave "the same energy a sample, 4,479 nJ". The figure 4,479 nJ is the workload run's
energy, not a sample's. A sample takes 65.860 mW / 40 MSPS = 1.647 nJ at 160 MHz and 57.697 mW / 35 MSPS =
1.648 nJ at 140 MHz, so the energy a sample is the same at both grades within 0.1%. The row now says so. The
figures of the runs are unchanged.
