cts-01: the clk_core tree of release 2.1 by level, and why it holds no inverters
================================================================================

We measured the clock trees of release 2.1's routed layout (commit 6ca3f6a, DEF SHA-256 ``34bf4fe5``) and of
release 2.0's (959b788, ``2d61ff2a``) with the new ``make clock-tree-table``, on the build folders of their clean
clones, each with its release runs at 160 and 140 MHz and the idle runs of the same grades. The script walks each
tree from its port as the clock check does, and gives every level its cells, nets, loads, routed wire, wire
capacitance from the typical SPEF and the power of its cells from the power check's instance report (typical
corner, zero-delay activity). The memory branches are counted apart from the register tree. The full tables of
both releases at both grades are runs/cts-01-table.txt.

Sign-off's clock group is every cell whose outputs are clocks, on both trees. The sum of our parts equals
``clock_power_mw`` in all eight runs (10.729 and 2.469 mW for release 2.1 at 160 MHz, workload and idle), so the
walk finds every cell of that group and no other.

Power by level
--------------

Level 0 is the port's net, and the cells of a level drive its nets. Figures in mW at 160 MHz.

=====  ======  ========  ======  ======  ========  ======
level  2.1                       2.0
-----  ------------------------  ------------------------
\      cells   workload  idle    cells   workload  idle
=====  ======  ========  ======  ======  ========  ======
1      2       0.119     0.119   2       0.176     0.176
2      4       0.224     0.224   9       0.378     0.369
3      8       0.379     0.379   27      0.561     0.425
4      23      0.326     0.316   49      0.689     0.231
5      31      0.300     0.191   111     1.192     0.204
6      39      0.713     0.212   510     4.009     0.452
7      118     1.794     0.228   443     1.498     0.031
8      655     5.827     0.233   231     1.081     0.000
9      153     0.873     0.413
10     7       0.097     0.091
=====  ======  ========  ======  ======  ========  ======

Release 2.1's register tree is buffers alone (sg13g2_buf_1 to buf_16) in ten levels, and its 49 clock gates stand
at levels 4 to 9, behind up to eight buffers. Release 2.0's held inverters from level 4 down, with its 50 gates at
levels 2 to 5. The leaves of release 2.1 are fuller (766 leaf nets, a mean of 6.98 registers, 473 of them with
eight) than release 2.0's (1,037 nets, a mean of 5.95), and both lay 11.0 um of leaf wire a register.

Above and below the gates
-------------------------

=============================  =====  ========  ======  =====  ========  ======
part                           2.1                      2.0
-----------------------------  -----------------------  -----------------------
\                              cells  workload  idle    cells  workload  idle
=============================  =====  ========  ======  =====  ========  ======
memory branches                9      0.359     0.359   9      0.359     0.359
register tree above the gates  101    1.836     1.836   53     1.312     1.312
clock gates                    49     0.234     0.124   50     0.239     0.126
below the gates                881    8.225     0.089   1270   7.673     0.090
pclk tree                      92     0.075     0.062   90     0.111     0.103
sum, sign-off clock power             10.729    2.469          9.694     1.990
=============================  =====  ========  ======  =====  ========  ======

Above the gates, 2.195 mW switches in the workload and idle alike: 20.6% of the clk_core tree's 10.654 mW in the
workload and 91.2% of its 2.407 mW idle. The clock trees take 2.469 mW of the block's 6.340 mW idle power (38.9%),
and the part above the gates alone 34.6%. At 140 MHz the same parts give 1.920 mW above the gates and sums of
9.404 and 2.168 mW, close to the ratio of the clocks.

Against release 2.0 the part above the gates grew by 0.523 mW, with 48 more cells between the root and the
deeper gates, more than the trees' whole idle rise from 1.990 to 2.469 mW (the pclk tree fell by 0.041 mW), and
about two thirds of the block's idle rise from 5.585 to 6.340 mW. Below the gates, 881 buffers draw 0.55 mW
more than 1,270 cells that were mostly inverters, for 822 fewer registers. The clk_core tree's internal power
rose from 2.87 to 4.97 mW while its switching power fell from 6.72 to 5.68 mW, since every buffer is two stages.

Cause of the cell change
------------------------

