Sunbird-RIC interface
=====================

Sunbird-RIC has an input stream and an output stream on ``clk_core``, an APB3 slave on ``pclk``, a reset for each
clock domain and the scan ports. Neither stream has backpressure. Every accepted input beat gives one output beat
1024 ``clk_core`` cycles later, and nothing else produces an output beat. All outputs are driven from
flip-flops.

Ports
-----

The budgets are those of the specification's limits, counted from the clock at the registers. The constraints
note (*Constraints*, Port budgets) gives the drivers and loads that go with them.

==================  =====  =====  ========  ===================  ======================================================
port                width  dir    clock     budget               meaning
==================  =====  =====  ========  ===================  ======================================================
``clk_core``        1      in                                    core clock, 140 MHz
``pclk``            1      in                                    APB clock, 50 MHz, asynchronous to ``clk_core``
``rst_core_n``      1      in     async     half a ``clk_core``  core reset, active low, asserted asynchronously,
                                            period               released through a two-flop synchronizer
``presetn``         1      in     async     half a ``clk_core``  APB reset, active low, asserted asynchronously,
                                            period               released through a two-flop synchronizer
``s_axis_tvalid``   1      in     clk_core  input 3.2 ns         a beat is presented in this cycle
``s_axis_tdata``    32     in     clk_core  input 3.2 ns         I in [11:0], Q in [27:16], two's complement, other
                                                                 bits ignored
``s_axis_tlast``    1      in     clk_core  input 3.2 ns         last beat of a chirp
``m_axis_tvalid``   1      out    clk_core  output 3.6 ns        an output beat is presented in this cycle
``m_axis_tdata``    32     out    clk_core  output 3.6 ns        I in [15:0], Q in [31:16], two's complement
``m_axis_tlast``    1      out    clk_core  output 3.6 ns        tlast of the input beat of this sample
``apb_psel``        1      in     pclk      input 8 ns           APB3 select
``apb_penable``     1      in     pclk      input 8 ns           APB3 access phase
``apb_pwrite``      1      in     pclk      input 8 ns           APB3 write
``apb_paddr``       12     in     pclk      input 8 ns           byte address
``apb_pwdata``      32     in     pclk      input 8 ns           write data
``apb_prdata``      32     out    pclk      output 8 ns          read data, 0 outside a read
``apb_pready``      1      out    pclk      output 8 ns          1 whenever the APB side is out of reset
``apb_pslverr``     1      out    pclk      output 8 ns          transfer error
``scan_en``         1      in     static                         1 in scan shift, forces every clock gate open
``test_mode``       1      in     static                         1 in test, the reset ports drive the logic directly
``scan_in``         8      in     both      a fifth of the       chain inputs, [6:0] on ``clk_core``, [7] on ``pclk``,
                                            chain's period       unread in the RTL
``scan_out``        8      out    both      a fifth of the       chain outputs, same order, tied low in the RTL
                                            chain's period
==================  =====  =====  ========  ===================  ======================================================

In the functional mode ``scan_en`` and ``test_mode`` must be held at 0. The reset bound is a maximum delay from
the port into the block (to the synchronizers in the functional mode, to every flop in scan shift), and the
reset ports have no hold check.

Stream protocol
---------------

Time is counted in ``clk_core`` cycles from cycle 0, the period that begins at the second rising edge at which
``rst_core_n`` is sampled high. A slot is four cycles, and slot k holds cycles 4k to 4k + 3.

Input rules:

- A beat is presented in cycle c when ``s_axis_tvalid`` is high during that period (sampled at its closing edge).
  It lies in slot floor(c / 4) with phase c mod 4 and becomes sample floor(c / 4) + 1.
- One beat a slot is accepted, on any phase. A second or later beat in the same slot is dropped. It sets the
  sticky ``beat_overflow`` status, changes no chirp flag even if it carries tlast, and gives no output. A dropped
  beat sends its own handshake, so STATUS.beat_overflow is set within the bound of out_saturated below, whatever
  follows the beat. A beat dropped in the cycle in which a handshake starts takes one core period more, and one
  dropped before the reset-exit handshake starts counts from that start.
- Slots without a beat are allowed anywhere, within a chirp and between chirps.
- ``s_axis_tlast`` marks the last beat of a chirp. The first accepted beat after the core reset or after an
  accepted beat with tlast starts the next chirp.
- Beats presented in cycle -1 or earlier, including every cycle in which the core reset is asserted, are ignored.

Output rules:

- The output beat of an accepted input beat in cycle c is presented in cycle c + 1024, in the same phase. Its
  tdata is sat16(raw x 16 - estimate), or raw x 16 with bypass, and its tlast is that of the input beat.
- ``m_axis_tvalid`` is low in every other cycle. An empty slot or a dropped beat therefore shows as a cycle
  without a beat 1024 cycles later.
- ``m_axis_tdata`` and ``m_axis_tlast`` carry no meaning while ``m_axis_tvalid`` is low.
- Output beats can fall in adjacent cycles (phase 3 of one slot and phase 0 of the next), as their input beats
  did.

