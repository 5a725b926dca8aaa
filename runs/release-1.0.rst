release-1.0: the release run at commit 06eb520
==============================================

Release 1.0 is commit 06eb520. From a clean clone of it, ``make signoff`` rebuilt the block to GDS and every
hand-off view, ran the project's checks and the whole sign-off, and held the timing models to that run's port
slacks. ``signoff run signoff/sunbird_ric.toml --release`` then ran the release bars on the same build. Both gave
SIGNOFF PASS with nothing open: signoff/pending does not exist, and no check failed. The layout is the one of
run routed-02, bit for bit (DEF SHA-256 19aee721), so every figure equals that run's and the record check
passes against runs/signoff.csv.

The clone stood beside the project's shared folder, so the lock check compared the limits; in the clones of
routed-02 it could not and printed N/A.

``make signoff`` at 06eb520, its own checks (a selection of their lines)::

    slot report: PASS
    0 failed                                   (floorplan and layer check on the routed layout)
    0 failed                                   (clock check)
    scan-check PASS: 8 chains of 5985 flops shift, 1.5 s, log build/scan/scan_final.log
    run=xcheck  PASS        0.83               (routed netlist; RTL 0.89)
    check_views: all passed
    PASS slow corner, SDC without drivers: top and flat port slacks within 10 ps (288 compared, largest -7.8 ps at s_axis_tdata[7]/min)
    check_top_timing: all passed

Its sign-off run, then the release run, verdict lines as printed::

    make signoff:
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  placement    3 of 3 items passed, 140 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  crossings    6 of 6 items passed, 178 s
    PASS  parasitics   3 of 3 items passed, 203 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        39 of 39 items passed, 209 s
    PASS  corners      12 of 12 items passed, 209 s
    PASS  macros       11 of 11 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 299 s
    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  sdc          21 of 21 items passed, 300 s
    PASS  routing      6 of 6 items passed, 439 s
    PASS  power        4 of 4 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 502 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  lvs          11 of 11 items passed, 613 s
    PASS  rtl          6 of 6 items passed, 650 s
    PASS  mutants      2 of 2 items passed, 740 s
    PASS  drc          3 of 3 items passed, 762 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_sample=4 bench_latency_min_samples=256 bench_latency_max_samples=256 bench_cycles=10718 synth_cells=33942 die_area_um2=2.022e+06 core_area_um2=1.9809e+06 cell_area_um2=7.1839e+05 wire_length_um=2.907e+06 power_mw=63.085 period_ns=7.1428 setup_slack_ns=0.68202 hold_slack_ns=0.091133 timed_endpoints=36148 exceptions=12 excepted_endpoints=12292 max_delays_ns=28.571
    SIGNOFF PASS sunbird_ric: 31 passed; not applicable: frozen, levels, faults

    signoff run --release:
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  placement    3 of 3 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  crossings    6 of 6 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 257 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  corners      12 of 12 items passed, 259 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  bench        16 of 16 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  routing      6 of 6 items passed, 410 s
    PASS  macros       11 of 11 items passed, 411 s
    PASS  power        4 of 4 items passed, 428 s
    PASS  clocks       16 of 16 items passed, 508 s
    PASS  constrained  19 of 19 items passed, 508 s
    PASS  exceptions   3 of 3 items passed, 508 s
    PASS  sdc          21 of 21 items passed, 508 s
    PASS  ir           2 of 2 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 514 s
    PASS  rtl          6 of 6 items passed, 628 s
    PASS  drc          3 of 3 items passed, 699 s
    PASS  lvs          11 of 11 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 788 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cycles_per_sample=4 bench_latency_min_samples=256 bench_latency_max_samples=256 bench_cycles=10718 synth_cells=33942 die_area_um2=2.022e+06 core_area_um2=1.9809e+06 cell_area_um2=7.1839e+05 wire_length_um=2.907e+06 power_mw=63.085 period_ns=7.1428 setup_slack_ns=0.68202 hold_slack_ns=0.091133 timed_endpoints=36148 exceptions=12 excepted_endpoints=12292 max_delays_ns=28.571
    SIGNOFF PASS sunbird_ric: 31 passed; not applicable: frozen, levels, faults

The release run leaves out the kit's extra DRC rules, as it does for any block of over 10,000 cells; they ran
on the same layout in run drc-extra-02 and found nothing. Density was not checked, and the SRAM macros are
black boxes to DRC and LVS. What stays open is listed in the README and in the integration notes (*Sunbird-RIC
integration notes*, Known limitations and open items).
