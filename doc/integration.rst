Sunbird-RIC integration notes
=============================

The SoC carries four instances of Sunbird-RIC, one for each receive channel of the radar. Each instance is the same
hardened block, with separate input and output streams, APB slave and resets. The instances share no state, so they
can be clocked from common clock nets and reset together or one at a time. Each one sits between the decimation
filter of its channel, which abuts its west edge, and a range-FFT accelerator east of it across a routing channel.

The pins follow the data flow, with input on the west edge and output on the east edge, and the instances are
placed without rotation. The die is 2010.96 x 1005.48 um, fixed at the RTL freeze. Figures in these notes come
from run release-2.3 unless another run is named. Release 2.3 is release 2.2's design with four repairs of the
RTL, laid out anew in the same outline and pins and signed off at both speed grades (Release 2.3 below). Release
2.2 was release 2.1's design with a new register clock tree (Release 2.2 below). Release 2.1 was one new
layout of a smaller design with the same behaviour at every port (Release 2.1 below).
Release 2.0 was one new layout of release 1.4's design, signed off at two speed grades: 160 MHz and 140 MHz
(Release 2.0 below). Release 1.4 was
a new layout, from the source, of release 1.3's design (Release 1.4 below). Release 1.3 was a metal-only ECO of
release 1.2's layout, which added one status bit.

Release 2.3 replaces release 2.2 in place at either grade. The SoC retimes it with release 2.3's views of its
grade, since a new layout moves the clock insertion and the register arrivals (Release 2.3 below).

Release 2.2 replaced release 2.1 in place at either grade. The SoC retimes it with release 2.2's views of its
grade, since its clock insertion moved by 0.24 ns (Release 2.2 below).

Release 2.1 replaced release 2.0 in place at either grade, retimed with release 2.1's views of its grade
(Release 2.1 below).

Release 2.0 replaces release 1.4 in place at 140 MHz, and serves SoCs whose ADC delivers 40 MSPS at 160 MHz. The
SoC times it with the views of its grade (Release 2.0 below).

Release 1.4 replaced release 1.3 in place. On the workload it takes 58.1 mW and idle 5.37 mW (release 1.3: 58.5
and 5.45 mW), and timing closes with +0.570 ns of setup and +0.095 ns of hold (run release-1.4). The SoC times it
with its own views (Release 1.4 below).

Release 1.2 replaced release 1.1 in place, with the same outline and pins, and added two things:

- A memory test of all five SRAM macros at speed, started and read over APB (Memory test below). While it runs
  the core pipeline is held in reset, and afterwards the block behaves as after a core reset.
- 420 spare cells in 14 clusters for metal-only fixes (Spare cells below).

Power on the workload is 58.5 mW and idle 5.45 mW (release 1.1: 59.3 and 5.25 mW). Timing closes with +0.572 ns
of setup and +0.074 ns of hold. Release 1.1 replaced release 1.0 in place. Its outline and every signal and supply pin (name, layer, shape and
position) equal those of release 1.0's LEF, and ``make check-views`` fails on any difference. It differs from
release 1.0 in power and timing only:

- Clock gating throughout: 5,915 of the 6,057 registers (97.7%) sit behind one of 53 clock gates, 44 on
  ``clk_core`` and 9 on ``pclk`` (``make check-clock``). The gates close while no sample is in flight, and an
  idle block makes no memory access. The output is the same, bit for bit.
- Power: 59.3 mW on the workload (63.1 mW at release 1.0) and 5.25 mW idle (37.1 mW), Power below.
- Liberty: the block is implemented, signed off and modelled on the kit's standard-cell Liberty, revision 0.1.4.
  Release 1.0 was signed off on the platform's copy, revision 0.1.3, on which release 1.1 gives +0.743 ns of
  setup and +0.105 ns of hold slack (run platform-lib-01).
- The clock insertion delays below moved by up to 88 ps, because the register tree's root now stands beside
  the clock port.

Pins
----

Every signal pin is a 0.72 x 0.2 um shape on the die edge, on Metal3 on the west and east edges and on Metal2 on
the north edge. The south edge has no pins. Positions below are pin centres from the routed DEF of run routed-02
(SHA-256 19aee721), which release 1.1 keeps for every pin, with the origin at the south-west corner of the die. A range gives the first and last pin of
the group.

In release 1.0 the pins were placed within the span of each side next to the cells that use them, so the bits
of a bus are not in index order. Since that release the floorplan fixes every pin where the LEF of release 1.0
has it (*Floorplan*, Pins), so a later layout keeps the outline and every pin and drops in its place. That LEF
is the reference for the position of each bit.

West edge, Metal3, x = 0 to 0.72 um:

====================================  =====  ===================  ====================================
ports                                 dir    y (um)               function
====================================  =====  ===================  ====================================
``s_axis_tdata[31:29]``               in     175.14 to 176.82     unread
``s_axis_tdata[27:16]``               in     188.58 to 209.58     input Q
``s_axis_tdata[11:0]``                in     190.26 to 207.90     input I
``s_axis_tvalid``                     in     193.62               beat valid
``s_axis_tlast``                      in     198.66               last beat of a chirp
``s_axis_tdata[28]``, ``[15:12]``     in     822.78 to 830.34     unread
====================================  =====  ===================  ====================================

East edge, Metal3, x = 2010.24 to 2010.96 um:

=============================  =====  ===================  ===========================================
ports                          dir    y (um)               function
=============================  =====  ===================  ===========================================
``m_axis_tlast``               out    262.50               tlast of the input beat
``m_axis_tdata[31:16]``        out    268.38 to 341.46     output Q
``m_axis_tdata[15:0]``         out    301.98 to 376.74     output I
``m_axis_tvalid``              out    322.14               beat valid
=============================  =====  ===================  ===========================================

North edge, Metal2, y = 1004.76 to 1005.48 um, from the west:

=============================  =====  ===================  ===========================================
ports                          dir    x (um)               function
=============================  =====  ===================  ===========================================
``scan_in[7:0]``               in     6.24 to 12.96        chain inputs, bit 7 westmost, 0.96 um apart
``apb_pwdata[31:30]``          in     13.92, 14.88         unread
``apb_prdata[31:0]``           out    261.60 to 496.80     APB read data
``scan_out[7:0]``              out    275.04 to 293.28     chain outputs
``apb_pready``                 out    427.68               APB ready
``apb_penable``                in     429.60               APB access phase
``apb_pwdata[18:0]``           in     431.52 to 505.44     APB write data
``pclk``                       in     432.48               APB clock
``apb_psel``                   in     433.44               APB select
``apb_pwrite``                 in     465.12               APB write
``apb_paddr[11:0]``            in     470.88 to 482.40     APB byte address
``apb_pslverr``                out    492.96               APB error
``presetn``                    in     529.44               APB reset
``test_mode``                  in     541.92               test mode
``rst_core_n``                 in     547.68               core reset
``apb_pwdata[29:19]``          in     555.36 to 564.96     unread
``clk_core``                   in     578.40               core clock
``scan_en``                    in     579.36               scan shift enable
=============================  =====  ===================  ===========================================

The unread inputs have no load inside the block, and the SoC may tie them or connect its full buses.

Supply pins:

=======  ==========  ======  =======  ========  ==========================  ======================
net      layer       straps  width    pitch     strap centres, x (um)       extent, y (um)
=======  ==========  ======  =======  ========  ==========================  ======================
``VSS``  TopMetal1   27      2.2 um   75.6 um   24.18 to 1989.78            0 to 1005.48
``VDD``  TopMetal1   26      2.2 um   75.6 um   61.98 to 1951.98            0 to 1005.48
=======  ==========  ======  =======  ========  ==========================  ======================

The straps run north-south over the whole height of the die, each ``VDD`` strap 37.8 um east of a ``VSS`` strap.
In this kit TopMetal1 is routed vertically and TopMetal2 horizontally. The SoC runs its grid east-west on
TopMetal2 across the block and joins it to the block with TopVia2 arrays at every crossing of a TopMetal2 strap
with a TopMetal1 strap of the same net. TopMetal2 belongs to the SoC. The block has no shape on TopMetal2 or
TopVia2 (none in the routed DEF or the GDS of routed-06), so the SoC may route TopMetal2 anywhere over the block.
The LEF obstructs Metal1 to Metal5 over the whole outline and holds only the supply straps on TopMetal1
(Building the views). Inside the block, Metal1 rails and Metal5 straps carry the supply down from TopMetal1
(*Floorplan*, Power grid).