Example:

================  =====  ===========  ======  ======================================
input beat cycle  tlast  slot, phase  sample  output beat
================  =====  ===========  ======  ======================================
1027              0      256, 3       257     cycle 2051
1028              0      257, 0       258     cycle 2052
1029              0      257, 1       none    none (dropped, sets ``beat_overflow``)
1035              0      258, 3       259     cycle 2059
1036              1      259, 0       260     cycle 2060, with tlast
================  =====  ===========  ======  ======================================

A chirp start requests a configuration handshake if the previous chirp start was at least 256 slots earlier.
The first chirp start after a core reset always does. The set then in use for the chirp is described in the
specification (*Sunbird-RIC specification*, Chirps, tracks and configuration).

APB
---

The APB side is an APB3 slave with a 12-bit byte address and 32-bit data.

- A transfer has one setup and one access cycle. ``apb_pready`` is 1 whenever the APB side is out of reset, so
  there are no wait states then.
- ``apb_prdata`` and ``apb_pslverr`` are registered at the edge that ends the setup phase, so a read returns the
  register as it was at that edge. Both are 0 outside a transfer.
- A write takes effect at the edge that ends its access phase.
- An unmapped address, an address with ``apb_paddr[1:0]`` other than 0, and a write to ID, TRACK0, TRACK1,
  TRACKS, MTEST_STATUS or MTEST_RESULT complete with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. A
  write to STATUS completes without error, and only its bits 0, 1 and 2 act (write 1 to clear). Bit 2 was
  added by the release 1.3 ECO.
- A write to MTEST_CTRL while MTEST_STATUS.busy is 1 completes without error and has no effect.
- Bits outside the listed fields read as 0 and ignore writes.

The register map below is that of the register note (*Registers and configuration handshake*, Register map).

.. include:: registers.rst
   :start-after: ignore writes.
   :end-before: APB access

To change the configuration, software clears COMMIT, writes a complete set and then sets COMMIT. The set is taken
by the next configuration handshake (core reset exit, or a chirp start at least 256 slots after the previous one),
and each unit switches to it when the first sample of the next chirp reaches it. A handshake takes nothing while
COMMIT is 0.

To read a chirp status, software reads STATUS and, if chirp_count has changed, TRACK0, TRACK1 and TRACKS, and then
STATUS again. If chirp_count has moved meanwhile, it reads them again. Every new chirp status sets status_new. A
status sent by a configuration handshake alone is marked not new and changes only beat_overflow.

STATUS.out_saturated (bit 2, added by the release 1.3 ECO) is set when the subtractor clips either component of
an output beat, and is cleared by writing 1 to it. A clipped beat sends its own handshake, so the bit is set at
most 245 ns after the beat leaves the output register at either grade with ``pclk`` at 50 MHz, also for the last
beats before the stream stops. A bypassed chirp never sets it. STATUS.beat_overflow is set within the same
245 ns of the edge that samples a dropped beat. A beat dropped in the cycle in which a handshake starts takes up
to 252.1 ns at 140 MHz and 251.3 ns at 160 MHz, and one dropped before the reset-exit handshake starts counts
from that start, the edge that begins cycle 32 after a core reset or a memory test. The register note gives
the rules (*Registers and configuration handshake*, Saturation flag and Overflow flag).

To test the memories, software stops the input stream, writes MTEST_CTRL with select and start = 1, polls
MTEST_STATUS until busy is 0, and reads done, aborted, pass and fail there and the first failure in
MTEST_RESULT. While the test runs the output carries no beat and input beats are dropped. Afterwards the block
is in the state that follows a core reset, with its APB registers kept (*Sunbird-RIC specification*, Memory
test).

Resets at the ports
-------------------

======================================  ============================================  ============================================
port                                    ``rst_core_n`` asserted                       ``presetn`` asserted
======================================  ============================================  ============================================
``s_axis_*``                            ignored until cycle 0                         accepted, processing continues
``m_axis_tvalid``                       0 at once, and 0 until the first accepted     unaffected
                                        beat after the release has passed the delay
``m_axis_tdata``, ``m_axis_tlast``      0                                             unaffected
``apb_pready``                          unaffected, 1                                 0, and 1 from the third ``pclk`` rising
                                                                                      edge at which ``presetn`` is sampled high
``apb_prdata``, ``apb_pslverr``         unaffected                                    0
configuration registers, COMMIT         kept                                          reset values, COMMIT = 0
STATUS, TRACK0, TRACK1, TRACKS          kept until the next status arrives, after     0 until the next status arrives
                                        which chirp_count restarts from 1
STATUS.out_saturated (release 1.3)      kept, and a request that had not reached the  0 until the next clipped beat
                                        APB side is lost
pending set in the core                 defaults until the reset-exit handshake       kept
                                        loads the committed set
======================================  ============================================  ============================================

