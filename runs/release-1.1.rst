release-1.1: make signoff and the release run at commit af2ce16
===============================================================

Release 1.1 is commit af2ce16. From a clean clone of it, beside the project's shared folder so that the lock
check compared the limits, ``make signoff`` rebuilt the block to GDS and every hand-off view, ran the project's
checks and the whole sign-off, and held the timing models to that run's port slacks. ``signoff run
signoff/sunbird_ric.toml --release`` then ran the release bars on the same build. The layout is the one of run
routed-05, bit for bit (DEF SHA-256 622dba04), so every figure equals that run's and the record check passes
against runs/signoff.csv.

- ``make signoff`` gave SIGNOFF OPEN: 30 checks passed and the one listed in signoff/pending, the mutant bar
  over all modules, stays open. Its own checks all passed, and make ended with 0.
- The release run gave SIGNOFF FAIL, on that same item alone, since a release run takes no open item.

Release 1.1 is therefore not signed off at the release bars. Every other check of both runs passed.

``make signoff`` at af2ce16, its own checks (a selection of their lines)::

    slot report: PASS
    0 failed                                   (floorplan and layer check on the routed layout)
    0 failed                                   (clock check: 5915 of 6057 registers behind a clock gate, 97.7%)
    scan-check PASS: 8 chains of 6057 flops shift, 2.2 s, log build/scan/scan_final.log
    run=xcheck  PASS        1.19               (routed netlist; RTL 1.33)
    check_views: all passed                    (the LEF's outline and 173 pins equal release 1.0's)
    PASS slow corner, SDC without drivers: top and flat port slacks within 10 ps (288 compared, largest -6.9 ps at s_axis_tdata[8]/min)
    check_top_timing: all passed

Its sign-off run, then the release run, verdict lines as printed::

    make signoff:
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 70 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  crossings    6 of 6 items passed, 138 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  macros       11 of 11 items passed, 227 s
    PASS  electrical   19 of 19 items passed, 305 s
    PASS  parasitics   3 of 3 items passed, 307 s
    PASS  slack        39 of 39 items passed, 309 s
    PASS  corners      12 of 12 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  constrained  19 of 19 items passed, 488 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  exceptions   3 of 3 items passed, 488 s
    PASS  sdc          21 of 21 items passed, 488 s
    PASS  power        4 of 4 items passed, 499 s
    PASS  routing      6 of 6 items passed, 514 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  ir           2 of 2 items passed, 620 s
    PASS  rtl          6 of 6 items passed, 673 s
    PASS  drc          3 of 3 items passed, 827 s
    PASS  lvs          11 of 11 items passed, 844 s
    OPEN  mutants      1 of 2 items passed, 870 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN sunbird_ric (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

    signoff run --release:
    FAIL  mutants      1 of 2 items passed, 506 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF FAIL sunbird_ric (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Every other check of the release run passed, as in ``make signoff``. The open item, its two survivors and why
neither changes an output are in signoff/pending and in the verification note (*Verification*, Coverage and
mutants).

Not run for this release: DRC with the kit's extra rules (run drc-extra-02 covered release 1.0's layout), and
density, which was not checked.
