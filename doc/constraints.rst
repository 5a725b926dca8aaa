Constraints
===========

Sunbird-RIC has two clocks, ``clk_core`` (160 MHz or 140 MHz, by speed grade) for the whole processing pipeline and ``pclk`` (50 MHz) for
the APB register file, with no phase relation between them. Signals cross only through the configuration
handshake of ``ric_config_sync`` and the memory test handshake between ``ric_apb_regs`` and
``ric_memory_test_control``. We time two modes, functional and scan shift, each with a separate SDC file
(``flow/sunbird_ric_func.sdc`` and ``flow/sunbird_ric_shift.sdc``). Both set the periods and the test pins of
their mode and then read ``flow/sunbird_ric_common.sdc``, which holds everything else by clock and interface.
Synthesis, the router and sign-off read the same files.

Clocks and modes
----------------

The periods and uncertainties are those of the specification's limits. In shift mode both clocks run at
25 MHz.

The functional ``clk_core`` period belongs to the speed grade, so the constraints read it as ``CORE_PERIOD``
(``flow/sunbird_ric_grade.sdc``), which both modes source first. A file that reads the constraints without it
stops. The port budgets stay in nanoseconds at both grades, because the neighbouring blocks set them, so the
input and output paths keep 3.05 ns and 2.65 ns inside the block at 160 MHz.

From release 2.0 one layout serves both grades. The flow settings export 6.25 ns, so the layout is built and
repaired at the 160 MHz grade, and each sign-off configuration sets its grade's period among its modes' vars:
6.25 ns in ``signoff/sunbird_ric_160.toml`` and 7.1428 ns in ``signoff/sunbird_ric.toml``. The timing views are
written for each grade at its own period (``views/release-2.0/160/`` and ``views/release-2.0/140/``).

Synthesis maps at 7.1428 ns (``SYNTH_CORE_PERIOD``). It times with ideal clocks, so at 6.25 ns it counts the
memories' reads (5.4 to 5.6 ns from clock to output at the slow corner) and the output ports as misses that the
memories' early clock branch and the tree's latency remove in the layout, and it spends cells on them. Mapped at
6.25 ns, the layout met 6.25 ns at sign-off with 0.110 ns of setup and drew 68.33 mW at 160 MHz (run
closure-01); mapped at 7.1428 ns it met with 0.120 ns and drew 65.69 mW (run closure-02). The layout's repair
closes the difference against the 6.25 ns constraints.

========  ===============  ==========  =========================  ========================
clock     functional (ns)  shift (ns)  setup uncertainty (ns)     hold uncertainty (ns)
========  ===============  ==========  =========================  ========================
clk_core  6.25 or 7.1428    40.0        0.2                        0.05
pclk      20.0             40.0        0.6                        0.05
========  ===============  ==========  =========================  ========================

Each clock is created on the port of the same name.

Each mode holds the test pins, which are static within a mode, by case analysis:

==========  ================  ===========
pin         functional        shift
==========  ================  ===========
scan_en     0                 1
test_mode   0                 1
==========  ================  ===========

In shift mode every clock gate is forced open through its SCE pin and both resets reach the flops straight from
their ports. Neither reset is ever held by case analysis, and scan_en takes a different value in each mode, so
every path from them is timed in one mode at least.

Cell and net delays get a derate of 5% early and 5% late in both modes, the on-chip variation that the
specification asks of sign-off. The fanout limit of 8 is the kit's Liberty limit, repeated in the SDC so
that the router's repair sees it on every net. Slews are held to a tenth of the functional clk_core period,
rounded down to 25 ps, on every pin and output port in both modes (0.7 ns at 140 MHz and 0.625 ns at 160 MHz).
That is well inside the kit's 2.5 ns, so that repair buffers long wires behind small flops before timing repair
sees them. The SRAM outputs stay under 0.25 ns at their largest tabled load, so no macro
pin can break it.

Port budgets
------------

The budgets are the specification's and count from the mean arrival of the clock at the registers. The SDC
sources the procedures of the sign-off installation (``/opt/signoff/sdc.tcl``) and gives every delay
``[at_mean_arrival CLOCK]``, which is the plain clock before the clock tree and the register nearest the mean
arrival (as ``-reference_pin``) after it. The minimum delays of 0 keep the hold check at every clocked port.

=============  ===============================================  ========  ===========  ============
interface      ports                                            clock     input (ns)   output (ns)
=============  ===============================================  ========  ===========  ============
input stream   s_axis_tvalid, s_axis_tdata, s_axis_tlast        clk_core  0 to 3.2
output stream  m_axis_tvalid, m_axis_tdata, m_axis_tlast        clk_core               0 to 3.6
APB            apb_psel, apb_penable, apb_pwrite, apb_paddr,    pclk      0 to 8.0     0 to 8.0
               apb_pwdata, apb_prdata, apb_pready, apb_pslverr
scan, 0 to 6   scan_in[6:0], scan_out[6:0]                      clk_core  0 to T/5     0 to T/5
scan, 7        scan_in[7], scan_out[7]                          pclk      0 to T/5     0 to T/5
=============  ===============================================  ========  ===========  ============

