cts-02 to cts-06: three register trees taken to routed layouts
================================================================

Release 2.1's ``clk_core`` register tree was the tree builder's stock result, buffers alone, at 10.73 mW in the
160 MHz workload (run cts-01). We tried three tree structures, each taken through global and detailed routing
and judged by sign-off's power, slack and clock checks at 160 MHz (``signoff run --only power,slack,clocks``)
and, from cts-03 on, by the idle run of the same layout. All five runs built the same placed netlist of release
2.1 with the same repair margins; they differ only in the clock tree script and its settings, which were not yet
committed (the script as committed is cts-06's, commit dc046cc). The flow takes about a minute from the placed
database to GDS, and a sign-off run of these three checks four minutes.

=======  ============================================  =======  =====  ========  =====  ======  ======  ======
run      tree                                          clock    power  idle      skew   insert  setup   hold
=======  ============================================  =======  =====  ========  =====  ======  ======  ======
2.1      the builder's, from the port                  10.73    66.73  6.34      0.144  1.564   +0.264  +0.104
cts-02   H to five taps; the builder below each tap;   9.12     64.92  not run   0.182  1.937   +0.179  -0.002
         buffers in front of the early taps
cts-03   H to five taps; the script's own tree to the  9.68     65.52  5.95      0.240  1.852   +0.252  +0.002
         gates; the builder below each gate; delay
         behind each early gate
cts-04   cts-02, with the builder's chains in front    8.99     64.80  not run   0.287  1.852   -0.023  +0.002
         of small gates moved behind them
cts-05   cts-04, with the ungated registers in         8.84     64.58  5.82      0.220  1.787   +0.045  +0.036
         clusters of their own and lighter memory
         branches
cts-06   cts-05, with finer delay in front of the      8.90     64.70  5.85      0.215  1.807   +0.299  +0.039
         taps and the groups held to the gated mean
=======  ============================================  =======  =====  ========  =====  ======  ======  ======

Power in mW at 160 MHz, times in ns; skew and insertion are sign-off's ``clock_skew_ns`` and
``clock_latency_ns`` (the mean ``clk_core`` insertion at the slow corner).

cts-02. The top level is the H of the floorplan note, with an inverter beside the port and four in every path
to a tap. Below each tap the builder builds a tree of its own, since for the build each tap's inverter is made a
clock source; with several nets named in one call the builder balanced none of them against another and left the
spread at 1.25 ns. Inverters and small buffers (``inv_2`` to ``inv_8``, ``buf_1`` and ``buf_2``) at a 0.15 ns
slow-corner slew cost least of the lists we tried at the clock tree stage. The taps' trees ended 0.3 to 0.6 ns
apart, and the first way of padding them raised the aim every round, so the insertion came out at 1.94 ns.
Below the gates the tree drew 6.76 mW, which is release 2.0's efficiency with inverters, and above them
1.68 mW, most of it the builder's buffer chains in front of small gates.

cts-03. The script built the level between taps and gates itself, with the largest gates on the tap and
buffers clustered by position for the rest, and the builder built each gate's tree alone. Delay went behind each
early gate. The builder's trees were slower one gate at a time (up to 0.94 ns below a gate of 132 registers), so
more delay was needed, 143 cells of it, and the clock trees drew 9.68 mW, the most of the three. Its skew and
idle power were the best until cts-05.

cts-04. Back to cts-02's structure, the script took out 58 buffers of 34 chains in front of small gates and put
the delay back behind the gates as 45 cells, delay cells where the delay was long. Each gate kept its mean arrival
within 0.05 ns. This saved 0.19 mW above the gates, and the taps were padded once, with a fixed aim. The
ungated registers still hung on long chains of the builder's, and the latest of them set the skew. Three runs
on this structure tried per-register delay for early ungated registers (skew 0.290), lighter memory branches and
moving late registers up their tree (0.177, but with five clock pins over sign-off's 150 ps slew limit, since
rejected), and a slew guard on that move, which then moved none (0.303).

cts-05. The ungated registers leave the builder's trees: 149 registers in 21 clusters behind their own buffers,
a buffer on each tap to drive them, and delay in front of each cluster to the mean of the gated registers. The
memory branches use ``buf_8`` every 900 um. Skew fell to 0.220 ns and idle power to 5.82 mW.

cts-06. Finer delay in front of the taps (``buf_16`` beside ``buf_4``) and the gated mean taken from ``clk_core``'s
registers alone. This is the committed script, and the release layout is this run's (DEF SHA-256 785cf6f3).

What limits the figures
-----------------------

- Clock power, 8.90 mW against 8.5. Below the gates 6.81 mW in 987 cells and 94 mm of wire, most of it the
  registers' own clock pins (15.7 pF) and the leaf wire (10.5 um a register). Above the gates 1.54 mW with the
  H, the tap and cluster buffers and the delay in front of the taps.
- Idle power, 5.85 mW against 5.6. All of the 1.54 mW above the gates switches in idle; the delay in front of
  the taps alone is 0.18 mW.
- Skew, 0.215 ns against 0.144. The groups are brought together on the estimates of the clock tree stage; the
  routed extraction moves them apart by up to 0.1 ns more, and no step balances on the routed layout.
- Insertion, 1.807 ns against 1.564. The H reaches the taps' inputs at 0.57 to 0.63 ns, and the slowest tap's
  tree takes about 1.2 ns more; every other tap is delayed to match it.

Each miss stands in signoff/pending with this cause. Not tried: a balancing step on the routed layout, a second
level of taps, and a smaller H cell.