Ports, budgets and neighbours
-----------------------------

===============  =====  ========  ================  ==================================================================
interface        side   clock     budget            neighbour and assumed load
===============  =====  ========  ================  ==================================================================
input stream     west   clk_core  input 3.2 ns      decimation filter, abutting, drives each input from its output
                                                    register through a ``sg13g2_buf_4``
output stream    east   clk_core  output 3.6 ns     range-FFT accelerator across a channel, 40 fF a pin (300 um of
                                                    Metal2 to Metal4 and one ``sg13g2_buf_4`` input)
APB              north  pclk      8 ns in and out   SoC APB interconnect, 20 fF on each output
clocks, resets   north                              SoC clock and reset distribution, driven like a ``sg13g2_buf_4``
test             north  both      a fifth of the    test controller, 20 fF on ``scan_out``
                                  chain's period
===============  =====  ========  ================  ==================================================================

The input and output delays are the SoC's share of each period. The decimation filter's clock-to-output and the
wire to the block must fit in 3.2 ns, and the channel route plus the accelerator's setup in 3.6 ns, both against
``clk_core`` at the registers. Neither stream has backpressure, and the accelerator must take an output beat in
every cycle in which ``m_axis_tvalid`` is high. The derivation of the loads and drivers is in the constraints
note (*Constraints*, Drivers and loads).

Each instance decodes a 12-bit byte address. The SoC gives each instance a separate APB select and 4 KB window, and
the register map is the same in all four.

Clocks
------

=============  ===========  ===============  ========================================================
clock          functional   scan shift       use
=============  ===========  ===============  ========================================================
``clk_core``   160 or 140   25 MHz           streams, processing pipeline, core half of the handshake
               MHz
``pclk``       50 MHz       25 MHz           APB register file, APB half of the handshake
=============  ===========  ===============  ========================================================

The two clocks have no phase relation, and the block assumes none. The only crossing is the configuration
handshake, and the SoC must not add a path between the domains. Each clock pin is the root of a clock tree inside
the block, one for ``clk_core`` across the block and a small one for ``pclk`` in the north-west corner.

The stream ports are timed against ``clk_core`` and the APB ports against ``pclk``, each as delivered at the clock
pin of the block. Where the SoC derives ``pclk`` by division, it must deliver the divided clock (or a phase of it)
at the ``pclk`` pin, never the undivided clock with an enable. The budgets count from the clock's mean arrival at
the block's registers, so the SoC balances its neighbours' clocks against that arrival.

Insertion delay from the clock pin to the registers, run release-2.3 (one tree, so the same at both grades):

==========  ===========================  ===============  =========  =========  ===============
clock       corner                       insertion (ns)   mean (ns)  skew (ns)  sign-off mean
                                                                                (ns)
==========  ===========================  ===============  =========  =========  ===============
clk_core    slow, 1.08 V, 125 C          1.664 to 1.872   1.772      0.208      1.704
clk_core    typical, 1.20 V, 25 C                                               1.113
clk_core    fast, 1.32 V, -40 C          0.761 to 0.853   0.817      0.092      0.768
pclk        slow, 1.08 V, 125 C          0.722 to 0.865   0.796      0.143      0.756
pclk        typical, 1.20 V, 25 C                                               0.482
pclk        fast, 1.32 V, -40 C          0.313 to 0.381   0.348      0.068      0.327
==========  ===========================  ===============  =========  =========  ===============

The first three figures of each row are printed by ``make check-clock`` from the flow's final timing reports,
which cover the slow and fast corners only, over all 5,355 ``clk_core`` and 274 ``pclk`` registers. The last
column is the mean clock arrival that the sign-off command reports for each corner, the typical one included.
The two means are computed separately and differ by up to 68 ps. The Liberty views carry each tree's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, but not the mean arrival that the port budgets
count from (Building the views). The committed views are built from the layout of release 2.3. The minimum is
the earliest clock pin of the block, near the root of the tree, where the memories' clocks are tapped by design
0.94 to 1.22 ns ahead of the mean register at the slow corner (*Floorplan*, Clock tree). The SoC therefore
balances its tree on the maximum and on the register arrivals above.

``pclk`` runs at 50 MHz in the functional mode, no slower and no faster, at either grade. A configuration
handshake crosses both domains, and the pending set must be loaded within 79 core cycles of a chirp start (*Sunbird-RIC specification*,
Chirps, tracks and configuration). The register note derives every mixed-clock bound for both grades, in
simulation and in silicon (*Registers and configuration handshake*, Handshake times). The silicon figures, and the
slowest ``pclk`` at which each still holds, are:

.. list-table::
   :header-rows: 1

   * - bound
     - 140/50 MHz
     - 160/50 MHz
     - holds down to ``pclk``, 140 / 160 MHz
   * - pending set loaded, handshake idle
     - 18 cycles
     - 20 cycles
     - 48.3 / 47.9 MHz
   * - pending set loaded behind a running handshake, against the 79-cycle deadline
     - 41 cycles
     - 47 cycles
     - 49.8 / 49.1 MHz (the deadline itself 20.9 / 24.0 MHz)
   * - whole handshake, start to idle
     - 26 cycles
     - 30 cycles
     - 49.6 / 48.5 MHz
   * - pending set loaded at core reset exit, edges after the release
     - 48
     - 50
     - 48.3 / 47.9 MHz
   * - STATUS.out_saturated after a clipped beat, no handshake running
     - 79.3 ns
     - 77.5 ns
     - 50 MHz (2 ``clk_core`` plus 3 ``pclk`` periods and 5 ns)
   * - STATUS.out_saturated after a clipped beat, behind a running handshake
     - 245.0 ns
     - 245.0 ns
     - 50 MHz (grows with the ``pclk`` period)
   * - STATUS.beat_overflow after a dropped beat, no handshake running (from edge 32 after the release for a
       beat dropped after a core reset or a memory test before the reset-exit handshake starts)
     - 79.3 ns
     - 77.5 ns
     - 50 MHz (2 ``clk_core`` plus 3 ``pclk`` periods and 5 ns)
   * - STATUS.beat_overflow after a dropped beat, behind a running handshake
     - 245.0 ns
     - 245.0 ns
     - 50 MHz (grows with the ``pclk`` period)
   * - STATUS.beat_overflow after a beat dropped in the cycle in which a handshake starts
     - 252.1 ns
     - 251.3 ns
     - 50 MHz (grows with the ``pclk`` period)
   * - memory test, pipeline held
     - 25.64 us
     - 22.43 us
     - any (3,589 core cycles)
   * - memory test, busy after the starting write
     - 25.78 us
     - 22.56 us
     - 50 MHz
   * - reset guard, first start after a core reset
     - 235.7 ns
     - 206.3 ns
     - 13.0 / 14.9 MHz

Each cycle figure is exact at 50 MHz and holds only a little below it. The figures come from
``make -C tests/unit/control bounds CORE_PERIOD_NS=7.1428`` and ``6.25``, and the control unit bench reaches the
simulation figures at both grades (``make -C tests/unit/control both``).

Streams and latency
-------------------

Every accepted input beat gives exactly one output beat, 1024 ``clk_core`` cycles later and in the same phase of
its four-cycle slot. That is 256 sample periods from beat to beat, for every sample and whatever its phase, with
bypass set or not. The range-FFT sequencer can rely on it. Nothing else produces an output beat. An empty slot,
or a second beat in one slot, which is dropped and sets ``beat_overflow``, shows as a gap 1024 cycles later. The
port-level rules are in the interface note (*Sunbird-RIC interface*, Stream protocol).

The testbench measures every beat against this rule. On the workload of run routed-06 it gave 4.0 cycles a sample
and a latency of 256 sample periods at minimum and maximum.