No port accepts a transfer while the logic behind it is in reset. An APB transfer that starts in the first ``pclk``
cycle after ``presetn`` is released stays in its access phase until ``apb_pready`` rises and then completes
normally. A beat in cycle 0, the first cycle after the core reset is released, is accepted as sample 1.

Requests that meet
------------------

The table lists every case in which two requests meet on one address or resource, with its outcome. Where a case
is not listed, the two requests use different resources and their order is free. The register note lists the
outcome of each reset at each phase of a handshake (*Registers and configuration handshake*, Resets).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more beats in one slot
     - the first is accepted, the later ones are dropped and set ``beat_overflow``
   * - a beat with tlast dropped as the second in its slot
     - no chirp flag changes, the chirp goes on
   * - a beat before cycle 0, or while ``rst_core_n`` is asserted
     - ignored, with no output and no status
   * - ``beat_overflow`` set in the core in the cycle the core samples the status for a handshake
     - the new overflow is kept, and the next handshake, which it requests, sends it
   * - beat dropped while a handshake runs
     - the next handshake carries it, so the bit is set within the latency bound
   * - APB access during a handshake
     - completes with no wait state. A write that completes before the capture edge is in the set taken, and one
       at or after it is taken by the next handshake
   * - APB write that completes at the capture edge
     - the capture takes the registers from before that edge, and the write belongs to the next handshake. A COMMIT
       cleared by that write does not stop the capture, whose COMMIT is still 1
   * - STATUS, TRACK0, TRACK1 or TRACKS read while a status arrives
     - all status registers load at one ``pclk`` edge, so one register never mixes two statuses. A read whose setup
       phase ends at that edge returns the old value. Several registers can straddle the update, hence the second
       read of STATUS
   * - write of 1 to status_new, beat_overflow or out_saturated at the edge that loads a status setting it
     - the bit stays set
   * - write of 1 to out_saturated while a clipped beat's handshake is in flight (release 1.3)
     - the bit is cleared and set again by that handshake, within the latency bound
   * - clipped beat while a handshake runs (release 1.3)
     - the next handshake carries it, so the bit is set within the latency bound
   * - a new chirp status before software has read the last
     - the registers show the newer chirp, and chirp_count shows how many closed in between
   * - configuration request and status request in one cycle
     - one handshake serves both
   * - a chirp closes while a handshake runs
     - the next handshake carries the status
   * - APB access while the core is in reset
     - completes normally. The reset-exit handshake takes the set committed at its capture
   * - chirp start or chirp close while the APB side is in reset
     - the handshake waits for the release. It then finds COMMIT = 0 and loads no set, and a new status reaches the
       registers
   * - APB transfer while ``presetn`` is asserted
     - not accepted (``apb_pready`` = 0)
   * - ``rst_core_n`` and ``presetn`` asserted together
     - the core loads the defaults and keeps them, because the reset-exit capture finds COMMIT = 0
   * - release order of ``rst_core_n`` and ``presetn``
     - free. A set committed before the first chirp start after the core reset is in use for that chirp either way
   * - configuration changed between chirps less than 256 slots apart
     - the later chirp requests no handshake and keeps the earlier chirp's set. The committed set is taken at the
       next chirp start at least 256 slots after the one before it, or at core reset exit. The hold counts from
       every chirp start, so a train of chirps that start less than 256 slots apart takes no new set until a pause
   * - a frame that holds the end of one chirp and the start of the next
     - masked with the closed chirp's final fits (closing lines) and the new chirp's lines, each with the mask width
       of the set of its chirp
   * - two chirp closes less than two frames apart (chirps under 64 samples)
     - the later closing lines replace the earlier ones before they retire
   * - read and write of one SRAM address
     - never in the same cycle, by schedule (table below)

The SRAM schedule keeps reads and writes apart as follows. Hop h is the hop in which the access is made.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - memory
     - written in hop h
     - read in hop h
   * - ``u_frame_ram``
     - samples of hop h (address {h mod 4, slot}), and one tracker history word (addresses 128 to 143) in the
       update, outside slot phase 1
     - frame h - 2, which lies in the regions of hops h - 2 and h - 1 (the first points from the last cycles of
       hop h - 1), and the history words at hop cycles 57 to 72 and 89 to 104, after the update's write
   * - ``u_spectrum_ram0``, ``u_spectrum_ram1``
     - frame h - 2 (bank (h - 2) mod 2), and until hop cycle 11 the end of frame h - 3
     - frame h - 5 at hop cycles 60 to 123, in the other bank from frame h - 2 and at another address from frame
       h - 3
   * - ``u_overlap_ram``
     - frame h - 6 (address {(h - 6) mod 4, n})
     - frames h - 7, h - 8 and h - 9
   * - ``u_delay_ram``
     - one word a slot, in phase 2, unless the word and its ring hop are zero
     - one word a slot, in phase 1 (single port), unless its ring hop is zero

An assertion in each SRAM wrapper checks in every simulation that no address is read and written in one cycle.
