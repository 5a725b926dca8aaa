Registers and configuration handshake
=====================================

The register file (``ric_apb_regs``) is an APB3 slave in the ``pclk`` domain. It holds one configuration set,
the COMMIT bit and the status of the last closed chirp. The core never reads these registers directly. A
four-phase handshake (``ric_config_sync``) copies the configuration set into the core's *pending* set and brings
the chirp status back, through transfer registers that only the handshake loads and that neither reset clears.
Each unit of the core takes the pending set when the first sample of a new chirp reaches it, as the architecture
plan describes under Resets and crossings.

Each reset passes through a synchronizer (``ric_reset_sync``). Assertion is asynchronous, and release
takes effect at the second rising edge of the domain's clock at which the reset port is sampled high. With
``test_mode`` = 1 the reset ports drive the logic directly.

Register map
------------

All registers are 32 bits wide at word-aligned byte addresses. Bits that no field occupies read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset value
   * - 0x000
     - ID
     - read only
     - 0x52494301
   * - 0x004
     - CTRL
     - read/write
     - 0x0000000C
   * - 0x008
     - THRESHOLD
     - read/write
     - 0x00000800
   * - 0x00C
     - WIDTHS
     - read/write
     - 0x00020203
   * - 0x010
     - GAINS
     - read/write
     - 0x00004080
   * - 0x020
     - STATUS
     - read, write one to clear
     - 0x00000000
   * - 0x024
     - TRACK0
     - read only
     - 0x00000000
   * - 0x028
     - TRACK1
     - read only
     - 0x00000000
   * - 0x02C
     - TRACKS
     - read only
     - 0x00000000
   * - 0x030
     - MTEST_CTRL
     - read/write
     - 0x00001F00
   * - 0x034
     - MTEST_STATUS
     - read only
     - 0x00000000
   * - 0x038
     - MTEST_RESULT
     - read only
     - 0x00000000

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - meaning
   * - CTRL
     - 0
     - bypass
     - 0
     - output is the delayed raw sample
   * - CTRL
     - 1
     - commit
     - 0
     - the set in the registers is complete and may be taken by a handshake
   * - CTRL
     - 3:2
     - track_enable
     - 3
     - one bit a track slot
   * - THRESHOLD
     - 15:0
     - threshold
     - 2048
     - detection magnitude, unsigned
   * - WIDTHS
     - 4:0
     - gate_width
     - 3
     - bins either side of the prediction
   * - WIDTHS
     - 12:8
     - mask_width
     - 2
     - bins either side of the fitted line
   * - WIDTHS
     - 18:16
     - miss_limit
     - 2
     - consecutive misses before a track closes
   * - GAINS
     - 7:0
     - alpha
     - 128
     - Q0.8
   * - GAINS
     - 15:8
     - beta
     - 64
     - Q0.8
   * - STATUS
     - 0
     - beat_overflow
     - 0
     - a second beat arrived in one slot since the last clear (write 1 to clear)
   * - STATUS
     - 1
     - status_new
     - 0
     - a new chirp status arrived since the last clear (write 1 to clear)
   * - STATUS
     - 2
     - out_saturated
     - 0
     - the subtractor clipped an output beat since the last clear (write 1 to clear). Added by the release 1.3
       ECO, see Saturation flag below
   * - STATUS
     - 31:16
     - chirp_count
     - 0
     - chirps closed since the core reset, for the chirp shown in TRACK0, TRACK1 and TRACKS
   * - TRACK0, TRACK1
     - 15:0
     - slope0, slope1
     - 0
     - fitted slope, bins a frame, signed Q7.8
   * - TRACK0, TRACK1
     - 31:16
     - start0, start1
     - 0
     - fitted start, bins, signed Q7.8
   * - TRACKS
     - 1:0
     - track_valid
     - 0
     - one bit a track slot
   * - MTEST_CTRL
     - 0
     - start
     - 0
     - write 1 to start a memory test of the selected macros (reads 0)
   * - MTEST_CTRL
     - 1
     - inject
     - 0
     - the test inverts bit inject_bit of the expected word at inject_address
   * - MTEST_CTRL
     - 12:8
     - select
     - 0x1F
     - macros to test, one bit a macro (*Sunbird-RIC specification*, Memory test)
   * - MTEST_CTRL
     - 20:16
     - inject_bit
     - 0
     - bit whose expected value is inverted
   * - MTEST_CTRL
     - 31:24
     - inject_address
     - 0
     - address whose expected value is inverted
   * - MTEST_STATUS
     - 0
     - busy
     - 0
     - a test was started and its result has not yet been taken back
   * - MTEST_STATUS
     - 1
     - done
     - 0
     - the fields below hold the result of the last test (cleared by a start)
   * - MTEST_STATUS
     - 2
     - aborted
     - 0
     - the last test was stopped by a core reset, ``scan_en`` or ``test_mode``
   * - MTEST_STATUS
     - 12:8
     - pass
     - 0
     - one bit a macro: tested to the end without a failing read
   * - MTEST_STATUS
     - 20:16
     - fail
     - 0
     - one bit a macro: at least one failing read
   * - MTEST_RESULT
     - 2:0
     - fail_macro
     - 0
     - macro of the first failing read
   * - MTEST_RESULT
     - 15:8
     - fail_address
     - 0
     - address of that read
   * - MTEST_RESULT
     - 20:16
     - fail_bit
     - 0
     - lowest failing bit of that read
   * - MTEST_RESULT
     - 31
     - fail_valid
     - 0
     - a failing read was found (the three fields above are 0 otherwise)

