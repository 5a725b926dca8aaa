release-1.4: the folded design laid out anew, its sign-off and the release run
==============================================================================

Release 1.4 is commit ee5eafd. Its layout (DEF SHA-256 ``14a2f91c``) comes from the whole flow on the folded
design at 140 MHz in release 1.2's floorplan, with the core period a variable of the constraints, a buffer beside
the ``pclk`` port and hold repair at a 0.13 ns margin. The flow is deterministic: the working build, the trial
folder build/flow_h13 and a clean clone gave the same DEF bit for bit.

How the runs went, on a clean clone where the lock check
compared the limits:

- ``make signoff`` at 259323a built every stage from the committed files and passed every project check
  before the sign-off run (layout checks, scan check, four-state netlist check, views and view checks), and its
  sign-off run gave SIGNOFF FAIL on two checks: crossings, because the main configuration lacked the saturation
  mark among the handshake's qualified transfer registers, an entry that only release 1.3's ECO configuration
  held, and record, because the figures had moved. It took 1,524 s in all. The configuration was mended in 8ed065d.
- ``signoff run signoff/sunbird_ric.toml --record`` at 8ed065d, on the same build: SIGNOFF OPEN, 29 passed, the
  mutant bar open under the pending row, 19 figures written to runs/signoff.csv (1,048 s). Commit ee5eafd holds
  them.
- ``make check-top-timing SIGNOFF_RUN=build/signoff/sunbird_ric``: all passed. The clock-port term of the
  committed SDC is 1.3 to 3.8 ps (limit 5 ps; 24 ps for ``pclk`` at release 1.3), the models stay within 10 ps of
  flat timing after it, and flat timing equals the sign-off run's port slacks within 5 ps.
- ``signoff run signoff/sunbird_ric.toml --release`` at ee5eafd: SIGNOFF FAIL on the mutant bar alone, 30
  passed, record 21 of 21 against the recorded figures (1,113 s). Its verdict lines are below, and its worst
  paths are cut in runs/release-1.4-paths.txt (``scripts/path_excerpts.py`` on the run's timing folder).

Release 1.4 is therefore not signed off at the release bars, for the mutant bar alone. Its draw is the same five
survivors as releases 1.1 to 1.3 (3, 5, 6, 11 and 15, none in the saturation flag's logic), so their arguments in
the verification notes stand unchanged.

Figures against release 1.3
---------------------------

========================  ===============  ===============  ====================================================
figure                    release 1.3      release 1.4      cause of the change
========================  ===============  ===============  ====================================================
setup, slow, func         +0.5717 ns       +0.5699 ns       a new layout; the worst path is now the frame
                                                            memory's test engine address count (18 cells)
hold, fast                +0.0714 ns       +0.0947 ns       hold repair at a 0.13 ns margin (six scan hops had
                                                            59 to 71 ps at 0.1)
hold, slow, func          +0.284 ns        +0.379 ns        the same
shift setup, slow         +3.643 ns        +2.836 ns        the memory test selection's 5 ns crossing bound
                                                            (``test_inject_bit`` to ``inject_bit_q``) on a
                                                            longer route in the new placement
workload power            58.456 mW        58.054 mW        fewer repair buffers; 4,507.5 against 4,537.8 nJ
idle power                5.449 mW         5.374 mW         power-idle-04, window from the bench's figures
IR drop                   0.2371%          0.1683%          the new placement
port skew                 0.159 ns         0.066 ns         the flag's registers on ordinary leaves
clock skew                0.328 ns         0.149 ns         a tree built for every register, no ECO sinks
clock slew                100.8 ps         91.7 ps          the same
wire length               3,272,038 um     3,246,880 um     the new placement
synthesized cells         36,968           36,968           the same RTL
timed endpoints           39,399           39,405           the flag's flops are scan flops now
excepted endpoints        13,482 (1.2)     13,490           the mark's crossing bound
gated registers           6,292 of 6,446   6,292 of 6,446   the same RTL
scan flops                6,443            6,446            the flag's three flops on the chains
========================  ===============  ===============  ====================================================

Setup and hold slack in ns at every corner of both modes, release 1.3 from its release run and release 1.4 from
the record run:

======  ========  ================  ================  ===============  ===============
mode    corner    setup, rel. 1.3   setup, rel. 1.4   hold, rel. 1.3   hold, rel. 1.4
======  ========  ================  ================  ===============  ===============
func    slow      +0.5717           +0.5699           +0.2843          +0.3787
func    typical   +1.9750           +1.8528           +0.1556          +0.2038
func    fast      +2.5936           +2.5196           +0.0714          +0.0947
shift   slow      +3.6426           +2.8363           +0.2844          +0.3788
shift   typical   +4.1796           +3.7408           +0.1555          +0.2038
shift   fast      +4.4814           +4.2286           +0.0714          +0.0947
======  ========  ================  ================  ===============  ===============

Measurements beside sign-off, on the same layout in the working build (DEF ``14a2f91c``):

- drc-extra-04: ``signoff run signoff/sunbird_ric_extra.toml --only drc``: PASS, 3 of 3 items, the kit's extra
  rules included, 2,289 s.
- power-idle-04: ``signoff run signoff/sunbird_ric_extra.toml --only power``: 5.374 mW, activity counted from
  66,081.4 to 71,359.3 ns of ``idle_gap``, the window that the run printed.

The release run's verdict lines, as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  crossings    8 of 8 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  bench        16 of 16 items passed, 337 s
    PASS  electrical   19 of 19 items passed, 374 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  slack        39 of 39 items passed, 379 s
    PASS  corners      12 of 12 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  macros       11 of 11 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 645 s
    PASS  clocks       16 of 16 items passed, 646 s
    PASS  constrained  19 of 19 items passed, 646 s
    PASS  sdc          21 of 21 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 844 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  routing      6 of 6 items passed, 897 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  rtl          6 of 6 items passed, 905 s
    PASS  gatesim      24 of 24 items passed, 926 s
    PASS  ir           2 of 2 items passed, 1034 s
    FAIL  mutants      1 of 2 items passed, 1104 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sunbird_ric (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Not run or not checked: density rules (no metal fill), DRC and LVS inside the kit's SRAM macros (black boxes),
glitch power, and the 160 MHz grade beyond trial-160-01.