After a core reset, ``m_axis_tvalid`` stays low until the first beat accepted after the release has passed the
delay. No beat from before the reset reaches the output.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``presetn`` the ``pclk`` domain. Both are active low and may be
driven asynchronously. Assertion takes effect at once, and each release passes a two-flop synchronizer inside the
block, so the SoC need not synchronize them. A release takes effect only while the clock of its domain runs.
The testbench holds ``rst_core_n`` for 8 ``clk_core`` cycles and ``presetn`` for about four ``pclk``
periods, and the control unit bench also applies core resets of 2 ns. We ask the SoC to hold each reset for at
least 8 cycles of its clock.

Either reset may be asserted alone at any time, in mid-traffic included. The specification states what each does
(*Sunbird-RIC specification*, Resets), and the interface note what is seen at the ports (*Sunbird-RIC interface*,
Resets at the ports). In short, a core reset loses the samples in flight, and an APB reset loses the register
contents and clears COMMIT, while the core keeps its set.

The two resets need no order. At power-up we expect this sequence:

#. Assert both resets with both clocks running, ``scan_en`` and ``test_mode`` at 0.
#. Release ``presetn``. ``apb_pready`` rises at the third ``pclk`` edge at which ``presetn`` is sampled high, and
   a transfer started earlier waits for it.
#. Write a configuration set, with COMMIT set last.
#. Release ``rst_core_n``. The reset-exit handshake loads the committed set by edge 48 after the release at
   140 MHz, and by edge 50 at 160 MHz, with ``pclk`` at 50 MHz.
#. Start the input stream. A beat in cycle 0, the first cycle after the synchronized release, is accepted.

If ``rst_core_n`` is released first, the set is loaded at the first chirp start instead, because the first chirp
start after a core reset always requests a handshake. Software that resets the APB side alone must write and
commit the set again, or the core keeps its present set for every later chirp.

Configuration from software
---------------------------

The register map, the handshake and its bounds are in the register note (*Registers and configuration handshake*),
and the cases in which requests meet are in the interface note (*Sunbird-RIC interface*, Requests that meet). As
software sees them:

- To change the configuration, software clears COMMIT, writes a complete set and then sets COMMIT. A handshake
  takes no set while COMMIT is 0, so the core never sees a half-written set.
- The committed set is taken at the reset exit of the core, or at a chirp start that comes at least 256 slots after
  the previous chirp start. Each unit switches to it when the first sample of that chirp reaches it, so every chirp
  is processed with one set, and samples of the previous chirp finish with theirs.
- A chirp that starts less than 256 slots after the previous one keeps the previous chirp's set. The hold counts
  from every chirp start, so a train of close chirps takes no new set until a pause.
- Each closed chirp sends its status with a chirp count. To read it, software reads STATUS, then TRACK0, TRACK1
  and TRACKS, then STATUS again, and reads them again if ``chirp_count`` has moved.
- Transfers have no wait states once the APB side is out of reset. An unmapped or misaligned address and a write
  to a read-only register complete with ``apb_pslverr`` = 1 and no effect.
- From release 1.3, STATUS bit 2 (``out_saturated``) is set when the subtractor clips an output beat, and is
  cleared by writing 1 to it. It is set at most 245 ns after the clipped beat leaves the block at either grade
  with ``pclk`` at 50 MHz, also for the last beats before the stream stops, so software that needs it for a
  burst reads it that long after the burst's last beat. A bypassed chirp never sets it. The rules are in the
  register note (*Registers and configuration handshake*, Saturation flag).
- STATUS bit 0 (``beat_overflow``) is set within the same 245 ns of a dropped beat, also after the last
  handshake of a burst. A beat dropped in the cycle in which a handshake starts takes up to 252.1 ns (251.3 ns at
  160 MHz), and one dropped after a core reset or a memory test before the reset-exit handshake starts counts
  from edge 32 after the release (*Registers and configuration handshake*, Overflow flag).

Test mode and scan
------------------

=================  ===========  ==========  ===================================================================
mode               ``scan_en``  test_mode   effect
=================  ===========  ==========  ===================================================================
functional         0            0           normal operation, resets released through the synchronizers
scan shift         1            1           every clock gate forced open, reset ports drive the flops directly
=================  ===========  ==========  ===================================================================

Every flip-flop of the function is a scan flop. Eight chains are stitched in layout, and chain i runs from
``scan_in[i]`` to ``scan_out[i]``. In run routed-06 they hold 6,443 flops, and all eight shift in the simulator
(``make scan-check``):

=======  ==========  ===================================
chains   clock       flops each
=======  ==========  ===================================
0 to 6   clk_core    881 or 882
7        pclk        273
=======  ==========  ===================================

- One load takes 882 shift cycles, 35.3 us at 25 MHz. Both clocks shift at 25 MHz, and shift mode met its timing
  in run routed-06 with a setup slack of 3.784 ns and a hold slack of 0.074 ns.
- The chain lengths follow the netlist and can change with a new synthesis. The chain report of the release
  (``build/flow/reports/scan_chains.txt``) lists each chain's clock, length and end flops.
- The scan ports have a fifth of their chain's period as input and output delay (8 ns in shift), and
  ``scan_out`` drives 20 fF.
- ``scan_en`` and ``test_mode`` are static within a mode and must be held at 0 in the functional mode.
- After scan the rings and registers hold shifted data, and the memories may have been written. The SoC must
  assert both resets before functional use, and after that no word written before the reset is ever used.
  Both resets are asserted no later than the edge at which ``test_mode`` falls, so that no functional cycle
  runs on the shifted data.
- An RTL simulation of the SoC shows no chains, because ``scan_out`` is tied low in the RTL and ``scan_in`` is
  unread. The RTL's assertions rest while ``scan_en`` or ``test_mode`` is 1 and while their own reset is
  asserted, so a simulation of shift and capture, left in the order above, is not stopped by them.

Scan does not reach these parts:

- The five SRAM macros are on no chain and have no bypass. The registers that drive their inputs and those that
  capture their outputs are scan flops, but the path through each macro, from its address, data and enable pins
  to its outputs, is tested only by a memory test. In capture the output registers load whatever the array holds.
- The latches inside the 61 clock gate cells (50 on ``clk_core``, 11 on ``pclk``) are on no chain. In shift
  ``scan_en`` holds every gate open, and a gate's enable is seen only through the registers that it clocks.
- The functional arm of each reset synchronizer's mux is not exercised, because ``test_mode`` sends the reset
  ports past the synchronizers.
- The 28 spare flops (Spare cells) are on no chain and on no clock tree, with their clock tied low.

No test patterns were generated, and capture with ``test_mode`` = 1 and ``scan_en`` = 0 was not simulated, so the
fault coverage of scan is not known (*Verification*, Scan shift).

The memory test below reaches every array at speed through the macros' BIST pins, so the arrays that scan
does not reach are tested on request over APB.

Memory test
-----------

Each instance tests its five SRAM macros at speed on request over APB. The test is March C- with three elements
for the write bit mask, 14 operations a word on every word and bit, through the macros' own BIST pins, and it
reports a pass or a fail for each macro with the first failing address and bit (*Sunbird-RIC specification*,
Memory test). It needs no port beyond the APB and the clocks, and the SoC's four instances can be tested together.

Procedure for each instance:

1. Stop the input stream. Beats that arrive during the test are dropped, and the output carries no beat.
2. If the status of the last chirp is wanted, read it first. The test resets the core pipeline, and the chirp
   count starts again at 0.
3. Write MTEST_CTRL = 0x00001F01 (all five macros, start). Other select values test fewer macros in the same time.
4. Poll MTEST_STATUS until busy (bit 0) is 0. The test takes 3,589 ``clk_core`` cycles, 25.6 us at 140 MHz and
   22.4 us at 160 MHz, for any nonzero selection, and busy falls a few ``pclk`` cycles later.
5. Read MTEST_STATUS: done (bit 1) must be 1 and aborted (bit 2) 0. Bits 12:8 give a pass and bits 20:16 a fail
   for each selected macro. If a fail is set, MTEST_RESULT gives the first failing macro (bits 2:0), address
   (bits 15:8) and lowest failing bit (bits 20:16), with bit 31 set.
6. Restart the input stream. No reset is needed. The first chirp is processed like the first chirp after a core
   reset, with the configuration committed on the APB side.

