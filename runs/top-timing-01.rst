top-timing-01: the hold arc of apb_paddr[4] in the timing models
================================================================

Release 2.1's timing models gave ``apb_paddr[4]`` less hold slack than flat timing, by 60.1 ps at the slow
corner, 40.9 ps at the typical and 24.8 ps at the fast, where the top-level check allows 10 ps. The port stood in
signoff/pending with its cause not found. We traced it on release 2.1's layout (DEF SHA-256 ``34bf4fe5``), with
the views built again from the release's routed database.

Cause
-----

The model's two hold arcs of the port give a rising edge the flat figure and a falling edge 52.5 ps less (SDC
without drivers, slow corner). Flat timing of the routed netlist with the slow SPEF and the model's SDC has the
worst falling path end at a read data register::

    Startpoint: apb_paddr[4] (input port clocked by pclk)
    Endpoint: u_apb_regs.apb_prdata[0]$_DFFE_PP0P_
    0.0028    0.0872    0.1854    1.0213 ^ _31162_/Y (sg13g2_a221oi_1)
                                 0.9827   slack (MET)

The same path in the router's own session, from which the model is written, under the same SDC and SPEF::

    0.0028    0.0872    0.1165    0.9526 ^ _31162_/Y (sg13g2_a221oi_1)
                                 0.9138   slack (MET)

Every other stage, slew and load on the path is the same. ``_31162_`` takes the port's buffered bit on ``B2`` and
its inverse on ``A2``, so both inputs change on one edge. The router counts such inputs as switching together and
takes 72.5 ps off the early delay of the arc (68.9 ps after the 5% early derate). Flat timing, sign-off and the
top-level check take each input alone. The model writer itself is faithful: its falling hold arc gives
0.9138 ns, the router's own flat figure. No clock gate, latch, mux or clock path is involved. The worst rising
path ends at the enable of ``u_apb_regs.u_ctrl_gate`` with 0.9663 ns in both timers, and the clock paths of both
endpoints are equal in both.

OpenROAD, which sign-off times with, gives 0.9827 ns for the falling path too, with the same delay through
``_31162_``.

Fix
---

The router's setting for this is given before each model is written, from the tools folder, so that it times each
input alone. Nothing else in the model's sessions changes, and no check is removed: both hold arcs of the port
now give what sign-off gives. In the slow model only hold arcs changed, at 15 input ports: ``apb_paddr[4]`` by
68.9 ps and 14 pins of the input stream by 1.7 to 7.8 ps. Setup, output and clock arcs are the same. The port
checks moved by more than 0.5 ps at eight ports, each toward flat timing: ``apb_paddr[4]`` and seven pins of the
input stream, whose slow-corner hold had read up to 7.1 ps pessimistic for the same reason.

Results
-------

``make views`` and ``make check-top-timing`` at both grades, on the release layout. The figures are top minus flat
for the hold of ``apb_paddr[4]``, and they are the same at 160 and 140 MHz.

========  =================  =================  ===========================  ===========================
corner    committed SDC,     committed SDC,     without drivers, before      without drivers, after
          before             after
========  =================  =================  ===========================  ===========================
slow      -60.1 ps           -1.6 ps            -52.5 ps                     +0.3 ps
typical   -40.9 ps           -1.4 ps            -36.6 ps                     -0.1 ps
fast      -24.8 ps           -1.2 ps            -22.0 ps                     -0.1 ps
========  =================  =================  ===========================  ===========================

The largest difference of the 308 port checks at the slow corner fell from -60.1 to -6.2 ps under the committed
SDC (``m_axis_tdata[16]`` setup, which is the ``clk_core`` term) and from -52.5 to -2.8 ps without drivers. Both
grades' checks pass with no port listed as open, so the row left signoff/pending. ``make check-views`` passes.
Against the release run's sign-off report at 160 MHz, flat timing still equals every port figure that the report
gives. A view build without the model settings stops before it writes a model.

Not checked: the committed views in views/release-2.1/ were not written again, and no sign-off run was made,
since the layout did not change.
