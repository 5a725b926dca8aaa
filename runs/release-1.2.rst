release-1.2: make signoff and the release run at commit c417fcc
===============================================================

Release 1.2 is commit c417fcc. From a clean clone of it, beside the project's shared folder so that the lock
check compared the limits, ``make signoff`` rebuilt the block to GDS and every hand-off view, ran the project's
checks and the whole sign-off, and held the timing models to that run's port slacks, in 1,916 s.
``signoff run signoff/sunbird_ric.toml --release`` then ran the release bars on the same build. The layout is
the one of run routed-06, bit for bit (DEF SHA-256 86594889), so every figure equals that run's and the record
check passes against runs/signoff.csv (19 of 19).

- ``make signoff`` gave SIGNOFF OPEN: 30 checks passed and the one listed in signoff/pending, the mutant bar
  over all modules, stays open. Its own checks all passed, and make ended with 0.
- The release run gave SIGNOFF FAIL, on that same item alone, since a release run takes no open item.

Release 1.2 is therefore not signed off at the release bars. Every other check of both runs passed. The five
survivors are those of release 1.1 (*Verification*, Coverage and mutants).

``make signoff`` at c417fcc, its own checks (a selection of their lines)::

    slot report: PASS
    0 failed                                   (floorplan and layer check on the routed layout)
    PASS 6289 of 6443 registers behind a clock gate, 97.6% (at least 90%)
    scan-check PASS: 8 chains of 6443 flops shift, 1.6 s, log build/scan/scan_final.log
    run=xcheck  PASS        1.25               (routed netlist; RTL 1.51)
    check_views: all passed                    (the LEF's outline and pins equal release 1.0's)
    PASS slow corner, SDC without drivers: top and flat port slacks within 10 ps (308 compared, largest -6.9 ps at s_axis_tdata[0]/min)
    check_top_timing: all passed

Its sign-off run, verdict lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  bench        16 of 16 items passed, 253 s
    PASS  crossings    8 of 8 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 418 s
    PASS  electrical   19 of 19 items passed, 421 s
    PASS  corners      12 of 12 items passed, 428 s
    PASS  slack        39 of 39 items passed, 430 s
    PASS  exceptions   3 of 3 items passed, 676 s
    PASS  clocks       16 of 16 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  sdc          21 of 21 items passed, 678 s
    PASS  routing      6 of 6 items passed, 745 s
    PASS  macros       11 of 11 items passed, 923 s
    PASS  rtl          6 of 6 items passed, 980 s
    PASS  power        4 of 4 items passed, 1009 s
    PASS  coverage     3 of 3 items passed, 1011 s
    PASS  gatesim      24 of 24 items passed, 1027 s
    PASS  ir           2 of 2 items passed, 1128 s
    PASS  lvs          11 of 11 items passed, 1128 s
    OPEN  mutants      1 of 2 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN sunbird_ric (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

The release run on the same build::

    FAIL  mutants      1 of 2 items passed, 1592 s
    SIGNOFF FAIL sunbird_ric (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

DRC with the kit's extra rules ran on the same layout as run drc-extra-03 (commit 7bfe585, the same DEF) and
passed; density was not checked. CI passed on a clean clone of c417fcc with an empty HOME in 1,172 s, with the
mutant bar open as listed.