=====  ====================================  =========================
macro  instance                              content
=====  ====================================  =========================
0      ``u_frame_buffer.u_frame_ram``        frame buffer
1      ``u_spectrogram.u_spectrum_ram0``     spectrogram, even frames
2      ``u_spectrogram.u_spectrum_ram1``     spectrogram, odd frames
3      ``u_overlap_add.u_overlap_ram``       overlap buffer
4      ``u_raw_delay.u_delay_ram``           raw delay
=====  ====================================  =========================

- Writing MTEST_CTRL with inject (bit 1) set makes every selected macro fail at inject_address (bits 31:24) and
  inject_bit (bits 20:16), which checks the compare and result path on a good part.
- A start while busy is 1 is ignored. A core reset during a test ends it with done and aborted set. An APB reset
  ends it without a result. ``test_mode`` ends it with done and aborted set.
- ``scan_en`` holds every macro idle, so a scan shift can't write an array, but it leaves the test and its
  registers undefined. Both resets must follow any scan operation before the memory test is used.
- The test is not a retention test and does not test the macros' second ports beyond what the block uses (port
  A's read path and port B's write path of the two-port macros).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The SRAM macros' array and periphery supplies are
joined to ``VDD`` inside the block.

- The block's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um with VDD and VSS 37.8 um
  apart, over the whole height of the die (Pins). The SoC connects its grid to them from TopMetal2.
- TopMetal2 belongs to the SoC and may cross the block anywhere. The block's signals use Metal1 to Metal5 only,
  and its internal grid uses Metal1 rails and Metal5 straps.
- The specification's limit on static IR drop is 3% of the supply on each rail for this block, measured from
  its TopMetal1 pins to any cell at the workload's activity. The drop of the SoC's grid, package and pads down to
  those pins comes on top and is the SoC's to budget.
- As its own margin, the design keeps the block's drop under 1.5% a rail, half the specification's limit, so
  that the SoC can afford a drop of its own above the block without a change to the block's grid.

The sign-off run measured a static drop of 0.24% (2.84 mV) on the worse rail at the workload's activity (run
routed-06), well inside both figures (0.13% at release 1.1). The analysis fed each rail from all of its
TopMetal1 pin shapes as ideal sources (78 for ``VDD`` and 81 for ``VSS``).

================================  ===============  ===============  ===============================================
figure                            value            run              note
================================  ===============  ===============  ===============================================
power on the workload             58.5 mW          routed-06        clock tree 8.9 mW, macros 4.0 mW (59.3 mW at
                                                                    release 1.1, 63.1 mW at release 1.0)
power while idle                  5.45 mW          power-idle-03    clock tree 2.1 mW, registers 1.6 mW, macros
                                                                    none (5.25 mW at release 1.1)
static IR drop, worse rail        0.24%, 2.84 mV   routed-06        at the workload's activity
================================  ===============  ===============  ===============================================

Both power figures are at the typical corner (1.20 V, 25 C) with activity from a zero-delay simulation, so glitch
power is left out. The workload figure is the mean over the testbench's ``workload`` run, four chirps of 512 samples
at one sample every four cycles with short gaps between them. The idle figure covers a stretch of the ``idle_gap``
run with both clocks running, no sample in flight and every activity clock gate closed (``make power-idle``). The
block has no power-down mode of its own. While idle the engine's gates are closed and no ring is read or
written, so what remains is mostly the clock tree down to the gates and the 154 registers that the
specification leaves on the free clocks (*Sunbird-RIC specification*, Clock gating). runs/routed-06.rst gives
both figures by class of cell and by unit against release 1.1, with a line for the memory test, and
runs/power-idle-02.rst those of release 1.1 against release 1.0.
Four instances draw four times these figures.

Spare cells
-----------

The block carries 420 spare cells for a metal-only fix, in 14 clusters spread over the standard-cell area where
the logic is densest (*Floorplan*, Spare cells). Every cluster holds four sg13g2_inv_1, two sg13g2_inv_2, four
sg13g2_nand2_1, four sg13g2_nor2_1, two sg13g2_mux2_1, two sg13g2_buf_1, two sg13g2_buf_2 and two
sg13g2_dfrbp_1, with one free sg13g2_tielo and one free sg13g2_tiehi, and the tie cells that hold the spares'
inputs.

- A spare is named ``spare_<cluster>_<kind>_<n>``, and the clusters are numbered from the west. Tie cells take
  the kinds ``tielo`` and ``tiehi``, the free one first (``spare_4_tielo_0``).
- Every input is held by a tie cell of the spare's own cluster, RESET_B high and every other pin low, with at
  most eight pins on a tie cell. Every output is open.
- A spare flop has its clock and data held low and its reset held high. It is on no scan chain and on no clock
  tree, so an ECO that uses one connects its clock and reset as well as its data.
- To use a spare, its input pins are taken off the tie net and connected to the new signals, in metal only. The
  cells do not move, and the free tie cells give an ECO its constant levels.

The table is generated from the routed DEF of release 1.4 by ``make spare-table``, with each cluster's centre,
the mean of its cells' centres. Release 1.4 uses none of the 420 spares:

.. include:: spare_clusters.rst

.. image:: images/routed_units.png

The picture shows the routed layout of release 1.4 with its registers shaded by their unit and the other standard
cells by the unit of the registers or memory pins that they feed, the spare cells in black, and the power grid
and wires left out. ``make doc-picture`` draws it. Release 1.3's picture, with the spares of its ECO ringed, is
doc/images/routed_units_eco.png.

Release 2.3: four repairs of the RTL
------------------------------------

Release 2.3 keeps release 2.2's outline, pins, layers, grid, slots, flow and clock tree structure, and repairs
four rules that the RTL broke. Each changes what software or an SoC simulation sees, and nothing else at the
ports:

- MTEST_RESULT now names the lowest failing selected macro after any earlier test, whatever its selection.
- A core reset near the end of a memory test leaves MTEST_STATUS and MTEST_RESULT with either the test's result
  or the aborted answer. The aborted answer comes 32 cycles after the release of the core reset.
- STATUS.beat_overflow is set within 245 ns of a dropped beat, also after the last handshake of a burst, and
  within 252.1 ns (251.3 ns at 160 MHz) of one dropped in the cycle in which a handshake starts. A beat dropped
  before the reset-exit handshake starts counts from that start (Clocks above, and *Registers and configuration
  handshake*, Overflow flag).
- The RTL's assertions rest in scan shift and capture. The SoC asserts both resets no later than ``test_mode``
  falls (Test mode and scan).

The LEF's pins still equal release 1.0's (``make check-views``), so an instance of release 2.2 can be swapped
for release 2.3 in place. The new layout moves the clock insertion and the register arrivals: the ``clk_core``
tree's mean arrival at the slow corner is 1.704 ns at sign-off (release 2.2: 1.807 ns) and 0.768 ns at the fast
corner (0.809). An SoC must therefore retime the block with release 2.3's views at either grade.

Which views an SoC reads:

=================  =============================================  ============================================
``clk_core``       timing models and SDC                          sign-off configuration
=================  =============================================  ============================================
160 MHz            views/release-2.3/160/ (slow, typical, fast    signoff/sunbird_ric_160.toml
                   Liberty; func and shift SDC)
140 MHz            views/release-2.3/140/                         signoff/sunbird_ric.toml
=================  =============================================  ============================================

Release 2.3 at each grade (runs release-2.3 and power-idle of the same layout):

========================  ==========================  ==========================
figure                    160 MHz                     140 MHz
========================  ==========================  ==========================
setup, slow corner        +0.181 ns (2.2: +0.299)     +1.073 ns (2.2: +1.192)
hold, fast corner         +0.007 ns (2.2: +0.039)     +0.007 ns (2.2: +0.039)
workload power            64.64 mW (target 65.0;      56.62 mW (target 57.0;
                          2.2: 64.70)                 2.2: 56.68)
clock trees               9.02 mW (target 8.5;        7.91 mW (2.2: 7.80)
                          2.2: 8.90)
idle power                5.85 mW (target 5.6;        5.13 mW (target 4.95;
                          2.2: 5.85)                  2.2: 5.12)
========================  ==========================  ==========================

The other handshake bounds are unchanged, since the ``pclk`` tree's structure and the handshake are release
2.2's.

Release 2.2: the register clock tree
------------------------------------

