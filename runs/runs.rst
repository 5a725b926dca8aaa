Runs
====

One row a run that decided something; each has a record beside this table. Timing is at the slow corner with
5% derate and 200 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is not judged.

===============  =======  =================  ==========  ======  ======  =========  ===  =============
run              commit   stage reached      WNS ns      TNS ns  hold    overflow   DRC  cell area um2
===============  =======  =================  ==========  ======  ======  =========  ===  =============
synth-01         8223512  synthesis          -1.20 (a)   -83.2   n/a     n/a        n/a  579,699
placed-01        a7f4dc5  placement          -1.06       -44.6   n/a     none (b)   n/a  not kept
placed-03        9554c0d  placement          +0.30       0       n/a     none (b)   n/a  731,947
width-01         f621718  placement, x3      +0.13       0       n/a     none (b)   n/a  697,054 (14)
placed-04        8891f1f  placement          +0.195      0       n/a     none (b)   n/a  696,176
routed-01        600a75a  sign-off           +0.751 (c)  0       +0.090  15-25 (d)  0    709,532
drc-extra-01     e09618f  DRC, extra rules   n/a         n/a     n/a     n/a        0    709,532
tracker-01       731ec77  bench, model       n/a         n/a     n/a     n/a        n/a  n/a
routed-02        c27fb87  sign-off           +0.682 (c)  0       +0.091  15 (d)     0    718,394
power-idle-01    c27fb87  power, idle        n/a         n/a     n/a     n/a        n/a  718,394
drc-extra-02     c27fb87  DRC, extra rules   n/a         n/a     n/a     n/a        (e)  718,394
release-1.0      06eb520  release            +0.682 (c)  0       +0.091  15 (d)     0    718,394
gated-01         ca480cb  release (early)    +0.577 (c)  0       +0.102  (f)        0    n/a
routed-03        573998c  sign-off           +0.687 (c)  0       +0.089  (f)        0    733,439
routed-04        ba153f7  sign-off, stopped  n/a         n/a     n/a     (f)        n/a  n/a
routed-05        4912962  sign-off           +0.566 (c)  0       +0.077  (f)        0    733,014
power-idle-02    4912962  power, idle        n/a         n/a     n/a     n/a        n/a  733,014
platform-lib-01  4912962  timing, 0.1.3      +0.743 (c)  0       +0.105  n/a        n/a  733,014
release-1.1      af2ce16  release (fails)    +0.566 (c)  0       +0.077  (f)        0    733,014
memtest-early    53a81ac  release (early)    +0.265 (c)  0       +0.084  (f)        0    787,260
routed-06        7bfe585  sign-off           +0.572 (c)  0       +0.074  (f)        0    789,970
power-idle-03    7bfe585  power, idle        n/a         n/a     n/a     n/a        n/a  789,970
drc-extra-03     7bfe585  DRC, extra rules   n/a         n/a     n/a     n/a        0    789,970
mut-90           7bfe585  unit bench         n/a         n/a     n/a     n/a        n/a  n/a
release-1.2      c417fcc  release (fails)    +0.572 (c)  0       +0.074  (f)        0    789,970
mt-4state-02     3eeb7b2  unit bench         n/a         n/a     n/a     n/a        n/a  n/a
eco-01           (g)      ECO, sign-off      +0.572 (c)  0       -0.064  (f)        0    789,970
eco-02           f3d65f1  ECO, sign-off      +0.572 (c)  0       +0.065  (f)        0    789,970
eco-03           676a84c  ECO, sign-off      +0.572 (c)  0       +0.071  (f)        0    789,970
eco-func-01      0d28aae  lock, design,      n/a         n/a     n/a     n/a        n/a  n/a
                          bench
eco-record-01    0d28aae  ECO, sign-off      +0.572 (c)  0       +0.071  (f)        0    789,970
eco-drc-x-01     676a84c  DRC, extra rules   n/a         n/a     n/a     n/a        0    789,970
eco-idle-01      676a84c  power, idle        n/a         n/a     n/a     n/a        n/a  789,970
release-1.3      86151bd  release (fails)    +0.572 (c)  0       +0.071  (f)        0    789,970
fold-01          d66ef08  bench, unit, fold  n/a         n/a     n/a     n/a        n/a  n/a
trial-160-01     236b172  global route       +0.117 (h)  0       +0.330  12 (d)     n/a  not kept
drc-extra-04     236b172  DRC, extra rules   n/a         n/a     n/a     n/a        0    786,711
power-idle-04    259323a  power, idle        n/a         n/a     n/a     n/a        n/a  786,711
release-1.4      ee5eafd  release (fails)    +0.570 (c)  0       +0.095  (f)        0    786,711
closure-01a      (i)      timing, 160 MHz    +0.180 (c)  0       +0.037  (f)        0    n/a
closure-01b      (j)      timing, power      +0.110 (c)  0       +0.092  (f)        0    n/a
closure-02       597cf0c  timing, power      +0.120 (c)  0       +0.059  (f)        0    n/a
record-01        147cf3a  sign-off, both     +0.120 (c)  0       +0.059  (f)        0    797,002
mut-105          0a29e85  unit bench         n/a         n/a     n/a     n/a        n/a  n/a
record-02        4932f0f  sign-off, both     +0.102 (c)  0       +0.070  (f)        0    797,950
                          (antenna fails)
