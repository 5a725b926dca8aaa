routed-02: the block with the tracker rules and every bit-slice register on a slot
==================================================================================

Three changes separate this layout from routed-01. The tracker takes rules C1 and C2 (run tracker-01), which
added 538 synthesized cells and 46 registers. The bit-slice script now gives every register of the window,
engine, synthesis, overlap-add and subtract paths a slot, the twiddle registers included, and orders the columns
by the data path alone (before, links into the scan inputs had ordered them). The outline is held at its size
from the RTL freeze, 2010.96 x 1005.48 um, where the floorplan script had sized it from each netlist.

``make signoff`` ran from a clean clone of commit c27fb87: the flow to GDS in about 2 minutes, the project's
checks, and the sign-off command in 13 minutes with 8 threads. Every check passed except ``record``, whose two
figures had moved by more than 2% against routed-01::

    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 12292, recorded as 12200 (within 0.02)
            fail wire_length_um: 2.907e+06, recorded as 2.734e+06 (within 5.47e+04)

Both follow from the changes above. The 46 new registers of the tracker and detector add two excepted endpoints
each, as every register has, which is the 92 more. Fixing 3,776 registers where 3,474 were fixed before
lengthens the wires that the placer can no longer shorten. The figures were recorded again from the run at the release commit, which
gives the same layout (README, Release).

=====================================  ===============================  ===============================
figure                                 routed-01                        routed-02
=====================================  ===============================  ===============================
setup slack, worst mode and corner     +0.751 ns                        +0.682 ns (func, slow)
hold slack, worst mode and corner      +0.090 ns                        +0.091 ns (func and shift, fast)
clk_core insertion, skew (slow)        1.463 ns, 0.124 ns               1.610 ns, 0.128 ns
port skew, clock slew (typical)        0.099 ns, 85 ps                  0.103 ns, 86 ps
router violations, DRC, LVS            0, clean, clean                  0, clean, clean
static IR drop, worse rail             0.10% (1.2 mV)                   0.09% (1.1 mV)
power on the workload                  62.4 mW                          63.1 mW (clock 8.7, macros 5.1)
synthesized, placed cells              33,409, 41,107                   33,942, 41,880
cell area, utilization                 709,532 um2, 57.8%               718,394 um2, 58.2%
wire length, vias                      2.73 m, 319,608                  2.91 m, 328,236
die area                               2,021,980 um2                    2,021,980 um2 (goal 2.000 to 2.045)
coverage, lines and branches           99.8%, 99.4%                     99.8%, 99.4%
mutants, all and control               27 of 30, 15 of 20               27 of 30, 16 of 20
=====================================  ===============================  ===============================

Project checks on the same layout:

- slot report: 3,776 registers on their slots, all 3,664 registers of the five paths among them, worst distance
  0.000 um against 10 um;
- clock check: ``clk_core`` 931 buffers and inverters, 11 clock gates, 5,763 registers, leaves of eight at most;
  the memory clocks leave the tree three stages from the port, 0.86 to 1.22 ns ahead of the mean register at the
  slow corner and 0.37 to 0.55 ns at the fast one;
- scan shift: all eight chains shift (823 or 824 flops on ``clk_core``, 222 on ``pclk``);
- four-state check: no control output unknown after reset, on the RTL and on the routed netlist.

Global routing used 34.3% of the tracks. After its repair passes 15 gcell edges stayed over the capacity that the
layer adjustments leave, none short of real tracks, and detailed routing ended with no violation. The
congestion map (doc/images/congestion.png) is densest over the engine's multipliers in the middle of the band
and over the synthesis and overlap-add columns in the east, and clear along the macro rows.

Worst paths
-----------

``runs/routed-02-paths.txt`` holds the excerpts, cut from this run's timing reports by ``make path-excerpts``.

- Setup, func, slow corner. The worst path (+0.682 ns) runs from the sequencer's cycle counter to the synthesis
  window's ROM register, through 21 cells. It is limited by distance. The sequencer is placed freely near the
  north-west pins and the ROM register stands in the synthesis column in the east, so five of the 21 cells
  are repair buffers that drive 88 to 170 fF of wire. The next four (+0.753 to +0.804 ns) end in the second
  twiddle multiplier's carry-save tree registers, from the twiddle registers and from stage 4. They are limited
  by logic depth, a radix-8 Booth row and the tree in one cycle, as planned.
- Hold, fast corner, both modes. The five worst (+0.091 to +0.110 ns) are register-to-register scan
  connections (Q to SCD) between neighbours in the multiplier trees and the delay lines, with no cell between
  them. They are limited by the scan flop's own hold time against the skew of neighbouring leaves, and they are
  the same in both modes because the scan path is timed in both.
- Shift, slow corner. The worst (+3.90 ns) are the configuration handshake's transfer registers into the core's
  pending set, bounded by the 5.0 ns set_max_delay of the crossing and not by the 40 ns shift period.

Not run here: DRC with the kit's extra rules and the idle power, which have runs of their own (drc-extra-02 and
power-idle-01). Density was not checked.