APB access
----------

- Every transfer has one setup and one access cycle, with no wait states once the APB side is out of reset.
- ``apb_prdata`` and ``apb_pslverr`` are registered at the edge that ends the setup phase. A read therefore
  returns the register as it was at that edge. Both outputs return to 0 at the first edge without ``apb_psel``.
- A write takes effect at the edge that ends the access phase.
- An unmapped address, an address with ``apb_paddr[1:0]`` not 0, and a write to ID, TRACK0, TRACK1, TRACKS,
  MTEST_STATUS or MTEST_RESULT complete with ``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect.
- A write to MTEST_CTRL while busy is 1 completes without error and has no effect. Otherwise it loads select,
  inject, inject_bit and inject_address, and starts a test if its bit 0 is 1. A start clears done, aborted,
  pass, fail and MTEST_RESULT. A write to STATUS is accepted, and only
  its bits 0, 1 and 2 act (bit 2 from release 1.3).
- ``apb_pready`` is 0 while ``presetn`` is asserted. It rises at the third rising edge of ``pclk`` at which
  ``presetn`` is sampled high, one edge after the register file leaves reset. A transfer started earlier stays
  in its access phase until then and then completes normally.
- The configuration registers are clocked only when they are written, and the status registers only when they
  are loaded or cleared.

Software clears COMMIT, writes a complete set, and then sets COMMIT. A handshake takes no set while COMMIT is 0, so
the core never sees a half-written set.

Memory test handshake
---------------------

The memory test has a four-phase handshake of its own between ``ric_apb_regs`` and ``ric_memory_test_control``
(*Sunbird-RIC specification*, Memory test). The APB side's request and the core's done each pass a two-flop
``ric_sync``. MTEST_CTRL's fields are written only while busy is 0, so they are stable whenever the request is
high and the core takes them. The controller's result registers change only while done is low, so they are
stable whenever the APB side loads them. A core reset alone returns done to low, and the core then answers a
request that is still high with an aborted result. An APB reset alone returns the request to low, and the core
stops a running test when it sees that.

Configuration handshake
-----------------------

The core side starts every handshake, and one handshake runs at a time. Each handshake carries both
directions: the status goes to the APB side, and the configuration set with COMMIT comes back. The core uses
the configuration only when the handshake was started by a configuration request.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - action
   * - 1
     - core
     - starts when a request is waiting, the acknowledge is low and the guard time after its reset has passed,
       and samples the core status into the status transfer register while pulsing ``status_taken``
   * - 2
     - core
     - raises the request one cycle later
   * - 3
     - APB
     - sees the request after two synchronizer flops
   * - 4
     - APB
     - capture: loads the configuration set and COMMIT into the configuration transfer register, and loads
       the status registers from the status transfer register
   * - 5
     - APB
     - raises the acknowledge one cycle after the capture
   * - 6
     - core
     - sees the acknowledge after two synchronizer flops, loads the pending set if this is a configuration
       handshake and the captured COMMIT is 1, and drops the request
   * - 7
     - APB
     - sees the request low and drops the acknowledge
   * - 8
     - core
     - sees the acknowledge low, and may start the next handshake in that cycle

Request and acknowledge rise one cycle after the transfer register that they announce was loaded. A reset
that races the loading edge then resets the request or acknowledge before it can rise, so a transfer register
that holds a mix of old and new bits is never used.

The figures below hold at 140 MHz and 50 MHz. The bounds follow from the synchronizer stages, and the values in
parentheses were measured by the control unit bench (``make -C tests/unit/control all``). Times count from the
start of the core cycle in which the request pulse is high.