release-2.0      959b788  release (fails)    +0.102 (c)  0       +0.070  (f)        0    797,955
power-idle-05    959b788  power, idle        n/a         n/a     n/a     n/a        n/a  797,955
power-idle-06    959b788  power, idle        n/a         n/a     n/a     n/a        n/a  797,955
drc-extra-05     959b788  DRC, extra rules   n/a         n/a     n/a     n/a        0    797,955
area-01          bdc2612  synthesis, area    n/a         n/a     n/a     n/a        n/a  703,127 (k)
area-02          c6b403e  routed, area       +0.330 (l)  0       +0.114  28 (d)     0    712,698
record-03        fbe9444  sign-off, both     +0.264 (c)  0       +0.104  (f)        0    712,698
mut-103          fbe9444  unit bench         n/a         n/a     n/a     n/a        n/a  n/a
release-2.1      6ca3f6a  release (fails)    +0.264 (c)  0       +0.104  (f)        0    712,698
power-idle-07    6ca3f6a  power, idle        n/a         n/a     n/a     n/a        n/a  712,698
power-idle-08    6ca3f6a  power, idle        n/a         n/a     n/a     n/a        n/a  712,698
drc-extra-06     fbe9444  DRC, extra rules   n/a         n/a     n/a     n/a        0    712,698
cts-01           6d303a9  clock tree, power  n/a         n/a     n/a     n/a        n/a  712,698
top-timing-01    (m)      views, top timing  n/a         n/a     n/a     n/a        n/a  712,698
cts-02           (n)      routed, sign-off   +0.179 (o)  0       -0.002  (f)        n/a  n/a
cts-03           (n)      routed, sign-off   +0.252 (o)  0       +0.002  (f)        n/a  n/a
cts-04           (n)      routed, sign-off   -0.023 (o)  n/a     +0.002  (f)        n/a  n/a
cts-05           (n)      routed, sign-off   +0.045 (o)  0       +0.036  (f)        n/a  n/a
cts-06           dc046cc  routed, sign-off   +0.299 (o)  0       +0.039  (f)        n/a  n/a
record-04        9785483  sign-off, both     +0.299 (c)  0       +0.039  (f)        0    711,880
release-2.2      f5db1c7  release (fails)    +0.299 (c)  0       +0.039  (f)        0    711,880
power-idle-09    f5db1c7  power, idle        n/a         n/a     n/a     n/a        n/a  711,880
power-idle-10    f5db1c7  power, idle        n/a         n/a     n/a     n/a        n/a  711,880
drc-extra-07     f5db1c7  DRC, extra rules   n/a         n/a     n/a     n/a        0    711,880
round-trip-01    70e877c  model              n/a         n/a     n/a     n/a        n/a  n/a
faults-01        73c2f0c  benches            n/a         n/a     n/a     n/a        n/a  n/a
record-05        997101f  sign-off, both     +0.181 (c)  0       +0.007  (f)        0    708,373
release-2.3      1e14b31  release (fails)    +0.181 (c)  0       +0.007  (f)        0    708,373
power-idle-11    1e14b31  power, idle        n/a         n/a     n/a     n/a        n/a  708,373
power-idle-12    1e14b31  power, idle        n/a         n/a     n/a     n/a        n/a  708,373
drc-extra-08     1e14b31  DRC, extra rules   n/a         n/a     n/a     n/a        0    708,373
===============  =======  =================  ==========  ======  ======  =========  ===  =============

Run faults-01 ran the new tests of four RTL repairs before and after them (runs/faults-01.rst). Record-05 wrote
both configurations' figures on release 2.3's layout, and release-2.3 rebuilt it from a clean clone of its
release commit (runs/release-2.3.rst), with power-idle-11, power-idle-12 and drc-extra-08 on the same layout.
Run round-trip-01 measured the model's all-pass round trip over full-scale inputs with steady tones at three
engine widths (runs/round-trip-01.rst).

