trial-160-01: the release 1.4 layout's flow at 6.25 ns, to global route
=======================================================================

``make trial-160`` at commit 236b172 ran synthesis and the layout flow of release 1.4 at a core period of
6.25 ns (``CORE_PERIOD=6.25``), in build/synth_160 and build/flow_160, in the same floorplan and with the same
settings as the 140 MHz layout: scan flops and chains, clock gates, the 5% derates and the 200 ps setup and
50 ps hold uncertainty of the constraints, and the slew limit of 0.625 ns. It stopped after global route, as
planned. Nothing was changed for it. The figures are the flow's own, at the slow corner with global-route
parasitics (flow/report_paths.tcl); sign-off has not timed this layout.

Result
------

::

   stage 6_global_route, corner slow, parasitics global_routing, propagated clocks
   setup WNS 0.000 ns, TNS 0.000 ns, failing endpoints 0
   endpoints under 0.200 ns by class
   class multiplier         endpoints     12  worst    0.117 ns  from u_fft_engine.u_stage4.result_re_q[14]$_DFF_PP0_/Q  to u_fft_engine.u_multiplier2.tree_sum_im_q[21]$_DFF_PP0_/D
   class clock_gate_enable  endpoints      0
   class sram_read          endpoints      0
   class sram_write         endpoints      0
   class port               endpoints      0
   class crossing           endpoints      0
   class other              endpoints      0

=====================================  =======================  =======================
figure                                 140 MHz (release 1.4)    160 MHz trial
=====================================  =======================  =======================
synthesis estimate                     met, +0.006 ns           missed by 0.68 ns
synthesized cells                      36,973                   37,341
design area after global route         1,221,250 um2 (62%)      1,233,216 um2 (62%)
worst setup, flow                      +0.705 ns (routed)       +0.117 ns (global route)
failing endpoints                      0                        0
clk_core insertion, slow               1.43 to 1.57 ns          1.66 to 1.80 ns
=====================================  =======================  =======================

No endpoint fails at global route, so the table of classes counts the endpoints inside the flow's setup margin
of 0.2 ns instead: all twelve are the FFT engine's second complex multiplier, from stage 4's result register
(and one from the twiddle register) into the carry-save tree's sum and carry registers. The worst path has 28
cells between its two registers: two inverters that repair inserted for the stage result's fan-out, and the
partial product and tree logic. Clock gate enables, memory reads and writes, ports and crossings all keep more than 0.2 ns.

Memories
--------

Each read is captured by a register beside its macro. The slow-corner clock-to-output seen on the worst read
of each macro is 5.43 ns (the single-port delay memory) and 5.56 ns (the dual-port ones), inside the
5.25 to 5.57 ns of the macros' Liberty with the 5% late derate:

=============================  ==============  =====================  ============
macro                          read slack ns   clock to output ns     write slack
=============================  ==============  =====================  ============
u_frame_buffer.u_frame_ram     +1.213          5.558                  +2.243
u_overlap_add.u_overlap_ram    +1.242          5.557                  +2.153
u_raw_delay.u_delay_ram        +1.084          5.432                  +2.390
u_spectrogram.u_spectrum_ram0  +1.157          5.560                  +2.521
u_spectrogram.u_spectrum_ram1  +1.347          5.559                  +2.326
=============================  ==============  =====================  ============

The reads keep about 1.1 ns because the memories' clock branch leads the capture registers' clock by about
1.3 ns. The worst writes are the memory test engines' strobes.

What this sizes
---------------

The flow closes 6.25 ns at global route on this floorplan, with 0.12 ns left on the engine's multiplier
trees. Setup at 140 MHz reads 0.135 ns worse at sign-off than in the flow's routed report on the release 1.4 layout
(+0.705 ns against +0.570 ns), so the 160 MHz grade can expect its multiplier paths at or just below zero at
sign-off, and the first work of the next job is on those trees and their fan-out from the stage results. The
trial did not run detailed route, extraction, sign-off, power or hold at 6.25 ns.

Correction
----------

The layout flow of ``make trial-160`` read the netlist named by the parent make's exported ``NETLIST``, which was
build/synth/, the 140 MHz synthesis, and not build/synth_160. So this layout is the 7.1428 ns netlist repaired at
6.25 ns; the synthesized cells and the missed estimate in the table above are those of the 6.25 ns synthesis,
which no layout of this run used. runs/closure-01.rst lays out the 6.25 ns synthesis, and release 2.0 removed the
target.