Release 2.2 keeps release 2.1's RTL, outline, pins, layers, grid and slots, and gives ``clk_core`` a register
tree planned from the floorplan (*Floorplan*, Clock tree): an inverter beside the port, a trunk to the centre of
the band, an H of equal arms to taps at the four column groups and the control area, and inverter trees below the
taps. Nothing changes at the ports, and the LEF's pins still equal release 1.0's (``make check-views``), so an
instance of release 2.1 can be swapped for release 2.2 in place.

Which views an SoC reads:

=================  =============================================  ============================================
``clk_core``       timing models and SDC                          sign-off configuration
=================  =============================================  ============================================
160 MHz            views/release-2.2/160/ (slow, typical, fast    signoff/sunbird_ric_160.toml
                   Liberty; func and shift SDC)
140 MHz            views/release-2.2/140/                         signoff/sunbird_ric.toml
=================  =============================================  ============================================

The new tree moves the clock insertion and the register arrivals: the ``clk_core`` tree's mean arrival at the
slow corner is 1.807 ns at sign-off, against 1.564 ns in release 2.1 (the insertion table above), and 0.809 ns
at the fast corner (0.689). The memories' clocks lead the mean register by 0.95 to 1.21 ns at the slow corner.
An SoC must therefore retime the block with release 2.2's views at either grade. The timing models are now
written with each input of a gate timed alone, as sign-off times it, and agree with flat timing within 10 ps at
every port, ``apb_paddr[4]`` included (Building the views).

Release 2.2 at each grade (runs release-2.2 and power-idle of the same layout):

========================  ==========================  ==========================
figure                    160 MHz                     140 MHz
========================  ==========================  ==========================
setup, slow corner        +0.299 ns (2.1: +0.264)     +1.192 ns (2.1: +1.157)
hold, fast corner         +0.039 ns (2.1: +0.104)     +0.039 ns (2.1: +0.104)
workload power            64.70 mW (target 65.0;      56.68 mW (target 57.0;
                          2.1: 66.73)                 2.1: 58.46)
clock trees               8.90 mW (target 8.5;        7.80 mW (2.1: 9.40)
                          2.1: 10.73)
idle power                5.85 mW (target 5.6;        5.12 mW (target 4.95;
                          2.1: 6.34)                  2.1: 5.56)
========================  ==========================  ==========================

The handshake bounds are unchanged, since the RTL and the ``pclk`` tree are release 2.1's.

Release 2.1: area recovery
--------------------------

Release 2.1 recovers cell area in release 2.0's outline, pins, layers and grid, and is signed off at both grades
on one new layout. Nothing changes at the ports: the register map, the port budgets in nanoseconds, the latency
of 256 sample periods, the stream and APB protocols, the reset rules and the memory test's cycles (3,589 at
both grades, 22.4 us at 160 MHz and 25.6 us at 140 MHz) are those of release 2.0, and the LEF's pins still equal
release 1.0's (``make check-views``), so an instance of release 2.0 can be swapped for release 2.1 in place.

Inside, the tracker's position histories now live in unused words of the frame buffer's macro, the synthesis
window is applied where the overlap buffer is read, the five memory test engines share one sequence, and
registers that held no information of their own are gone (*Area recovery*). The block starts at 53.33% of its
core (release 2.0: 57.43%) and places 712,698 um2 of cells (797,955).

Which views an SoC reads:

=================  =============================================  ============================================
``clk_core``       timing models and SDC                          sign-off configuration
=================  =============================================  ============================================
160 MHz            views/release-2.1/160/ (slow, typical, fast    signoff/sunbird_ric_160.toml
                   Liberty; func and shift SDC)
140 MHz            views/release-2.1/140/                         signoff/sunbird_ric.toml
=================  =============================================  ============================================

The new layout moves the clock insertion and the register arrivals: the ``clk_core`` tree's mean arrival at the
slow corner is 1.564 ns at sign-off, against 1.246 ns in release 2.0 (the insertion table above), and the
memories' clocks lead the mean register by 0.81 to 1.18 ns. So an SoC must retime the block with release 2.1's
views at either grade, and not reuse release 2.0's.

Release 2.1 at each grade (run release-2.1):

========================  ==========================  ==========================
figure                    160 MHz                     140 MHz
========================  ==========================  ==========================
setup, slow corner        +0.264 ns (2.0: +0.102)     +1.157 ns (2.0: +0.995)
hold, fast corner         +0.104 ns (2.0: +0.070)     +0.104 ns (2.0: +0.070)
workload power            66.73 mW (goal 68.5;        58.46 mW (goal 60.0;
                          2.0: 65.86)                 2.0: 57.70)
idle power                see runs/release-2.1.rst    see runs/release-2.1.rst
========================  ==========================  ==========================

The configuration handshake and its crossing are unchanged, so the handshake bounds of both grades, and the
slowest ``pclk`` at which each holds, are those of the table in Clocks above; the control unit bench ran again at
both ratios with the release 2.1 RTL and passed.

Release 2.0: the 160 MHz grade
------------------------------

