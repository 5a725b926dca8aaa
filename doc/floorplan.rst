Floorplan
=========

Samples enter Sunbird-RIC on the west edge and leave on the east edge, 256 sample periods later. In between they
pass the frame buffer, the window, the FFT engine, the spectrogram banks, the engine again for the inverse pass,
the synthesis window, the overlap buffer and the subtractor, while the raw sample waits in the raw delay. We lay
the block out along that path. The five memories stand in two rows along the long edges with their pins facing
inwards, and the logic that works on the samples fills the band between the rows in bit-slice columns, stages
west to east.

Outline
-------

The outline is a 2:1 rectangle with its long side east-west. Its core is sized from the synthesized netlist so
that standard cells and macros fill 54% of it. Flops are counted at the area of their scan twins, because the
scan swap comes after the outline is fixed (sg13g2_sdfrbpq_1 is 63.5 um2 against 49.0 um2 for sg13g2_dfrbpq_1).

With cell area :math:`A_c`, macro area :math:`A_m` and utilization :math:`u`, the core must have the area
:math:`(A_c + A_m) / u`. The core keeps a margin of at least 5 um from the die edge for the pins, rounded up to
whole sites (5.28 um east and west) and whole rows (7.56 um north and south), since the core corner snaps to
them. The die height :math:`h` then follows from :math:`(2h - 2m_x)(h - 2m_y) = (A_c + A_m) / u`, and the core
is rounded to whole rows and sites.

