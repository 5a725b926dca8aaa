release-1.3: make signoff and the release run at commit 86151bd
===============================================================

Release 1.3 is commit 86151bd. From a clean clone of it, placed so that the lock
check compared the limits, ``make signoff`` rebuilt release 1.2's block to GDS and its views, ran the project's
checks and release 1.2's whole sign-off, then made the patched synthesis and the ECO on the rebuilt database,
ran the project's checks, views and equivalence proof on the patched layout, the whole sign-off of the ECO's
configuration, and held both layouts' timing models to their runs' port slacks. It took 2,852 s (47:32) and make
ended with 0. ``signoff run signoff/sunbird_ric_eco.toml --release`` then ran the release bars on the same build.

- Release 1.2's layout is routed-06's bit for bit (DEF SHA-256 ``86594889``), and its configuration gave SIGNOFF
  OPEN, as at release 1.2: 30 passed, the mutant bar open, record 19 of 19.
- The layout of release 1.3 is eco-03's bit for bit (DEF SHA-256 ``72fb72cb``). The ECO's configuration gave
  SIGNOFF OPEN: 31 passed, frozen among them, and the mutant bar open under the pending row. Record passed 19 of
  19 against the figures that eco-record-01 wrote.
- The release run gave SIGNOFF FAIL on the mutant bar alone, with the other 31 checks passed, since a release
  run takes no open item.

Release 1.3 is therefore not signed off at the release bars, for the mutant bar alone, whose draw equals release
1.2's (*Verification*, Release 1.3).

Figures of the ECO's configuration against release 1.2's, from the two runs of ``make signoff``:

========================  ===============  ===============  ====================================================
figure                    release 1.2      release 1.3      cause of the change
========================  ===============  ===============  ====================================================
setup, slow, func         +0.5719 ns       +0.5717 ns       the same path, through the engine's gate enable
hold, fast                +0.0738 ns       +0.0714 ns       the status transfer branch carries the mark flop
hold, slow, func          +0.317 ns        +0.284 ns        the same
shift setup, slow         +3.784 ns        +3.643 ns        the mark's 5 ns crossing bound to the flag
workload power            58.535 mW        58.456 mW        the patched bench's workload run ends 120 ns later
                                                            (a last STATUS read), with the same energy within
                                                            0.9 nJ (4,538.7 against 4,537.8 nJ)
idle power                5.45 mW          5.449 mW         eco-idle-01
IR drop                   0.2365%          0.2371%          the patch's cells
port skew, pclk           0.136 ns         0.159 ns         the flag is a port register, clocked 100 um from
                                                            its gate's buffer
clock skew                0.276 ns         0.328 ns         the request flop's clock, 140 um from its leaf
wire length               3,267,106 um     3,272,038 um     the 26 new nets and the rerouted ones
synthesized cells         37,000           36,968           the patched RTL's own synthesis (files.synth)
timed endpoints           39,389           39,399           the three new flops
========================  ===============  ===============  ====================================================

Setup and hold slack in ns at every corner of both modes, from the same two runs:

======  ========  ================  ================  ===============  ===============
mode    corner    setup, rel. 1.2   setup, rel. 1.3   hold, rel. 1.2   hold, rel. 1.3
======  ========  ================  ================  ===============  ===============
func    slow      +0.5719           +0.5717           +0.3173          +0.2843
func    typical   +1.9759           +1.9750           +0.1692          +0.1556
func    fast      +2.5932           +2.5936           +0.0738          +0.0714
shift   slow      +3.7841           +3.6426           +0.3173          +0.2844
shift   typical   +4.2547           +4.1796           +0.1691          +0.1555
shift   fast      +4.5298           +4.4814           +0.0738          +0.0714
======  ========  ================  ================  ===============  ===============

The project's own checks on the patched layout (``make eco-checks``, ``make eco-check-views``, the equivalence
proof and ``check-top-timing`` in the copy), a selection of their lines::

    slot report: PASS
    PASS 6292 of 6446 registers behind a clock gate, 97.6% (at least 90%)
    INFO 3 flops made from spares by the patch table stay off the chains (u_apb_regs.out_saturated$_DFF_PP0_ ...)
    0 failed                                   (floorplan, layer, scan structure and spare checks)
    PASS special net VDD unchanged: Metal1 2601, Metal2 2470, Metal3 2470, Metal4 4130, Metal5 5706, TopMetal1 26
    PASS special net VSS unchanged: Metal1 2702, Metal2 2570, Metal3 2570, Metal4 4298, Metal5 5943, TopMetal1 27
    run=xcheck  PASS        1.28               (patched netlist; patched RTL 1.12)
    scan-check PASS: 8 chains of 6443 flops shift, 2.1 s, log build/eco/scan/scan_final.log
    check_views: all passed                    (the LEF's outline and pins equal release 1.0's)
    equivalence layout: PASS                   (patched layout netlist against the patched RTL, 18 s)
    PASS slow corner, committed SDC: top and flat port slacks within 10 ps of the clock-port term (308 compared,
         largest -23.7 ps at scan_out[7]/max against -23.5 to -22.9 ps, largest remainder -6.3 ps at s_axis_tdata[0]/min)
    check_top_timing: all passed

The ECO configuration's sign-off run, verdict lines as printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  crossings    8 of 8 items passed, 195 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 225 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  corners      12 of 12 items passed, 240 s
    PASS  frozen       10 of 10 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  clocks       16 of 16 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  constrained  19 of 19 items passed, 385 s
    PASS  sdc          21 of 21 items passed, 386 s
    PASS  macros       11 of 11 items passed, 461 s
    PASS  routing      6 of 6 items passed, 482 s
    PASS  power        4 of 4 items passed, 517 s
    PASS  rtl          6 of 6 items passed, 518 s
    PASS  coverage     3 of 3 items passed, 525 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  lvs          11 of 11 items passed, 783 s
    OPEN  mutants      1 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN sunbird_ric-eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The release run on the same build (810 s)::

    FAIL  mutants      1 of 2 items passed, 702 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL sunbird_ric-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The worst setup and hold paths of each mode are in runs/release-1.3-paths.txt, and the worst paths through
every net of the patch in runs/release-1.3-patch-paths.txt, both cut from the release run's reports and
parasitics. DRC with the kit's extra rules ran on the same layout as run eco-drc-x-01 (``make eco-drc-extra`` on the layout of 676a84c, DEF SHA-256 ``72fb72cb``): 862 rules, no marker, 5,557 s; density was not checked. CI passed on a clean clone of 86151bd with an empty HOME in 1,061 s, with the mutant
bar open as listed.

runs/signoff.csv. The rows of release 1.2's configuration are unchanged, since its layout is. The rows of the ECO's
configuration were written by the whole run eco-record-01 (tree 0d28aae) with ``--record``, and the table above
gives the reason of each figure that differs from release 1.2's.