Release 2.0 is the design of release 1.4, laid out once more and signed off at two ``clk_core`` periods: 6.25 ns
(160 MHz, 40 MSPS) and 7.1428 ns (140 MHz, 35 MSPS). The RTL, the register map, the port budgets in nanoseconds,
the latency of 256 sample periods and ``pclk`` at 50 MHz are those of release 1.4. The outline, every pin (from
release 1.0's LEF), the layers, the macros, the bit slices, the 420 spare cells in 14 clusters, the grid, the
clock gating, the memory test and the eight chains are as before, and the LEF still equals release 1.0's
(``make check-views``), so an instance of release 1.4 can be swapped for release 2.0 in place.

Which views an SoC reads:

=================  =============================================  ============================================
``clk_core``       timing models and SDC                          sign-off configuration
=================  =============================================  ============================================
160 MHz            views/release-2.0/160/ (slow, typical, fast    signoff/sunbird_ric_160.toml
                   Liberty; func and shift SDC)
140 MHz            views/release-2.0/140/                         signoff/sunbird_ric.toml
=================  =============================================  ============================================

The LEF (views/release-2.0/sunbird_ric.lef), the GDS, the netlists and the parasitics are one set for both grades.
Each grade's timing models and SDC are written at its own period. The models' tables span each grade's slew
limit (0.625 and 0.7 ns), and the SDC differs in the ``clk_core`` period and the scan ports' budgets, a fifth of
the period; the stream and APB budgets are the same nanoseconds at both grades. An SoC reads the folder of the
grade it clocks the block at.

The new layout moves the clock insertion and the register arrivals: the ``clk_core`` tree's mean arrival at the
slow corner is 1.246 ns at sign-off, against 1.506 ns in release 1.4 (the insertion table above). So an SoC must
retime the block with release 2.0's views at either grade, and not reuse release 1.4's.

Release 2.0 at each grade (run release-2.0):

========================  ==========================  ==========================
figure                    160 MHz                     140 MHz
========================  ==========================  ==========================
setup, slow corner        +0.102 ns                   +0.995 ns
hold, fast corner         +0.070 ns                   +0.070 ns
workload power            65.86 mW (goal 68.5)        57.70 mW (goal 60.0)
idle power                5.59 mW (goal 10), run      4.90 mW (goal 10), run
                          power-idle-05               power-idle-06
========================  ==========================  ==========================

The handshake bounds of both grades, and the slowest ``pclk`` at which each holds, are in the table of Clocks
above; the memory test takes 22.4 us at 160 MHz and 25.6 us at 140 MHz.

Release 1.4: the flag folded and laid out anew
----------------------------------------------

Release 1.4 carries release 1.3's design, STATUS.out_saturated included, with its changes folded into the
source, and lays it out anew with the whole flow in release 1.2's floorplan. The outline, every pin (from release
1.0's LEF), the macros, the bit slices, the 420 spare cells, the grid, the clock gating, the memory test and the
eight chains are as before, and the LEF still equals release 1.0's (``make check-views``), so an instance of
release 1.3 can be swapped for release 1.4 in place.

The new layout moves the clock insertion and the register arrivals (the insertion table above against release
1.2's), so the SoC must time release 1.4 with its own views, in views/release-1.4/, and not with those of
release 1.3. The port budgets and the register map are unchanged.

Other changes that the SoC sees:

- The flag's three registers are ordinary scan flops on the chains and behind their clock gates, so scan reaches
  all 6,446 registers (release 1.3 listed them as a scan loss).
- A buffer beside the ``pclk`` port drives the roots of the ``pclk`` tree, which stood 475 to 674 um from the
  port. The port net is now about 20 um long, and the timing models and flat timing differ by at most 3.8 ps for
  the driving cell of the committed SDC (``make check-top-timing``, which now holds that term within 5 ps).
- Every mixed-clock bound is given for 140/50 MHz and for 160/50 MHz (the table above). The saturation flag is
  set within 245 ns at either grade.

Release 1.3: saturation flag by ECO
-----------------------------------

Release 1.3 is commit 86151bd, and this section describes its layout. Its make targets (``make eco-*``) exist
only at that commit.

Release 1.3 adds STATUS bit 2, ``out_saturated``, as a metal-only ECO on the routed database of release 1.2.
The bit is set when the subtractor clips either component of an output beat, reaches STATUS through a
handshake of its own within 9 ``clk_core`` plus 13 ``pclk`` periods, and is cleared by writing 1 to it (register
note, Saturation flag). Nothing else changes at the ports or in the register map.

Every cell of release 1.2 stays where it is, fill and tie cells included, and no cell is added, removed or
resized. The outline, every pin (name, layer, shape, position and order) and the supply pins are those of
release 1.2, and the LEF of release 1.3 still equals release 1.0's (``make eco-check-views``), so an instance of
release 1.2 can be swapped for release 1.3 in place. Its views are in views/release-1.3/.

The patch uses 24 of the 420 spare cells, in clusters 4, 5, 8, 10 and 13, and leaves 396:

=========  ========================================================================================
cluster    use
=========  ========================================================================================
13         two NAND2 that detect a clipped beat at the output register's load, one repeater
10, 8      one repeater each, which carry the clipped beat 1.4 mm west to the handshake
5          the saturation request flop and its logic, the control gate enable, the start term, the
           STATUS flag flop with its set and clear, and the read path of bit 2; a repeater that gives
           a load of a full core reset leaf its own buffer
4          the saturation mark flop beside the status transfer register, and its repeater
=========  ========================================================================================

The three flops are spare sg13g2_dfrbp_1 cells renamed to the registers of the patched RTL
(``u_config_sync.saturation_wanted``, ``u_config_sync.saturation_transfer`` and ``u_apb_regs.out_saturated``).
They are not scan flops and are on no chain, so scan reaches 6,443 of the block's 6,446 registers. The faults that
only these three flops observe or control are not covered by scan (*Verification*, Release 1.3).

The masks that changed are those of Metal1 to Metal5 and Via1 to Via4. Metal1 and Via1 change because every
standard-cell pin is on Metal1, so each new connection lands on a spare's pin through a Via1. Metal2 to Metal5
and Via2 to Via4 carry the 56 rerouted nets, among them the 1.4 mm clipped-beat net, and five nets that the
router moved beside them. TopVia1, TopMetal1 and every layer below Metal1 (the base layers) are unchanged, as
the sign-off command's frozen check holds. The grid's special wiring is unchanged too: ``scripts/compare_grid.py``
(in ``make eco-checks``) finds every special wire of VDD and VSS equal to release 1.2's, and the sign-off grid
check passes.

Timing, power and the gated share against release 1.2 are in the README's release 1.3 table, in runs/eco-03.rst
and in runs/release-1.3.rst. Setup is +0.572 ns as at release 1.2, hold +0.071 ns against +0.074 ns, workload power
58.5 mW and idle power 5.45 mW as at release 1.2, and 97.6% of the registers sit behind a clock gate.

Known limitations and open items
--------------------------------

==============================================  =======================================================  ============
item                                            figure                                                   run or state
==============================================  =======================================================  ============
memory test                                     March C- with mask elements on all five macros over      closed
                                                APB; intra-word coupling not claimed, no retention test
scan fault coverage                             no patterns generated, capture not simulated             open
all-pass round trip at ``ENGINE_WIDTH`` 14      up to 77 units of the 16-bit output over the stated      round-trip-01
                                                full-scale set (22 at 16, 16 at 18) against the model
                                                check's bound of 16, an expected failure of that check
tracker                                         crossing ridges masked again from the frame after each   tracker-01
                                                crossing (4 of 4), no line on the old ridge at a chirp
                                                boundary (0 of 4 pairs)
DRC                                             clean on the kit's main and extra rules; density not     routed-06,
                                                checked, no metal fill in the GDS                        drc-extra-03
static IR drop                                  0.24% from ideal sources on every TopMetal1 pin          routed-06
mutants over all modules                        25 of 30 caught, 26 asked: open on five survivors that   routed-06
                                                change no output, so release 1.2 is not signed off at
                                                the release bars
starting utilization                            57.7% in the outline frozen at 54%                       routed-06
==============================================  =======================================================  ============

- At ``ENGINE_WIDTH`` 14 the window, transform, inverse, synthesis and overlap-add chain restores full-scale input
  within 77 units of the 16-bit output (4.8 input steps), against 22 at width 16 and 16 at 18. These are the worst
  over a stated set of inputs with steady tones (run round-trip-01), not a bound for every input. The model check
  keeps the test with its bound of 16 and runs it as an expected failure. Every bench run is bit-exact with the model, so the
  figure is a property of the arithmetic, not a fault of the RTL.
- The tracker follows at most two ridges in a chirp. A track that loses a peak shared with a stronger ridge gets no
  second choice, so a weak ridge that crosses a strong one slowly can close its track, and the free search opens
  it again once the ridges part. A ridge of a new chirp inside the old chirp's gates opens its track up to two
  frames late. Neither case was seen in the ``tracking`` run. A new track starts without velocity, so a ridge that
  moves more bins a frame than the gate width is held only with a wider gate. Chirps must be at least 64 samples
  long, because a shorter one replaces the closing lines of the chirp before it (*Ridge detector and tracker*,
  Tracks and Chirp boundaries).
- Sign-off DRC ran the kit's 590 main rules, as it does for a block of over 10,000 cells. A second run on release
  1.2's layout with the extra rules enabled ran 862 rules (run drc-extra-03), as drc-extra-02 did on release
  1.0's; release 1.1's layout had no such run. Both found no violation. Both treat the
  SRAM macros as black boxes, and neither checked density. The block carries no metal fill, so the SoC's fill and
  density check must cover its area.
- The IR analysis takes every TopMetal1 pin shape as an ideal source. Real bumps reach the block through the
  SoC's TopMetal2 grid, so the figure is optimistic against the SoC's supply.
- The sign-off mutant check caught 25 of 30 mutants over all modules, one short of its bar, and 15 of 20 in
  control logic (run routed-06). The five survivors over all modules are those of release 1.1 and change no
  output (*Verification*, Coverage and mutants), but the command's proof of each ends undecided, so the item
  stays open in signoff/pending.
- The gating of release 1.1 took the start utilization to 55.2%, and the memory test and the spare cells of
  release 1.2 to 57.7%, in the outline that was sized at 54% at the RTL freeze and is held for the SoC.
- The memory clocks arrive 24 to 28 ps later than at release 1.1 (0.378 to 0.750 ns at the slow corner), and
  their lead over the mean register is 0.75 to 1.12 ns (0.81 to 1.18 at release 1.1). Every path into and out of
  the macros meets timing in run routed-06.

Hand-off views
--------------

=======================  ======================================================================================
view                     content
=======================  ======================================================================================
GDS                      the routed block with the SRAM macros merged in
LEF                      abstract with the signal pins on the block edges, Metal1 to Metal5 obstructed and the
                         TopMetal1 supply straps as pins
Liberty                  timing models of the functional mode at the slow (1.08 V, 125 C), typical (1.20 V,
                         25 C) and fast (1.32 V) corners
netlist                  gate-level Verilog of the routed block with the scan chains stitched, with and without
                         supply pins
SPEF                     parasitics of the routed block at the three corners
SDC                      the functional and scan shift constraints of the block, as read on the routed block
placement script         the script that places the bit-slice registers in their columns and row bands, with its
                         slot table
slot report              the distance of each bit-slice register from its slot after routing
=======================  ======================================================================================

``make views`` writes every view into ``build/flow/views/`` from the routed database, and ``make views-commit``
keeps the LEF, the Liberty models and the SDC in ``views/``. The SoC takes pin positions and timing from these
files, and the tables above describe the layout of run routed-06.

Building the views
------------------

``make views`` builds every view of the block from the routed database and its DEF, netlist and GDS. From
release 2.0 the layout views (abstract, netlists, parasitics, GDS and slot table) are one set, in
``$(FLOW_DIR)/views/`` (``build/flow/views/`` by default), and each speed grade gets a folder of its own,
``views_160/`` and ``views_140/``, with copies of the layout views beside its timing models and SDC, which are
written at the grade's ``clk_core`` period (6.25 and 7.1428 ns). ``make check-views`` checks each grade's
folder whole. Once the layout exists it takes about a minute, most of it in the extraction. Its stamp holds the content of the layout, the SDC files, the view script, the make recipe
itself and the settings that they read, so the views are built again when one of these changes and at no other
time. ``make views-commit`` copies the small views into ``views/release-2.0/``: the LEF once, and each grade's
Liberty and SDC into ``views/release-2.0/160/`` and ``views/release-2.0/140/``. Each grade's sign-off
configuration holds its committed copies and the LEF equal to the ones just built, so the copies must be made
again after every change of the layout.

=============================  ==========================================================================  =========
file                           content                                                                     committed
=============================  ==========================================================================  =========
``sunbird_ric.gds``            the routed block with the cells and SRAM macros merged in (the flow's GDS)
``sunbird_ric.def``            the routed block (the flow's DEF)
``sunbird_ric.lef``            abstract of class BLOCK                                                     yes
``sunbird_ric_slow.lib``       timing model at 1.08 V, 125 C                                               yes
``sunbird_ric_typical.lib``    timing model at 1.20 V, 25 C                                                yes
``sunbird_ric_fast.lib``       timing model at 1.32 V (cells at -40 C, SRAM macros at -55 C)               yes
``sunbird_ric.v``              the routed netlist without fill cells and supply pins
``sunbird_ric_power.v``        the same netlist with ``VDD`` and ``VSS`` as ports and on every instance
``sunbird_ric_slow.spef``      parasitics of the slow corner
``sunbird_ric_typical.spef``   parasitics of the typical corner
``sunbird_ric_fast.spef``      parasitics of the fast corner
``sunbird_ric_func.sdc``       constraints of the functional mode, as read on the routed block             yes
``sunbird_ric_shift.sdc``      constraints of the scan shift mode, as read on the routed block             yes
``bitslice.tcl``               the bit-slice placement script
``bitslice_slots.tsv``         its slot table
``slot_report.txt``            the slot report of this layout, as ``make slot-report`` wrote it
``manifest.txt``               the size and SHA-256 of every other file
=============================  ==========================================================================  =========

Each committed view begins with a comment saying that ``make views`` generated it and ``make views-commit``
copied it.

For release 1.2, ``make views`` on commit 7bfe585 (run routed-06) wrote these files, as its manifest gives them.
The SHA-256 is cut to its first 16 digits here, and ``manifest.txt`` has it whole.

============================  ==========  ================
file                               bytes  SHA-256 (first 16)
============================  ==========  ================
``bitslice.tcl``                  26,722  863e5d69da206415
``bitslice_slots.tsv``           392,908  969ae0ce40735fd8
``slot_report.txt``                1,437  843c8015b9c8533e
``sunbird_ric.def``           54,654,819  865948895dedbeda
``sunbird_ric.gds``           58,116,670  cedcffbbfcb6229f
``sunbird_ric.lef``               82,234  d8378facf9307057
``sunbird_ric.v``              6,315,879  2f8f3544e9336b0f
``sunbird_ric_fast.lib``         444,337  90670dd237bc654c
``sunbird_ric_fast.spef``     51,838,856  3e0178ab1556c787
``sunbird_ric_func.sdc``         108,405  5ac94e181e2e0463
``sunbird_ric_power.v``        7,702,288  41009666235bb886
``sunbird_ric_shift.sdc``        108,393  927785802b7c507d
``sunbird_ric_slow.lib``         444,022  77a918bd6e19fdc5
``sunbird_ric_slow.spef``     51,838,856  c2a0b778baf4fcb8
``sunbird_ric_typical.lib``      441,695  222c61dd41cf4266
``sunbird_ric_typical.spef``  51,838,853  25d8d8747a741f07
============================  ==========  ================

Abstract:

- The signal pins are the DEF's pin shapes, on Metal2 along the north edge and on Metal3 on the west and east
  edges. Metal1 to Metal5 are obstructed over the whole outline.
- The abstract writer also obstructs TopMetal1 over the whole outline, because the supply straps use it. The
  view script removes that obstruction, so TopMetal1 holds the ``VDD`` and ``VSS`` straps as pins and nothing
  else, and the SoC may route between them. TopMetal2 holds no shape and no obstruction.

Timing models:

- Each corner is written in a session of its own with only that corner's libraries loaded, the cells and both
  SRAM macros. The typical corner takes the files beside the slow ones.
- The SDC behind the models is a copy of the committed one without the ``set_driving_cell`` lines
  (``$(FLOW_DIR)/timing_model_sdc/``). With the driver left in, the driver of the clock port would be counted
  into every arc.
- The router times each input of a gate alone in these sessions, as sign-off does. By default it takes two
  inputs that carry one signal, such as a bit and its inverse, as switching together, and shortens the early
  edge. Release 2.1's models were written that way and gave ``apb_paddr[4]`` 52.5 ps less hold slack than flat
  timing at the slow corner, through one ``sg13g2_a221oi_1`` that takes the bit and its inverse (run
  top-timing-01).
- The models are of the functional mode. Ports that no path of that mode reaches have no arc: ``scan_en`` and
  ``test_mode``, which are held at 0, and the unread inputs ``s_axis_tdata[15:12]``, ``s_axis_tdata[31:28]``
  and ``apb_pwdata[31:19]``. Each arc keeps its early values in a second group with an ``sdf_cond``, and each
  clock pin carries the insertion delay of its tree (``min_clock_tree_path`` and ``max_clock_tree_path``).
- The delay arcs hold no derate, so a top must derate the block's cell delays as it derates its own. Without
  that derate the output slacks of the top-level check came out about 90 ps better than flat timing at the slow
  corner.
- The port budgets count from the mean clock arrival at the block's registers (*Constraints*, Port budgets),
  which a model cannot carry. A top that times the block by its model must add that arrival to each input delay
  and take it from each output delay. The top-level check measured it on the layout of the table below:

  ========  ========================  ========================
  corner    ``clk_core`` (ns)         ``pclk`` (ns)
  ========  ========================  ========================
  slow      1.608                     0.744
  typical   1.039                     0.468
  fast      0.712                     0.309
  ========  ========================  ========================

- ``rst_core_n`` and ``presetn`` are bounded with ``set_max_delay -ignore_clock_latency`` in the block. A model
  holds the clock tree inside its recovery arcs, so at the top that bound reads looser by about the insertion
  delay, 1.1 ns for ``rst_core_n`` at the slow corner. The SoC must time its reset distribution to the block's
  pins against the block's own bound of half the ``clk_core`` period.

Parasitics: OpenROAD extracts the DEF once with the platform's OpenRCX rules, as sign-off does, after setting
the cut resistances of the technology LEF again. The flow's RC settings leave the wire estimate's cut resistances
in the layout, a tenth of the LEF's, and the router's own extraction of the same layout gave net capacitances a
median 6.5% above OpenRCX's and up to twice as high. The typical SPEF is that extraction. The slow and fast files
are the same extraction with the capacitance unit scaled to 1.12 and 0.88 pF, the corners that sign-off extracts,
with the same resistance at every corner. A reader must honour the multiplier of ``*C_UNIT``, as OpenSTA does.

SDC: the router reads the committed SDC of each mode on the extracted layout at the slow corner and writes it
out. Wildcards are expanded, and the port delays name the reference pin that was chosen from the routed clock
arrivals, so the file reads on the routed netlist with no other script.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads every view in the tool that the SoC would use and fails on a missing view, a read
with a warning or an error, or any of these:

- the manifest does not list exactly the files of the folder, or a size or SHA-256 differs;
- a committed view does not begin with its generated-by comment, or the copied slot report does not say PASS;
- the slow and fast SPEF differ from the typical one in anything but the capacitance unit, or the units do not
  fall from slow to fast;
- a driver with loads is not annotated by the SPEF of a corner;
- a port of the netlist is missing as a pin of the LEF or of a Liberty file, a pin has no port, or a port that
  the flat design times against ``clk_core`` or ``pclk`` has no arc to that clock;
- the insertion delay of a clock does not fall by a fifth or more from slow to typical to fast, as it would in
  a model written with several corners loaded;
- a signal pin of the LEF lies off Metal1 to Metal5, a supply pin lies off TopMetal1, an obstruction lies on
  any layer but Metal1 to Metal5, or anything lies on TopVia2 or TopMetal2;
- the LEF and the DEF differ in pin names, layers, sides or shape positions, or in the outline;
- the LEF differs from the LEF of release 1.0 in CLASS, FOREIGN, ORIGIN, SIZE, SITE or SYMMETRY, or in any pin's
  name, direction, use, port layers or rectangles, supplies included;
- the GDS has another top cell or outline, any shape on TopVia2 or TopMetal2, or TopMetal1 shapes that are not
  exactly the LEF's supply pins;
- the netlist with supplies has other ports or instances than the netlist, or an instance without ``VDD`` and
  ``VSS``.

``make check-top-timing`` instantiates the block in a one-instance top whose ports are the LEF's pins. The top is
linked to the LEF abstract and the Liberty model of a corner, and it takes the committed SDC as the flat design
reads it, with the clocks, case analysis, drivers, loads and derates unchanged. Each port delay loses its
reference pin and is moved by that pin's clock arrival in the flat design, and exceptions on inner pins are left
to the model. The worst setup and hold slack of every port is then compared with flat timing of the routed
netlist with the SPEF of the same corner, once with the copy of the SDC behind the models and once with the
committed SDC. Both comparisons are held. The check fails on a port check that one side has and the other lacks,
or on a difference over 10 ps, which under the committed SDC is counted from the clock-port term below. With
``SIGNOFF_RUN`` naming a sign-off run of the same layout, as ``make signoff`` does, the flat session of the
committed SDC takes that run's port delays, so that each budget counts from the same reference pin, and each
worst path that the run's report gives at a port must equal the flat slack of that port within 5 ps. The models,
the flat timing, the sign-off run and the flow all read the kit's standard-cell Liberty, revision 0.1.4.

Under the committed SDC the clock ports are driven by ``sg13g2_buf_4`` like every other input. In the top that
cell drives the model's clock pin, one lumped capacitance as large as the whole port net, and the model takes the
cell's slew as an ideal edge at its pin, to which its arcs add the port wire's own delay and slew. In the flat
design the far end of the port net sits behind the wire's resistance, so the cell sees less load and the tree's
first buffers get a faster edge. The registers of the clock therefore get their clock later in the top, and every
port of that clock moves with them: input setup and output hold gain the early term, input hold and output setup
lose the late term. The check measures this clock-port term at every register as its arrival with the port given
the slew of the top's clock pin as an ideal edge and no drivers, plus the arrival at the top's clock pin, minus
its arrival in the flat design with the driving cell. Each port must lie within 10 ps of the range that the term
takes over the registers of its clock. The term follows the model's load, so the top's load on each clock port
must also equal the flat port net's within 1%, since a wrong pin capacitance would otherwise pass as a term. A
load 1% off moves the term by about 2 ps.

``pclk`` has no buffer beside its port. At the slow corner the port drives 0.090 pF of wire to the four first
buffers of its tree, 475 to 674 um from the pin, and the model's pin carries 0.1127 pF. The driving cell gives the
top's pin 0.147 ns and a 0.195 ns slew. In the flat design its edge reaches the four buffers at 0.159 to 0.165 ns
with a 0.200 to 0.202 ns slew, while the model, adding the wire's own 21 to 26 ps and 40 to 49 ps of slew, has it
there at 0.168 to 0.172 ns with a 0.235 to 0.243 ns slew. That is 8 to 9 ps at the buffers' inputs, and the slower
edge adds about 14 ps through them, which gives the late term of 22.8 to 23.5 ps. ``clk_core`` has its root buffers
beside the port on 2.5 fF of wire, so its term stays under 4 ps. Every committed difference over 10 ps is at an APB
or chain 7 port, which are timed against ``pclk``, and is this term, apart from the slow hold of
``s_axis_tdata[0]`` (-10.1 ps), which is the model's own -6.3 ps and the late term of ``clk_core``. Less the term,
no port differs from its figure without drivers by more than 1.3 ps, so the data ports' own driving cells, whose
input buffers stand at their pins, add next to nothing.

At release 1.1 (run routed-05) the same four buffers stood 109 to 387 um from the pin and the ``pclk`` pin carried
0.0761 pF. The late term was 10.6 to 13.5 ps at the slow corner, hence the 13 ps of that release. At release 1.2
the 273 ``pclk`` registers, 50 more than before, stand on average about 190 um further south and 130 um further
east, and the tree's first buffers followed them.

Results on the layout of run routed-06 (DEF SHA-256 ``86594889``), against that run's sign-off report, over the
308 port checks of each corner (top minus flat, largest difference):

==========  ====================================  ====================================  ====================================
corner      SDC without drivers                   committed SDC                         committed SDC, less the term
==========  ====================================  ====================================  ====================================
slow        -6.9 ps, ``s_axis_tdata[0]`` hold     -23.7 ps, ``scan_out[7]`` setup       -6.3 ps, ``s_axis_tdata[0]`` hold
typical     -3.9 ps, ``apb_paddr[0]`` setup       -20.6 ps, ``apb_paddr[2]`` hold       -4.8 ps, ``apb_paddr[0]`` setup
fast        -1.8 ps, ``s_axis_tdata[2]`` hold     -19.4 ps, ``apb_prdata[0]`` setup     -2.2 ps, ``apb_paddr[8]`` setup
==========  ====================================  ====================================  ====================================

The clock-port terms over the registers of each clock, in ps:

==========  ================  ================  ==================  ==================
corner      ``pclk`` early    ``pclk`` late     ``clk_core`` early  ``clk_core`` late
==========  ================  ================  ==================  ==================
slow        +19.5 to +20.0    +22.8 to +23.5    +3.1                +3.8
typical     +18.2 to +18.7    +21.0 to +21.5    +2.2 to +2.3        +2.9
fast        +15.6 to +16.6    +19.0 to +20.0    +1.8                +2.3
==========  ================  ================  ==================  ==================

An SoC that drives ``pclk`` through a cell as weak as the SDC's sees the same lumped pin. Its input setup and
output hold at the APB and chain 7 ports then read up to 20 ps better than the layout's, and its input hold and
output setup up to 24 ps worse, so the SoC times the block with the views and an SDC without drivers on the clock
ports, or drives ``pclk`` from a strong buffer at the pin.

Flat timing equals the sign-off run's port figures exactly at every corner (the worst input setup, output setup
and output hold that its report gives), since it takes that run's port delays and so the same reference pins.
``make check-views`` and ``make check-top-timing`` pass with all of their checks (run routed-06). The model
is pessimistic by up to 6.9 ps on the hold of the input stream's pins at the slow corner, which the SoC may take
as margin.

A model with the setup arc of ``s_axis_tdata[0]`` removed failed with that port's late check missing at the slow
corner, as did a LEF with the TopMetal1 obstruction put back and one pin moved by a track in ``make
check-views``. A slow model whose ``pclk`` arcs follow the clock pin's slew at 70% of their rate, unchanged at an
ideal edge, passed without drivers and failed under the committed SDC at 160 APB and chain 7 port checks, up to
29 ps outside the term. Before the committed comparison was held, that model passed, and its largest printed
difference fell to 10.1 ps. A slow model with the ``pclk`` pin capacitance of release 1.1 failed the load check.

Not checked:

- The GDS beyond its top cell, outline and top two metals. DRC, LVS and antennas are sign-off's.
- The port slacks of the scan shift mode, for which no model is written.
- The reset ports' late checks, which the model cannot hold (above).
- The model with drivers other than those of the SDC.
- The placement script and the slot table, which are copied as they are.
- The netlist with supplies beyond its ports, instances and supply connections.