The outline was sized so from the netlist of the RTL freeze (33,409 cells with 5,939 flops) and has been held
since then (``DIE_SIZE`` in the flow's settings). A later netlist moves the starting utilization instead: 54.8%
for the netlist of run routed-02, whose tracker change added 533 cells, and 55.2% for the netlist of run
routed-05, whose clock gating added 72 registers, 35 gates and their enables (7,239 um2), and 57.7% for the
netlist of run routed-06, with the memory test and the spare cells. Since release 1.0 the
outline is also the one the SoC has integrated, so it stays. The table gives the sizing at the freeze:

=================================  ==========================
quantity                           value
=================================  ==========================
cells, flops at scan-twin area     636,778 um2
macros (four 2P, one 1P)           434,555 um2
core needed at 54%                 1,983,009 um2
die                                2010.96 x 1005.48 um
core                               2000.16 x 990.36 um
utilization at the start           54.1%
=================================  ==========================

Macro rows
----------

Both memory types have every signal pin on Metal2 along one long edge and their supply pins on Metal4, running
north-south across the whole memory. The south row is mirrored (MX) so that its pins face north, and the north
row stands as drawn (R0) with its pins facing south. Each memory keeps a 20 um halo in front of its pin edge
only, 5 um from its neighbour and 10 um from the core edge.

The south row holds, from the west, ``u_frame_ram``, ``u_spectrum_ram0`` and ``u_delay_ram``. Its 1822.30 um of
macros need a core of 1822.30 + 2 x 5 + 2 x 10 = 1852.30 um, and the core is 2000.16 um wide, so 147.86 um
remain east of ``u_delay_ram`` for the output logic. Had the core come out narrower than the row, the floorplan
script would have stood ``u_delay_ram`` in the band against the east edge, pins north, with the output pins
beside it. The north row holds, from the east, ``u_overlap_ram`` and ``u_spectrum_ram1``, which take 1420.66 um
with their margins and leave 574.50 um of the north edge free in the north-west for the control pins and the
APB logic. The floorplan script stops if that segment comes out under 430 um.

===================  ===========================  =============  ==========
instance             lower-left corner (um)       orientation    pins face
===================  ===========================  =============  ==========
``u_frame_ram``      15.28, 17.56                 MX             north
``u_spectrum_ram0``  723.11, 17.56                MX             north
``u_delay_ram``      1430.94, 17.56               MX             north
``u_spectrum_ram1``  584.78, 850.95               R0             south
``u_overlap_ram``    1292.61, 850.95              R0             south
===================  ===========================  =============  ==========

Each memory gets a hard placement blockage over itself, its halo, its gaps and its margin to the core edge.
Rows are cut 10 um either side of the memories and 20 um above and below them, so no rail lies in a memory's
Metal1 obstruction or beyond the reach of the grid's via stacks.

Band and bit slices
-------------------

The band between the rows is 1005.48 - 2 x (10 + 136.97 + 20) = 671.54 um high and holds 176 whole rows. The
two rows next to each row of memories are kept for the capture registers, which leaves 172 rows for
48 row bands, one for each bit of I and of Q up to 24 bits. That gives 3.58 rows a band (28 bands of four rows
and 20 of three), about 13.5 um. The bands alternate I and Q from the south, bit 0 of I lowest.

The bit-slice script gives a slot to every register of ``u_window``, ``u_fft_engine``, ``u_overlap_add`` and
``u_subtract``. A datapath register belongs to I or Q by the word ``re`` or ``im`` in its
name, or by its bit where it holds a whole 32-bit {Q, I} word, and its last index is its bit. Registers wider than
24 bits, such as the multipliers' tree registers, spread their bits over all bands, since the partial products of
every operand bit meet in them. Registers of one array (a delay line, say) stand in one column. An array's column
is its longest chain of arrays from the unit's inputs, so a delay line and the butterfly that feeds it share a
column and a multiplier's two pipeline registers take two. Only links into D pins count, because the scan chain
is stitched before placement and its links into the SCD pins would order the columns by the chain instead of by
the data flow.

The engine's stage selects are copied for each group of eight bit slices, the first half of the copies for I and
the second for Q. Each copy stands in the column of the registers that it drives, in the middle band of the bits
it serves.

The failure record of each memory test slice (``*.u_test.*``, 14 registers a macro) stands beside its own macro,
whatever unit holds its wrapper, at the middle of the wrapper's DOUT capture registers and in the rows beyond
them. The 39 registers of the memory test sequencer stand in a block of six a row beside the controller, where
the first placement put the controller's registers. Left to the placer, the test registers followed the
broadcast into the middle of the band, where they pushed the FFT engine's multiplier logic up to 475 um east of
its columns (runs/routed-06.rst).

Every other register of the units takes its slot from the first of these rules that applies to its array. The
rules are applied in passes against the slots given so far, so a chain of control registers follows the slot of
the register at its end.

- A register that drives memory input pins (an address or an enable), or feeds only registers of its unit that
  do, stands at those pins in the first row beyond the halo, as a capture register does.
- A register that feeds slotted registers of its unit stands one column west of the middle column of those,
  beside the registers that feed the same logic, in the middle band of the registers that it feeds.
- A register that feeds only other units or ports, such as ``out_index`` or the window's frame summary, stands in
  its unit's last column.
- Any other register, such as the counter that holds a unit's clock gate open, stands in its unit's first column.

Where the loads give no band, the register takes the middle band of the bands that its unit uses. An array whose
registers would all fall in one band is spread over the bands around it, one register a band, so that its column
stays narrow.

By the second rule the twiddle registers (``twiddle1_*_q``, ``twiddle2_*_q``) stand at the west edge of their
multiplier, in the column of the stage result that it multiplies, and each bit in the middle band of the tree
registers that it reaches. The RTL has one copy of each twiddle register, so each has one slot. The ROM operands of
the window multipliers and of the overlap-add's synthesis window multiplier, with that multiplier's own
registers, and the engine's position counter are placed by the same rule.

In each band a column's registers take the band's rows in turn, select copies first. A delay line is folded, its
entries taken alternately from its two ends, so that the entry that the butterfly writes and the one that it reads
stand at the west edge of the column beside the selects, and the butterfly is placed between them and the column
before. A column starts where the last column that used one of its bands ends, so every band keeps its stages in
order while columns with no band in common may overlap. The gap behind each column grows with the logic that the
column drives, and the gaps are scaled until the columns span the core. The placer fills in the logic.

Registers whose D is a memory output bit are not slotted in the columns. Each of them stands at its DOUT pin,
in the first row beyond the pin halo, because the read data arrives with about 1 ns to spare and no wire may
come before the capture. The next register stage gathers the bits into their bands.

The script fixes the slotted registers and writes the slot of every one to ``bitslice_slots.tsv`` in the flow's
reports, with the rule that placed it: ``capture``, ``column`` (datapath registers and select copies),
``memory``, ``feeds``, ``output`` or ``unit``.

Two other arrangements were tried and measured at placement, each against the arrangement of its time on the
same synthesis (run placed-01, before the column order was taken from the D pins alone, which
gives the kept column its figures of that time, not of today's script):

============================================================  ===================  ===================
arrangement                                                    tried (WNS, TNS)     kept (WNS, TNS)
============================================================  ===================  ===================
all I bits in the southern half, all Q bits in the northern    -1.70, -97.2 ns      -0.95, -53.8 ns
tree register bit j in the band of product bit j - 15          -2.11, -81.2 ns      -1.06, -44.6 ns
============================================================  ===================  ===================

Separate halves shorten an adder's carry, but the complex multipliers mix I and Q in every product and pay more
than the butterflies gain. Tree registers in the bands of their product weight crowd the lower half of the band,
while their partial products come from operand bits over its whole height.

Pins
----

=======================================================  ======  ===================================
ports                                                    side    span (um)
=======================================================  ======  ===================================
input stream (34)                                        west    band height, y 174.53 to 846.07
output stream (34)                                       east    band height, y 174.53 to 846.07
APB (81), clocks and resets (4), scan and test (18)      north   north-west segment, x 5.28 to 610.02
supplies VDD, VSS                                        top     TopMetal1 straps
=======================================================  ======  ===================================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the north edge. In release 1.0 they were
placed within their spans after the first global placement, next to the cells that use them. The SoC has taken
that release's LEF, so every pin now stays where that LEF has it, and a later netlist drops into the SoC in its
place.

- The pin table ``flow/pins.csv`` gives each signal pin its direction, layer and rectangle. It is written by
  ``scripts/pin_table.py`` (``make pin-table``) from ``views/release-1.0/sunbird_ric.lef``, a copy of the LEF
  built at commit 06eb520, and is never edited by hand.
- The floorplan script places every pin from the table with its layer, centre and size and fixes it, so no
  later stage moves it. It stops on a port that the table lacks, on a row without a port and on a direction
  that differs from the netlist.
- The supply pins are the TopMetal1 straps of the power grid, and ``DIE_SIZE`` holds the outline, so both come
  out as in release 1.0 while the grid and outline settings stay as they are.
- ``make check-views`` compares the new LEF with the copy of release 1.0 and fails on any difference, naming
  the pin: CLASS, FOREIGN, ORIGIN, SIZE, SITE and SYMMETRY of the macro, and for every pin, supplies included,
  its direction, use, and the layer and rectangles of each port.

Every port that switches meets one buffer, which placement inserts before repair (sg13g2_buf_4, which repair may
resize). The clocks get theirs from the clock tree, and ``scan_en`` and ``test_mode`` from their own trees.

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1 only, and TopMetal2 is left to the chip.

===================  =========  ===========  =================================================
layer                width      pitch        role
===================  =========  ===========  =================================================
Metal1               0.44 um    3.78 um      rails on every row boundary
Metal5 (band)        2.2 um     60.48 um     straps across the band, VDD and VSS 30.24 um apart
Metal5 (memories)    2.2 um     15.12 um     straps over each memory, crossing its Metal4 pins
TopMetal1            2.2 um     75.6 um      block supply pins, VDD and VSS 37.8 um apart
===================  =========  ===========  =================================================

Metal1 and Metal5 both run east-west, so the rails reach TopMetal1 through via stacks at each crossing. The
Metal5 band straps lie midway between two rails, because a strap over a rail of the other net would cut that
rail off from its via stacks along the whole row. Both VDD! and VDDARRAY! of the memories join VDD. The grid is
checked for open shapes after it is built and again once the cells are legal.

Clock tree
----------

``clk_core`` clocks 5,350 registers behind 49 clock gates (``sg13g2_slgcp_1``) and 149 ungated registers, and the
clock pins of the five memories. The memories hang on branches of their own from a buffer beside the port. The
registers hang on a tree in three parts: a top level that the clock tree script places and connects, the tree
builder's trees below five taps, and the script's own clusters for the ungated registers. ``pclk`` keeps its
own small tree in the north-west, built by the tree builder from its port with a buffer beside the pin.

Top level
~~~~~~~~~

The port is on the north edge at x 578 um, and the band between the memory rows runs from y 154.5 to 851.0 um,
so its centre is at (1005.4, 502.7) um. A trunk straight south and then east would reach an east tap about
0.4 ns after the tap at the turn, while paths join both ends. The top level is therefore balanced:

================  ===========================  ==============================================
stage             place (um)                   drives
================  ===========================  ==============================================
root              beside the port              trunk of 902 um to the band centre
centre            1005.4, 502.7                two arms of 500 um, east and west
arm               505.4 and 1505.4, 502.7      branches of 250 um east and west, and north
tap input         at each tap                  the tap inverter, through any delay in front
tap               255, 755, 1255, 1755 at      the tree builder's tree of the column group,
                  y 502.7, and 505.4, 752.7    or of the tracker and control area
================  ===========================  ==============================================

The four column groups are the four quarters of the core width, so the arms are a quarter of the core and the
branches an eighth. The control tap stands one branch north of the west arm, over the tracker, the crossing
registers and the memory test control. Every path from the port to a tap passes three ``sg13g2_inv_16``, a
``sg13g2_buf_4`` at the tap's input and the tap's own ``sg13g2_inv_16``, and 1,652 um of wire. These nets are
routed on Metal4 and Metal5 (``CTS_TOP_LAYERS``), at 0.63 and 0.68 ohm a micron against 1.5 to 2.5 on the lower
layers. In the release layout the taps' inputs arrive at 0.57 to 0.63 ns at the slow corner, and the taps'
outputs at 0.68 to 1.34 ns with the delay put in front of them.

Gates and taps
~~~~~~~~~~~~~~

Each gate hangs on the tap nearest the centre of its registers, and each ungated register on its own nearest
tap (run cts-06):

=====================  =====  =====================  ==================  ====================================
tap                    gates  registers behind them  ungated registers   largest gates
=====================  =====  =====================  ==================  ====================================
west column group      9      2,225                  42                  FFT stage 1 (1,026), tracker (886)
second column group    15     1,504                  43                  FFT stage 2 (556), multiplier 1 (226)
third column group     5      528                    15                  multiplier 2 (238), FFT stage 4 (208)
east column group      14     711                    40                  FFT stage 5 (132), overlap-add (130)
control area           6      233                    9                   status transfer (85)
=====================  =====  =====================  ==================  ====================================

Three gates span two column groups: the ridge detector's (x 565 to 1,232 um), the spectrogram's write gate
(834 to 1,322 um) and the capture gates, each of which runs along its memory's pin edge for about 700 um. Each
hangs on one tap, and the builder's tree below it crosses into the next group once. None was split, since no
report of this release calls for it: the split would save wire below one gate and change the RTL.

Below the taps
~~~~~~~~~~~~~~

The tree builder builds each tap's tree as a clock of its own, so that it balances through the gates
(``CTS_CELLS``): inverters ``sg13g2_inv_2``, ``inv_4`` and ``inv_8``, and ``sg13g2_buf_1`` and ``buf_2`` where a
branch needs a stage of the other polarity. An inverter stage costs less than a buffer's two (6 fJ against 19 fJ
a transition for the size 4 cells in the typical library), though its input is three times larger. The
library's fanout limit of 8, which sign-off holds on clocks too, sets the leaf cluster at 8 registers, 23.5 fF of
clock pins. At the slow corner an ``inv_2`` reaches a 0.157 ns transition at 45 fF and an ``inv_4`` 0.115 ns at
60 fF, so a slew aim of 0.15 ns at the registers (``CTS_MAX_SLEW``, about 0.1 ns at the typical corner, under
sign-off's 150 ps) lets an ``inv_2`` drive a full leaf and some 20 fF of wire, about 140 um. The cluster diameter
is 150 um.

The builder balances a small gate against the large ones by a chain of buffers in front of the gate, which
switches while the gate is closed too. The script takes each such chain out and puts its delay back behind the
gate, as delay cells (``CTS_PAD_CELLS_BEHIND``), where the gate's enable keeps 0.3 ns of setup slack beyond the
delay; otherwise the delay goes back in front of the gate. Each gate keeps the mean register arrival that the
builder gave it. In the release layout 33 gates lost 42 buffers, and 41 of the 42 delay cells stand behind
their gate.

The 149 ungated registers stand in 21 clusters of up to eight behind an ``sg13g2_buf_4``, and a buffer on each
tap drives its clusters. Delay cells in front of each cluster bring it to the gated registers' mean.

Skew between taps
~~~~~~~~~~~~~~~~~

The taps' own trees end at different latencies, because each is set by its slowest gate. The taps are brought to
the latest one by buffers in front of the tap
inverter, each chosen as the longest that keeps the tap within 0.03 ns of the latest (``CTS_TAP_PAD_CELLS``), and
then by a slower cell at the tap's input (``CTS_TAP_INPUT_CELLS``). The budget at the slow corner is 0.03 ns
between taps and the builder's own 0.1 ns within a tap. At the clock tree stage the taps' mean arrivals lie
between 1.842 and 1.882 ns. The 13 delay buffers in front of the taps stand above the gates and switch in idle,
at 0.18 mW in the idle run. The routed layout moves the groups apart by up to
0.1 ns more than the estimates of the clock tree stage, which no step corrects yet, so sign-off's skew is
0.215 ns (run cts-06) against the 0.144 ns target.

Memory lead window
~~~~~~~~~~~~~~~~~~

A memory's clock leads the registers that launch into its inputs and that capture its read data. A larger lead
helps the read capture and the memory's input hold alike, so both give lower ends, and input setup and the read
capture's hold give upper ends. The window of each port is measured against its own launch and capture
registers, at the slow and fast corners. Each low end is the lead at which the port's worst driven input just
meets hold (its launch lead less its hold slack) plus the flow's 0.15 ns memory hold margin. The read capture
needs much less, 0.04 to 0.17 ns at the slow corner. The high end is the least of the launch lead plus the input
setup slack at the slow corner (2.27 ns and more) and the capture lead plus its hold slack at the fast corner
(1.74 ns and more). Figures from the release layout's final reports, in ns:

===================  =======  ===========  ==============  ===========  ==============  ===========
memory               corner   clock pin    launch lead     hold slack   window          read capture
===================  =======  ===========  ==============  ===========  ==============  ===========
``u_frame_ram``      slow     0.705        1.111 to 1.176  0.568        0.70 to 2.20    0.148
``u_overlap_ram``    slow     0.679        1.168 to 1.239  0.500        0.82 to 2.20    0.171
``u_delay_ram``      slow     0.922        0.894 to 0.976  0.619        0.43 to 2.20    0.044
``u_spectrum_ram0``  slow     0.709        1.138 to 1.283  0.516        0.77 to 2.20    0.164
``u_spectrum_ram1``  slow     0.661        1.186 to 1.331  0.449        0.89 to 2.20    0.153
``u_frame_ram``      fast     0.328        0.495 to 0.540  0.228        0.43 to 1.70
``u_overlap_ram``    fast     0.302        0.548 to 0.565  0.228        0.47 to 1.70
``u_delay_ram``      fast     0.429        0.395 to 0.434  0.247        0.30 to 1.70
``u_spectrum_ram0``  fast     0.333        0.511 to 0.562  0.229        0.43 to 1.70
``u_spectrum_ram1``  fast     0.283        0.551 to 0.611  0.227        0.47 to 1.70
===================  =======  ===========  ==============  ===========  ==============  ===========

The hold figure of a port is set by the logic in front of its inputs as much as by the memory, so the low ends
run from 0.43 ns (``u_delay_ram``, whose inputs pass the memory test's selection) to 0.89 ns (``u_spectrum_ram1``).
The windows stand in ``MEMORY_LEAD_WINDOWS`` and the clock check holds every port to its window at both corners.

Insertion
~~~~~~~~~

The register insertion follows from the windows: the earliest launch register of each memory must arrive by
the memory's clock pin plus its low end. At the slow corner that is 1.55 ns for ``u_spectrum_ram1``, 1.50 ns for
``u_overlap_ram`` and less for the others, so with the launch registers about 0.05 ns before the mean the derived
mean insertion is 1.60 ns, with no hold delay cell on a memory input. A shorter tree needs delay cells on the
inputs of ``u_spectrum_ram1`` first, about one cell for each 0.1 ns on each of its 112 driven inputs. The
memory branches are derived again for the new tree: a root and six ``sg13g2_buf_8`` on Metal4 and Metal5 every
900 um, in place of nine ``buf_16`` every 550 um, which saves 0.15 mW and leaves each lead inside its window.
The root is a ``sg13g2_buf_16``. It drives the trunk to every branch, and on release 2.3's layout, whose register
tree came out 50 ps shorter at the fast corner, a ``buf_8`` there left ``u_spectrum_ram0``'s read port 7 ps
below the low end of its fast window. The larger root brings every memory clock 25 to 30 ps earlier at the
fast corner, and every lead is now at least 20 ps inside its window.

The mean insertion at the slow corner is 1.704 ns in release 2.3 (sign-off, run release-2.3) and was 1.807 ns
in release 2.2 (run cts-06): 0.10 and 0.21 ns above the derived value, and 0.14 and 0.24 ns above the 1.564 ns
target. In release 2.2 the H reached the taps' inputs at 0.57 to 0.63 ns, and the slowest tap's tree added about
1.2 ns more; every other tap and group is delayed to match it. The repair put 28 hold buffers on memory inputs, as release 2.1 had 25.

Power budget
~~~~~~~~~~~~

At 160 MHz in the workload, against release 2.1 (runs cts-01 and cts-06; typical corner, mW):

==============================  ===========  ===========  =========
part                            target       cts-06       2.1
==============================  ===========  ===========  =========
memory branches                 0.25         0.214        0.359
register tree above the gates   1.20         1.538        1.836
clock gates                     0.25         0.232        0.234
below the gates                 6.75         6.806        8.225
pclk tree                       0.05         0.050        0.075
clock trees, sum                8.50         8.895        10.729
hold delay cells (repair)       0.06         0.057        0.023
other repair buffers            7.26         7.262        7.222
rest of the block               49.18        48.49        48.76
workload power                  65.00        64.70        66.73
==============================  ===========  ===========  =========

The workload target is met. The clock trees miss theirs by 0.40 mW: the part above the gates, which also sets
the idle power, is 0.34 mW over its line, and the trees below the gates 0.06 mW. The idle power is 5.85 mW at
160 MHz against 5.6 (run cts-06).

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the grid. The chains are stitched by
position after a first global placement: the flops of each clock are cut into chains of equal length by their x
position, and each chain runs up its strip in bands of four rows, alternately west to east and back. A chain
never ends on the first stage of a synchronizer (a flop whose D comes from the other clock or, in a reset
synchronizer, from a tie cell).

=======  ==========  ============  ===================
chains   clock       flops each    ports
=======  ==========  ============  ===================
7        clk_core    823 or 824    scan_in/out[0..6]
1        pclk        222           scan_in/out[7]
=======  ==========  ============  ===================

``scan_en`` reaches the 5,985 flops and 18 clock gates through a tree of buffers clustered by position, with at
most eight loads a buffer. The scan step builds a first tree so that placement sees its cells, but placement
then moves the loads, and repair leaves alone every net that case analysis holds constant. ``scan_en`` and
``test_mode`` are constant in both modes, and the first tree left slews of up to 1.86 ns at an SCE pin and
1.56 ns at the core reset's bypass mux, against the limit of 0.7 ns. Once the cells are legal, placement
therefore builds both trees again from the final positions and legalizes once more:

- sg13g2_buf_2 drives the leaves, sg13g2_buf_4 the level above and sg13g2_buf_8 every higher level;
- one buffer stands at the port, and a load farther than 600 um from it gets repeaters at most 600 um apart;
- in run routed-02 ``scan_en`` takes 863 buffers in four levels to 6,003 pins, and ``test_mode`` two buffers to
  its two loads.

Each reset reaches its flops through a tree built the same way before repair (in run routed-02 the core reset
5,677 pins through 813 buffers, the APB reset 171 pins through 25), because repair would otherwise string a chain
of some 35 buffers across the core. The resets switch, so
repair sizes and extends these trees itself.

Spare cells
-----------

The block carries spare cells for a metal-only fix, about 1% of its 42,500 placed cells: 14 clusters of 30 cells,
420 in all. Each cluster holds the spares that such a fix most often needs, at drives an ECO would use, and the tie
cells that hold their inputs:

=======================================  =====  ================================================
cells                                    count  inputs
=======================================  =====  ================================================
sg13g2_inv_1, sg13g2_inv_2               4, 2   low
sg13g2_nand2_1, sg13g2_nor2_1            4, 4   low
sg13g2_mux2_1                            2      low
sg13g2_buf_1, sg13g2_buf_2               2, 2   low
sg13g2_dfrbp_1                           2      CLK and D low, RESET_B high
sg13g2_tielo, sg13g2_tiehi (spare)       1, 1   none, output free
sg13g2_tielo, sg13g2_tiehi (holding)     5, 1   none, at most 8 pins each
=======================================  =====  ================================================

The placement step adds them after the last global placement (``flow/spares.tcl``), and detailed placement then
legalizes them with the rest. Their sites come from the cell density of that placement:

- The core is cut into bins of 50 um. Every bin whose rows cover at least half of it gets the area of its placed
  cells over the area of its rows, and the bins are taken densest first.
- A cluster starts as a block of four rows, about 22 x 15 um, at the clear place nearest the middle of its bin,
  searched as far as the middle of the next bin. The block must lie on whole rows and keep 15 um from the memory
  keep-outs and from every fixed bit-slice register, because legalization spreads a cluster about 10 um beyond
  its first block.
- A site less than 250 um from an earlier one is passed over. Fourteen clusters spread evenly over the 1.55 mm2 of
  rows would stand 330 um apart, and three quarters of that still lets all 14 fall in dense bins.

On the first routed layout with spares the 14 bins had densities of 0.37 to 1.05, and every standard cell lay
within 343 um of a cluster. After routing, every spare lay within 50 um of its cluster centre, the centres stood at
least 257 um apart, and no spare came closer than 5.8 um to a fixed register.

Each spare is named ``spare_<cluster>_<kind>_<n>`` (``spare_7_nand2_3``), with the clusters numbered from the
west, so an ECO script finds the nearest spare of a kind by name and position. Outputs are left unconnected. A
spare flop has its clock and data held low and its reset held high, so it is on no scan chain and on no clock
tree, and no reset tree reaches it. Every spare but the flops, and every tie cell and tie net of the clusters, is
marked dont-touch, so repair neither sizes nor removes them. The flops stay unmarked, because the clock tree
builder stops on a marked register even when its clock is tied off.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF, the DEF before placement and the flow's settings, and
fails on any miss of:

- the 2:1 outline, and either the frozen ``DIE_SIZE`` or, where none is set, the starting utilization of 54%
  within one point (with ``DIE_SIZE`` the starting utilization is printed);
- each memory's position, orientation and pin side, by the rules above;
- each keep-out, which a placement blockage must cover and no cell may enter;
- each signal pin on its side and span, on a layer from Metal1 to Metal5, and fixed;
- signal routing on Metal1 to Metal5, supply shapes only on Metal5, TopMetal1 and the Metal1 rails, and the
  supply pins on TopMetal1;
- eight complete chains from ``scan_in[i]`` to ``scan_out[i]``, on one clock each, of equal length within a
  flop, holding every flop but the spares once and ending on no first synchronizer stage;
- the spare clusters: as many as ``SPARE_CLUSTERS``, each with the cells of ``SPARE_CELLS`` and the tie cells its
  inputs need, every input of a spare held by a tie cell of its own cluster at the right level, every output
  open, at most eight pins a tie cell, every spare within one bin (50 um, Manhattan distance) of its cluster
  centre, and every centre at least 15 um from the fixed bit-slice registers;
- ``scan_en`` reaching every SCE pin, and ``test_mode`` its mux selects, with at most eight loads on any net
  of either tree;
- every port other than a clock meeting one buffer and nothing else.

It fails on a DEF with one input-stream pin moved to the north edge (the pin is reported off the west side), on
one with ``u_spectrum_ram0`` shifted 40 um east (its position, the next memory's position and its keep-out,
which then holds placed cells, are reported), on one placed without port buffers (124 ports are reported) and on
one with ``m_axis_tvalid`` placed but not fixed. For the spares it fails on a placed DEF with one NAND2 of
cluster 3 removed (that cluster's content differs), on one with an inverter of cluster 5 moved 100 um east
(88.5 um from its centre) and on one with the clock of ``spare_0_flop_0`` taken off its tie cell and put on
``clk_core`` (the spare flop and the tie rule both report it).

First placement
---------------

Figures of run placed-04 at ``ENGINE_WIDTH`` 14. The placed design is timed at the slow corner with the functional constraints, ideal clocks, 5% derate and
200 ps of setup uncertainty, with parasitics estimated from the placement. Placement repairs slew, load and
fanout, but not timing.

=================================  =======================================
figure                             value
=================================  =======================================
standard cells after placement     39,590
utilization after placement        57.1%
WNS, TNS (clk_core setup)          +0.195 ns, 0 ns
worst slack, pclk                  6.14 ns
worst recovery slack               2.65 ns
slew, capacitance, fanout          no pin over its limit
global route estimate              19.7% of the tracks, no overflow
=================================  =======================================

The worst setup path ends in a stage 4 delay register of the engine
(``u_fft_engine.u_stage4.delay_im_q[0][18]``). The worst recovery figure is the bound of half a period on the
core reset from its port to the second stage of its synchronizer.

Checks on the routed layout
---------------------------

Three scripts hold the routed layout to the targets of the floorplan and the clock plan that sign-off does not
measure. ``make layout-checks`` runs all three, and each has a target of its own:

- ``make slot-report`` finds every register of the units in ``BITSLICE_UNITS`` in the routed DEF and measures
  every register of the slot table against its place there. A register is a standard cell whose Liberty model
  holds a flip-flop or a latch and which has a D pin, so scan flops count while clock gates and the buffers of
  the clock tree and of repair do not. It writes ``slot_report.txt`` beside the other reports, with the
  registers, slots and misses of each unit, the worst distances and the first ten names of each kind of miss.
  It fails on a register of the units that has no slot, on a register more than 10 um from its slot, on a
  register of the table that the DEF does not hold under the same name, on a unit without registers, on a cell
  with a D pin that no Liberty describes, and on an empty or unreadable table. Distances are taken between
  lower-left corners, which is what a slot fixes and what a resized register keeps. The spare flops lie outside
  the units and are counted on a line of their own, and the report fails if the slot table names one (seen
  with a copy of the table that gives ``spare_2_flop_1`` a column slot).
- ``make check-final`` runs the floorplan and scan check on the routed DEF. Every check of the placed layout
  still holds after routing. Only the wire layers differ: a placed layout has no signal wires, so the check
  states that it leaves them out, and on the routed layout it fails unless wires are found and none lies above
  Metal5. Fill cells are left out of the utilization, and a clock port is known by the clock pins behind its
  tree.
- ``make check-clock`` traces each clock from its port through buffers, inverters and clock gates. Every register
  must be reached by a tree except the spare flops, which must all be off every tree with their clock held low
  by a tie cell of their cluster. They are counted on a line of their own and left out of the gated share. The
  check fails on a routed DEF with the clock of ``spare_0_flop_0`` moved onto ``clk_core`` (one spare on a tree,
  and the reports then time one register fewer than the layout has) and on one with the clock of an APB
  register left open (one register off every tree). Every net of the ``clk_core`` tree may drive at most
  ``CTS_NET_LOADS_MAX`` loads, counted in the DEF, and the final slow report gives each of those nets with the
  worst slew at its loads, which may not exceed ``CTS_NET_SLEW_MAX``. A tree net without a line, or a line for a
  net outside the tree, fails the check. Every memory clock pin must hang on the ``clk_core`` tree. For each
  memory port the final reports give, at both corners, the arrival of its clock pin and of its own registers:
  those that launch into its driven inputs and those that capture its read data, found through the timer's
  fan-in and fan-out with ``scan_en`` held at 0. The BIST clock pin shares its port's line. The least launch
  and capture lead must reach the low end of the macro's window in ``MEMORY_LEAD_WINDOWS`` and the greatest
  launch lead must stay under its high end, and a port without a window fails. The lead over the mean register
  arrival is still printed, for the records. ``make check-clock-fails`` shows the check failing on a copy of
  the DEF with one leaf net a load past its limit, on a slow report with one net's slew 1 ps past its limit
  and on one with a port's lead 1 ps under its window. The ``pclk`` tree must share no cell with
  the ``clk_core`` tree and stay, with its registers, in the north-west quarter of the die. A missing report, a
  report of another stage or corner, a missing clock or memory line, or a register count that differs from
  the DEF fails the check. Insertion delay and skew are reported, not judged, because sign-off holds the skew
  at the port registers.

On the layout of run routed-06 (release 1.2) all three pass:

=====================================  ==============================================================
figure                                 value
=====================================  ==============================================================
registers in slots                     4,098 (160 capture, 39 other registers at memory pins and 260
                                       memory test registers beside their macros), every register of
                                       the five paths among them, all found, all still fixed
worst distance from a slot             0.000 um
``clk_core`` tree                      1,126 buffers and inverters, 50 clock gates, 6,170 registers
                                       at 7 to 9 stages
``clk_core`` widest clock net          8 loads
memory clock branches                  3 to 4 stages from the port, registers 7 or more, the BIST
                                       clock pins among them
``pclk`` tree                          90 buffers and inverters, 11 clock gates, 273 registers, widest
                                       net 8 loads, within x 413 to 832 um and y 571 to 892 um
registers behind a clock gate          6,289 of 6,443 (97.6%), at least 90% asked; the 28 spare flops
                                       are reported apart
=====================================  ==============================================================

=========  ======  =================  ========  ========  ==========================
clock      corner  insertion (ns)     mean      skew      memory clock lead (ns)
=========  ======  =================  ========  ========  ==========================
clk_core   slow    1.421 to 1.640     1.498     0.218     0.748 to 1.119
clk_core   fast    0.631 to 0.774     0.681     0.143     0.324 to 0.508
pclk       slow    0.953 to 1.112     0.969     0.159
pclk       fast    0.404 to 0.471     0.414     0.067
=========  ======  =================  ========  ========  ==========================

The smallest lead belongs to ``u_delay_ram``, whose branch is the longest at four stages. The slot distances are
zero because the bit-slice script fixes the slotted registers, so neither clock tree repair nor routing moves them.
37 of them were resized to sg13g2_sdfrbpq_2 in place. The memory clock lead was 0.860 to 1.220 ns at the slow
corner at release 1.0 (run routed-02) and 0.807 to 1.182 ns at release 1.1 (run routed-05). At release 1.2 the
memory clocks arrive 24 to 28 ps later than at release 1.1, in a denser placement with the BIST clock pins on
the same branches.

Each check was seen to fail on a doctored input: the slot report on a DEF with one engine register moved 12 um
east, on one with a window register renamed, on a table of a header alone or with a line that has no position, and
on a table without one twiddle register, which it lists as having no slot; the routed floorplan check on a DEF with
one signal wire moved to TopMetal1 and on the placed DEF; the clock check on a slow report that puts
``u_delay_ram`` 0.052 ns behind the mean register, on a fast report without the ``pclk`` line, on a report of the
global-route stage, on a missing report, on a DEF with a ninth register on a leaf net and on one with a memory
clock pin moved onto a register leaf.