The two DRC runs with the kit's extra rules (``make drc-extra``) checked the layouts of routed-01 and routed-02.
Run tracker-01 judged the tracker's bench cases before and after its change; power-idle-01 measured the routed-02
layout idle. Run release-1.0 rebuilt routed-02's layout from a clean clone of the release commit and passed the
release bars. Runs gated-01 to routed-05 are the closure of release 1.1, with clock gating throughout and the
pins held at release 1.0's (runs/routed-05.rst); from routed-03 on, timing is on the kit's Liberty, revision
0.1.4, and platform-lib-01 times routed-05's layout on the platform's copy, revision 0.1.3. Run release-1.1 rebuilt
routed-05's layout from a clean clone of its release commit; it failed the release bars on the open mutant bar
alone. Runs memtest-early to routed-06 are the closure of release 1.2, with the memory test and the spare
cells (runs/routed-06.rst, which also holds power-idle-03's tables); mut-90 planted one control mutant in the
memory test unit bench (*Verification*, Coverage and mutants). Run release-1.2 rebuilt routed-06's layout from a
clean clone of its release commit; it failed the release bars on the open mutant bar alone. Run mt-4state-02
repeated the memory test unit bench in the four-state simulator on release 1.2's RTL (runs/mt-4state-02.rst). Runs eco-01 to eco-03 are the release 1.3 ECO on routed-06's database (runs/eco-03.rst); eco-func-01
is the ECO configuration's lock, design and bench on the patched copy, eco-record-01 its whole run with
``--record``, and eco-drc-x-01 and eco-idle-01 the measurements beside it on the same layout, all recorded in
runs/release-1.3.rst. Run release-1.3
rebuilt both layouts from a clean clone of its release commit (runs/release-1.3.rst). Run fold-01 compared the
fold of release 1.3's patches with its patched copy and ran the benches on it; trial-160-01 took the release 1.4
flow to global route at 6.25 ns; drc-extra-04 and power-idle-04 measured the release 1.4 layout in the working
build, and release-1.4 rebuilt it from a clean clone (runs/release-1.4.rst). trial-160-01's layout read the 140 MHz
netlist (its record's correction). Runs closure-01a to closure-02 are the closure of release 2.0 at 6.25 ns, timed
with the 160 MHz configuration (runs/closure-01.rst, runs/closure-02.rst). record-01 and record-02 are the
record runs of both configurations, before and after the spares were held in place (record-02 before the
antenna stage, whose layout differs by one diode); mut-105 planted control mutant 105 in a copy of the RTL for the control unit
bench (runs/closure-03.rst). Setup of these rows is at 160 MHz. Run release-2.0 rebuilt the layout from a clean
clone and signed it off under both configurations; power-idle-05, power-idle-06 and drc-extra-05
measured it on the same build (runs/release-2.0.rst). Runs area-01 and area-02 measured the area of release 2.0's
netlist and of release 2.1's four changes, one at a time and together, the latter taken to a routed layout
(runs/area-01.rst, runs/area-02.rst); record-03 is the record runs of both configurations on that layout, and
mut-103 planted the detector's control mutant 103 in a copy of the RTL for the tracker unit bench (*Verification*,
Mutants of release 2.1). Run release-2.1 rebuilt the layout from a clean clone and signed it off under both
configurations; power-idle-07, power-idle-08 and drc-extra-06 measured the same layout (runs/release-2.1.rst).
Run cts-01 measured the clock trees of the release 2.1 and 2.0 layouts by level and found why the tree builder
left out inverters at release 2.1 (runs/cts-01.rst).
Runs cts-02 to cts-06 took three register clock trees of release 2.2 to routed layouts and judged each by
sign-off's power, slack and clock checks at 160 MHz and by its idle power (runs/cts-02.rst). Run record-04
wrote both configurations' figures on cts-06's layout; release-2.2 rebuilt it from a clean clone and signed it
off, and power-idle-09, power-idle-10 and drc-extra-07 measured the same layout (runs/release-2.2.rst).
Run top-timing-01 found why the models gave ``apb_paddr[4]`` less hold slack than flat timing, and rebuilt the
views of the release layout with the fix (runs/top-timing-01.rst).

(a) ideal clocks and wires by fanout, before any repair.
(b) global-route estimate made by the placed report; no detailed routing yet.
(c) extracted parasitics, propagated clocks, worst of both modes and three corners, from the sign-off run.
(d) gcell edges over the capacity that the layer adjustments leave, none short of real tracks; detailed routing
    ended with no violation.
(e) see runs/drc-extra.rst.
(f) the router's violations were 0; the overflow of the global routes was not recorded for these runs.
(g) 3eeb7b2 with the first patch table and configuration uncommitted; the diff was not recorded.
(h) the flow's own timing at the slow corner with global-route parasitics, at a period of 6.25 ns.
(i) 86e5e0e with the flow's period at 6.25 ns and the 160 MHz configuration, uncommitted (runs/closure-01.rst).
(j) rebuilt at 597cf0c with ``SYNTH_CORE_PERIOD=6.25``.
(k) cells at the start (flops at their scan twins' area, and the spare cells), not placed area; 797,955 um2 placed.
(l) the flow's own timing at the slow corner with extracted parasitics, at a period of 6.25 ns.
(m) 6d303a9 with the timing models' settings of the next commit (runs/top-timing-01.rst).
(n) the commits from 6d303a9 to 6515250, with that run's clock tree script and settings uncommitted (runs/cts-02.rst).
(o) sign-off's checks power, slack and clocks alone, at 160 MHz.