.. list-table::
   :header-rows: 1

   * - event
     - time
   * - capture, handshake idle
     - 3 core cycles plus 40 ns to 60 ns
   * - pending set loaded, handshake idle
     - at most 18 core cycles after the request (16 seen)
   * - whole handshake, start to idle
     - at most 28 core cycles
   * - pending set loaded, behind a running handshake
     - at most 48 core cycles after the request (35 seen)
   * - request at core reset exit
     - request rises at the start of cycle 33 after the core reset is released
   * - pending set loaded at core reset exit
     - by the end of cycle 48 (44 seen)

Requests
--------

The core side keeps one waiting flag for each kind of request:

- A configuration request is waiting after the core reset, and again after each qualifying chirp start (the
  chirp-start flag entering the grid at least 256 slots after the previous chirp start).
- A status request is waiting after the tracker closes a chirp's tracks.
- A saturation request is waiting after the subtractor clips an output beat (from release 1.3). It asks for
  neither a configuration nor a new status. The handshake that serves it marks its status not new and carries
  a saturation mark.

A handshake serves every request that is waiting in its start cycle, including one that arrives in that cycle.
When both kinds wait, one handshake loads the pending set and carries the status as new. A request that arrives
during a running handshake waits for the next one. Requests of one kind that arrive before their handshake
starts are served once.

Status registers
----------------

The status carries the beat_overflow bit, the chirp count and the track fields, with a mark that says whether
it belongs to a newly closed chirp:

- A new status loads chirp_count, TRACKS, TRACK0 and TRACK1 and sets status_new.
- A status that is not new (from a configuration handshake alone) changes none of these, so the last closed
  chirp stays readable until the next one closes.
- Either kind sets beat_overflow if its beat_overflow bit is 1. The core clears its sticky bit with
  ``status_taken`` in the cycle in which it is sampled, so each overflow reaches STATUS once.
- Any handshake sets out_saturated if its saturation mark is 1 (from release 1.3).
- All status registers load at one ``pclk`` edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write that completes at the capture edge
     - the capture takes the register contents from before that edge, and the write is taken by the next
       handshake
   * - COMMIT cleared by a write that completes at or after the capture edge
     - the captured COMMIT is 1 and the core loads the captured set, while later handshakes take nothing
   * - COMMIT cleared by a write that completes before the capture edge
     - the core keeps its pending set
   * - read of STATUS, TRACKS, TRACK0 or TRACK1 whose setup phase ends at the capture edge
     - returns the value from before the update, and never a mix of two statuses within one register
   * - several status registers read while a status arrives
     - the reads may straddle the update, so software reads STATUS, then the track registers, then STATUS
       again, and repeats if chirp_count changed
   * - write of 1 to status_new, beat_overflow or out_saturated at the edge that loads a status setting it
     - the bit stays set
   * - clipped beat in the core cycle in which a handshake starts
     - that handshake carries the saturation mark
   * - clipped beat while a handshake runs
     - the saturation request waits, and the next handshake carries the mark
   * - configuration and status request in one cycle
     - one handshake serves both
   * - APB access while the core is in reset
     - completes normally, and the set committed at the reset-exit capture is loaded
   * - configuration request while the APB side is in reset
     - the request waits and then finds COMMIT = 0, so nothing is loaded

Resets
------

A core reset alone puts the pending set to its defaults at once and keeps it there until the reset-exit
handshake loads the set committed on the APB side. It returns the request to low. The core then waits 31 core
cycles before its first request, because the APB side can still be answering the request that the reset cut
off, for up to three ``pclk`` periods. The wait covers ``pclk`` down to 15 MHz. The APB registers are
unchanged by a core reset, and a status in flight reaches them whole once the APB side has sampled the request.

An APB reset alone puts the registers to their reset values, with COMMIT = 0, and returns the acknowledge to
low. The core keeps its pending set. If the core had not yet seen the acknowledge, its request is still high,
so the APB side captures again after its reset. That capture finds COMMIT = 0, and the core keeps its set.

The tables below give the outcome of a reset asserted in each phase of a handshake. "Old set" is the pending
set before the handshake, "new set" the set committed for it, and "status" the status that the handshake
carries.

.. list-table:: Core reset in a handshake
   :header-rows: 1

   * - phase at the reset
     - pending set afterwards
     - status on the APB side
   * - request waiting, not started, or started with the request not yet raised
     - default until the reset-exit handshake, then the committed set
     - not delivered
   * - request raised, not yet in the first APB synchronizer flop
     - as above
     - not delivered
   * - request in the APB synchronizer, capture, acknowledge, or later
     - as above
     - delivered whole

