eco-03: the saturation flag as a metal-only ECO on release 1.2's routed database
===================================================================================

Release 1.3 adds STATUS.out_saturated from spare cells. The ECO script (eco/eco.tcl) reads release 1.2's routed
database, which make rebuilds from the frozen design (DEF SHA-256 ``86594889``, equal to routed-06), renames three
spare flops to the registers of the patched RTL, applies the connections of eco/patch.tsv, takes the wires off
every net whose pins changed and routes those nets again. No cell is added, moved or resized. Each attempt below
is ``make eco-layout`` (13 s on eight threads) and then a sign-off run of signoff/sunbird_ric_eco.toml on the
checks named.

Attempts
--------

=======  ==========================================  =========  =========  ========  ===============================
run      tree                                        setup ns   hold ns    power mW  other
=======  ==========================================  =========  =========  ========  ===============================
eco-01   3eeb7b2 with the first patch table and      +0.572     -0.064     n/a       slew 1.14 ns on 7 pins, frozen
         configuration uncommitted; the diff was                                     except names two unchanged cells
         not recorded and the table not kept
eco-02   layout from f3d65f1; sign-off on the trees  +0.5717    +0.0655    58.539    every check of the logic, layout,
         of f3d65f1 and 042d27d                                                      decks and timing groups passed
eco-03   676a84c                                     +0.5717    +0.0714    (b)       slack, electrical and frozen
                                                                                     passed
=======  ==========================================  =========  =========  ========  ===============================

Release 1.2 (routed-06): setup +0.572 ns, hold +0.0738 ns, 58.535 mW.

(b) the whole run of release-1.3 measures power on this layout.

eco-01
------

The first table put the request flop in cluster 4 and the mark and flag flops in cluster 5, each clocked
straight from its clock gate's output. Sign-off (run folder eco_a) failed electrical and slack:

::

   fail slew/func/slow_1p08V_125C: 7 pins over; worst spare_4_nand2_0/A 1.144 ns (at most 0.7), _32060_/A 1.144 ns
   fail hold/func/slow_1p08V_125C: -0.064057 ns (at least 0), u_apb_regs.slope0[2]$_DFF_PP0_/Q to
        u_apb_regs.status_new$_DFF_PP0_/SCD; 1 of 13382 endpoints miss

- The STATUS write decode (``_01571_``, a NOR2) drove a 440 um branch to cluster 4: 1.14 ns of slew on its four
  loads.
- The flag flop hung 450 um from the status flags gate's output. That output then drove 66.6 fF with 0.42 ns of
  slew, so the gate's own buffer and the flops behind it (beat_overflow, status_new) were clocked 0.38 ns late,
  and a scan link into status_new missed hold by 64 ps::

     2   66.5615    0.4241    0.4586    1.2873 ^ u_apb_regs.u_status_flags_gate.u_cell/GATE (sg13g2_slgcp_1)
     2    9.1589    0.0619    0.3091    1.5964 ^ u_apb_regs_u_status_flags_gate_u_cell_clkbuf64681/X (sg13g2_buf_4)

- frozen failed only on its own table: the two loads moved behind spare buffers count as no change, so their
  ``except`` entries matched nothing and were dropped.

eco-02
------

The table was redrawn from the nets' places. The request and flag flops stand in cluster 5, which lies between
the control gate, the status flags gate, the STATUS decode and ``apb_pwdata[2]``, and the mark flop in cluster 4.
Each flop takes its clock from a tree net with spare fanout beside it, never from a gate output and never
through a new buffer: the control gate's leaf (5 loads to 6), the status flags gate's buffer (2 to 3) and a leaf
of the status transfer tree (5 to 6). The APB logic uses the NOR2 and MUX2 spares of cluster 5 so that it stays
local, and the three long nets get spare buf_2 repeaters (the clipped beat 1.4 mm west over clusters 13, 10 and
8, the request to the mark flop and the mark back). The core reset leaf ``reset_1044_449`` was full at eight
loads, so spare_5_buf1_0 takes one of its loads and also drives the request flop's reset; the flag's APB reset
taps a net of four loads.

Every check of the logic, layout, decks and timing groups passed (run folder eco_c): equiv and rtl against the
patched synthesis and RTL, crossings with the mark in the status transfer's qualified scheme, structure, DRC,
LVS, antennas, IR 0.237%, power 58.539 mW. The project's equivalence proof of the patched layout netlist against
the patched RTL passed in 25 s. Hold fell to +0.0655 ns at the fast corner: the mark flop 208 um from its leaf
delayed the leaf's other sinks, the status transfer registers, whose hold from the tracker was already the
block's tightest after the scan links.

eco-03
------

The mark flop takes the branch net ``clknet_2_0__f__00366_`` instead, driven by a buf_8 one level above the
leaves. Hold returned to +0.0714 ns (fast corner, the same status transfer paths), 2.4 ps under release 1.2's.
Setup is +0.5717 ns, within 0.3 ps of release 1.2's, on the same worst path.

A trial that lowered the router's top layer to Metal4, so that Metal5 and Via4 would stay unchanged, found
34,788 violations in the existing Metal5 wiring and rerouted the whole design; it was stopped and not used.

Layers
------

Against release 1.2's DEF, 61 nets have new wiring: the 56 that the patch touched and five that the router moved
beside them (one clock branch, three signal nets, one tie net). Wire segments and vias removed or added, by
layer (81 ``RECT`` patches of the router aside):

=======  ========  ====  ====
layer    segments  via   vias
=======  ========  ====  ====
Metal1   139       Via1  139
Metal2   578       Via2  239
Metal3   392       Via3  98
Metal4   212       Via4  76
Metal5   88
=======  ========  ====  ====

No cell moved, and the special nets are equal (``scripts/compare_grid.py``). TopVia1 and TopMetal1 are held by
the frozen check.

Not checked here
----------------

The mutant, coverage and bench checks of the ECO configuration wait for the patched bench; the release run
(runs/release-1.3.rst) runs every check on this layout.