The stream and APB budgets are the same in shift mode. The specification gives no tester timing, so the scan
ports get a fifth of their chain's period T (1.43 ns on clk_core and 4.0 ns on pclk in functional mode, 8.0 ns in
shift). That leaves most of the cycle for the wire between the north pins and the first or last flop of a
chain. Chains 0 to 6 shift on clk_core and chain 7 on pclk.

Drivers and loads
-----------------

The limits fix no driver or load. We chose what an integrator of this block would expect:

- Every input, the clocks included, is driven by sg13g2_buf_4. The decimation filter abuts the west edge and
  drives the stream inputs from its output register through a port buffer of that size. The SoC side of APB,
  scan and the clock distribution is assumed no stronger. A weaker driver would be unusual at a block port,
  and a stronger one would hide slow edges at the root of our clock trees.
- The output stream drives 40 fF. The range-FFT accelerator sits east across a channel, and we allow 300 um of
  route on Metal2 to Metal4. The technology LEF gives about 0.09 fF/um for a minimum-width wire on those layers
  (area plus both edges), which is 28 fF, plus 3.5 fF for a buf_4 input at the far end. The rest is margin for
  coupling to neighbouring wires, which the LEF figures leave out.
- APB outputs and scan_out drive 20 fF. The APB interconnect and the test controller are north of the block,
  and we allow 150 um of route (14 fF) and one gate input.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released through ``ric_reset_sync``. They have
an input delay of 0 on their clock, so that no input is left without a delay, but a
``set_max_delay -ignore_clock_latency`` of half the clk_core period bounds them instead (3.57 ns at 140 MHz and
3.125 ns at 160 MHz in functional mode, 20 ns in shift), and hold from them is not checked:

- In functional mode the raw reset reaches only the two flops of each reset synchronizer, which are placed near the
  north pins. The bound is therefore loose. The synchronized release is an ordinary recovery path on its clock.
- In shift mode ``test_mode`` sends the raw reset to every flop. The tester releases it while the clocks are
  held, and the first shift edge follows at least one shift period later, so half a period is enough.

Crossings
---------

Paths between clk_core and pclk are never cut as a whole. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` with hold cut, and any other path between the clocks stays timed as if
the clocks were related, where it fails at once. The bound is 5 ns for every crossing:

=======================================  ==================================  ===============  ==================
from                                     to                                  bound            scheme
=======================================  ==================================  ===============  ==================
clk_core (request, done)                 ``*.first_stage*/D`` on pclk        5 ns, no hold    synchronizer
pclk (acknowledge, test request)         ``*.first_stage*/D`` on clk_core    5 ns, no hold    synchronizer
``*.config_transfer*`` (pclk)            clk_core registers and clock gates  5 ns, no hold    qualified
``*.status_transfer*`` and               pclk registers and clock gates      5 ns, no hold    qualified
``*.saturation_transfer*`` (clk_core)
``u_apb_regs.test_select*`` and          clk_core registers and clock gates  5 ns, no hold    qualified
``u_apb_regs.test_inject*`` (pclk)
``u_memory_test_control.result_*``       pclk registers and clock gates      5 ns, no hold    qualified
(clk_core)
=======================================  ==================================  ===============  ==================

The transfer registers are loaded only by the handshake, and the receiving side reads them only after the
request or acknowledge has passed its two-flop ``ric_sync``. A transfer register is loaded one sender clock
before its request or acknowledge rises, which is 7.14 ns on clk_core and 20 ns on pclk. Its data reaches the
other side within 5 ns, so it is settled before the request or acknowledge even arrives at the first stage. The
same bound keeps the wire into each first stage short, so that most of the receiving period is left for the
first stage to resolve. The memory test's selection is written only while busy is 0, and the controller's result
only while done is low and never in the guard after a core reset (*Registers and configuration
handshake*, Memory test handshake), so each is read only after the request or done has passed its ``ric_sync``.

There is no multicycle path, and no false path inside one clock. The only hold checks that are cut are those
of the reset ports and of the crossings above.

Cells kept out of synthesis
---------------------------

=====================================  ==========================================================================
cells                                  reason
=====================================  ==========================================================================
sg13g2_sighold                         a bus keeper with no logic function
sg13g2_decap_*, sg13g2_fill_*,         physical cells, placed by the layout flow (also barred by the kit)
sg13g2_antennanp
sg13g2_lgcp_1                          a clock gate without a test enable. Every gate must take scan_en on SCE,
                                       so gates are sg13g2_slgcp_1 behind ``ric_clock_gate`` only.
sg13g2_sdf*                            scan flops, which the layout flow puts in place of the plain flops
sg13g2_dlygate4sd*                     delay cells, left for hold repair and for the clock tree's delay
                                       behind and in front of early gates (*Floorplan*, Clock tree)
sg13g2_dlh*, sg13g2_dll*               latches, which the design has none of. The layout flow may still place
                                       lockup latches between chains.
sg13g2_ebufn_*, sg13g2_einvn_*         three-state drivers, which the design has none of
=====================================  ==========================================================================

Every flop that synthesis may use (sg13g2_dfrbp_1 and _2, sg13g2_dfrbpq_1 and _2) has a scan twin with the same
reset. A register that resets to 1 is stored inverted in a flop with a clear, because the kit's only flop with a
set pin is a scan flop that its Liberty bars.