Release 2.1's stage log ends the tree builder's report with a note that it keeps to the buffer family because
sign-off wants the paths from a clock to its registers alike, and that ``-buf_list`` can name other cells. The
line itself is quoted in the tools notes (*Tools*, Clock tree builder).

Release 2.0's log has no such note, and both logs name the same router build. Between the two release commits the
clock tree script is unchanged, the constraints are unchanged, and the settings change only in the placement
section (the bit-slice unit list and the memory test's two placement names). The builder is called with
``-sink_clustering_size 8`` alone in both.

We ran the clock tree stage again on copies of each release's ``4_place.odb`` in our own build folder. Each gave
a ``5_cts.def`` equal by SHA-256 to its release's (``7c48be31`` and ``4082f19a``): release 2.0 again with
inverters and no note, release 2.1 again with buffers and the note. The decision is therefore made from the
placed database, the same way each time, and not by a setting, the tool or the machine. A short script with the
stage's own commands up to the tree builder then ran with the slow corner alone, and release 2.0's database got
the note and buffers alone too (1,119 and 64 buffers). We read this as a rule of the builder: it keeps to one
family unless a check that needs the fast corner's library lets inverters in, and release 2.0's placement passed
that check where release 2.1's did not. Leaving the memory clock pins on the tree did not change the outcome
on release 2.1.

The inverters of release 2.0 are the builder's own. Its report counts 1,323 cells for clk_core and 77 for pclk,
exactly the 993 inverters and 330 buffers, and the 63 inverters and 14 buffers, that the tree holds after the
stage. In each release ``5_cts.def`` and ``final.def`` hold the same clock cells by name and master (1,472 in
release 2.0, 1,132 in release 2.1), so no later repair added, removed or resized a clock cell.

=========================  ==========================  ===========================
clock cells after the      2.0                         2.1
tree stage and at the end
=========================  ==========================  ===========================
clk_core, builder          993 inverters, 330 buffers  982 buffers
clk_core, flow's own       9 memory branch buffers     9 memory branch buffers
pclk, builder              63 inverters, 14 buffers    79 buffers
pclk, flow's own           port and gate buffer        port and gate buffer
=========================  ==========================  ===========================

Commands
--------

- ``make clock-tree-table`` with ``CLOCK_TREE_DEF``, ``CLOCK_TREE_RUN`` and ``CLOCK_TREE_IDLE_RUN`` set to each
  release's ``final.def``, ``signoff/release_GRADE`` and ``signoff/power_idle_GRADE`` (the first line of
  runs/cts-01-table.txt holds the loop).
- The check was seen to fail. With release 2.0's workload run against release 2.1's DEF it printed
  ``FAIL ... holds the layout's 106843 instances with their cells (66584 missing, 68144 extra, 23979 other
  cells ...)`` and ``FAIL ... was run on this DEF (SHA-256 34bf4fe5; the run names build/flow/final.def
  2d61ff2a)``. With the instance report cut at 5,000,000 bytes it printed ``FAIL ... every line read (1 not, such
  as line 84288)`` and the 22,557 missing instances. With the run's ``clock_power_mw`` raised by 2% it printed
  ``FAIL workload: the trees' sum 10.729 mW against sign-off's clock_power_mw 10.943 mW (-1.96%, within 1%)``.
  The script exited 1 each time.
- ``make -o build/ctsNN/4_place.odb build/ctsNN/5_cts.odb FLOW_DIR=build/ctsNN`` on copies of each release's
  placed database (16 and 14 s), and the tree builder alone at both corners and at the slow corner.
- ``git diff 959b788 6ca3f6a -- flow/cts.tcl flow/settings.mk flow/flow.mk`` and the router's
  ``help clock_tree_synthesis``.

Not found or not checked
------------------------

- Which property of release 2.1's placed database fails the builder's check was not isolated, and the tool's help
  does not describe the check. Other cell lists for the builder were not tried here.
- The sum agrees with sign-off exactly because both add the same instance report. The check proves that the
  walk finds sign-off's clock cells, not the power figures themselves.
- Power is at the typical corner with zero-delay activity, so glitches are left out. Capacitance is the
  extracted wire alone, since the SPEF carries no pin capacitance.
- Leaves of ungated registers count as above the gates, so that part is what switches whatever the gates do.