.. list-table:: APB reset in a configuration handshake
   :header-rows: 1

   * - phase at the reset
     - pending set afterwards
   * - up to and including the acknowledge raised but not yet in the first core synchronizer flop
     - old set (the capture after the reset finds COMMIT = 0)
   * - acknowledge in the core synchronizer, or later
     - new set

.. list-table:: APB reset in a status handshake
   :header-rows: 1

   * - phase at the reset
     - status registers afterwards
   * - up to and including the acknowledge raised but not yet in the first core synchronizer flop
     - the status, loaded again by the capture after the reset
   * - acknowledge in the core synchronizer, or later
     - reset values (the status is lost)

When both resets are asserted together, the core loads the defaults and keeps them, because the reset-exit
capture finds COMMIT = 0.

Saturation flag
---------------

STATUS.out_saturated was added by the release 1.3 ECO. It is set when the subtractor clips either component of
an output beat, that is when raw x 16 - estimate lies outside [-32768, 32767]. It is sticky, and software clears
it by writing 1 to STATUS bit 2.

In bypass the output is raw x 16, which lies in [-32768, 32752], so no beat of a bypassed chirp sets the bit.
This follows from the arithmetic, and no logic or test is built for it.

A clipped beat raises a saturation request of its own (see Requests), so the flag does not wait for the next
chirp close. The clipped beat of the tail of a burst's last chirp therefore reaches STATUS while the stream is
stopped. Times count from the ``clk_core`` edge at which the output register loads the clipped beat, and end at
the ``pclk`` edge at which out_saturated loads. A read whose setup phase ends after that edge returns 1.

.. list-table::
   :header-rows: 1

   * - case
     - latency
   * - no handshake running
     - at most 2 ``clk_core`` periods plus 4 ``pclk`` periods (94 ns at 140 MHz and 50 MHz)
   * - behind a running handshake, every case
     - at most 9 ``clk_core`` periods plus 13 ``pclk`` periods (324 ns)

The bound is the sum of the handshake's steps. Each two-flop synchronizer takes at most three edges of its
clock. Behind a running handshake the request waits for that handshake's request to be seen (3 ``pclk``), the
capture and acknowledge (2 ``pclk``), the acknowledge seen (3 ``clk_core``), the request dropped (1), the drop seen
(3 ``pclk``), the acknowledge dropped (1 ``pclk``) and seen (3 ``clk_core``). Its own handshake then starts and
raises its request (2 ``clk_core``), which is seen (3 ``pclk``) and captured at the next edge (1 ``pclk``). One
handshake serves every request that waits at its start, so no more than one handshake runs ahead.

A clear meets a set as follows:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write of 1 to bit 2 at the ``pclk`` edge at which a handshake with the mark captures
     - the bit stays set
   * - write of 1 to bit 2 while a handshake with the mark is in flight
     - the bit is cleared and is set again by that handshake's capture, within the bound above
   * - clipped beat at the ``clk_core`` edge at which a handshake starts
     - carried by that handshake
   * - clipped beat after a handshake has started
     - carried by the next handshake, which starts as soon as the running one ends

Resets and test modes:

- ``presetn`` clears out_saturated. A mark in flight is then delivered or lost as a status is (Resets below,
  APB reset in a status handshake).
- ``rst_core_n`` clears the saturation request in the core and leaves out_saturated as it is. A mark whose
  request has not yet reached the first APB synchronizer flop is lost, and a later one is delivered whole (Core
  reset in a handshake, below).
- A memory test resets the core like ``rst_core_n`` from the cycle after its start, so it discards a saturation
  request that has not started its handshake. The SoC stops the stream before a test, and waits the bound above
  after the last output beat if it needs the flag.
- ``scan_en`` = 1 opens every clock gate and shifts the chains through every register, so the flag and the
  request are undefined afterwards, as every register is, until both resets have been asserted.
- ``test_mode`` = 1 changes nothing for the flag itself. It makes the reset ports act directly and ends a running
  memory test, with the outcomes above.

Unit tests
----------

The unit bench drives the register file and the handshake with both clocks at their nominal periods, sliding
past each other. It covers register access and errors, the first access after each reset, COMMIT, the cases
above, each reset alone at each of the twelve phases of a configuration and a status handshake (a core reset of
2 ns and of 30 ns), and 60 resets of random width at random times. It also checks that no transfer register is
loaded while the other side may be reading it. Each run ends with TEST PASS or TEST FAIL, in Verilator and in
the four-state simulator. Simulation can't show a setup or hold violation between the clocks, so the two
one-cycle gaps and the guard time are checked as rules on the handshake signals, not by their effect.
