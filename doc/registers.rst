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
  A read that waits for ``apb_pready`` returns the register as it is at the edge at which ``apb_pready`` rises.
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
stable whenever the APB side loads them. They have no reset. A core reset alone returns done to low, but a done
that had passed the APB side's synchronizer before the reset can still load the result up to three ``pclk``
periods later. The core therefore answers a request that is still high after the reset with an aborted result
only once the reset guard has passed (Resets below, 31 cycles after the release), and the APB side loads either
the test's result or that answer. An APB reset alone returns the request to low, and the core
stops a running test when it sees that.

The test holds the pipeline for 3,589 core cycles whatever the clocks, and busy reads 1 from the ``pclk`` edge
at which the starting write completes until both synchronizers have passed done back. The time to busy = 0 is
a whole number of ``pclk`` periods, because it starts and ends on ``pclk`` edges:

.. list-table::
   :header-rows: 1

   * - 
     - 140/50 MHz
     - 160/50 MHz
   * - pipeline held
     - 3,589 cycles, 25.64 us
     - 3,589 cycles, 22.43 us
   * - busy after the starting write, simulation
     - 25.74 to 25.76 us
     - 22.54 us
   * - busy after the starting write, silicon at most
     - 25.78 us
     - 22.56 us

The busy figures come from the phase-stepping script (``make -C tests/unit/control bounds``) with the
controller's edges 3 to 3592 (*Sunbird-RIC specification*, Memory test). The control unit bench runs the
controller with the sequencer and one test slice on a stand-in macro at 24 phases and reaches the hold and both ends of the
busy range exactly (``make -C tests/unit/control run-memtest CORE_PERIOD_NS=7.1428``, and ``6.25``). The memory
test bench sees the same hold at both periods (``tests/unit/memtest/run.sh build``, then ``Vmemtest_tb
+test=pass +period_ns=6.25``).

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

Handshake times
~~~~~~~~~~~~~~~

The times below follow from the steps above. In simulation each two-flop ``ric_sync`` passes a change at the
second edge of its clock after the change. In silicon the change reaches the first stage up to 5 ns after the
edge that launched it, the bound on every crossing (*Constraints*, Crossings), and a change inside the first
stage's setup window is taken one edge later. Both are covered by adding 5 ns to each crossing, so we give two
figures, one for simulation and one for silicon. A handshake makes four crossings, the request and the
acknowledge each rising and falling.

We find the worst phase with ``tests/unit/control/handshake_bounds.py``, which steps the phase of ``pclk`` over
one period in 4,000 steps and follows the handshake edge by edge (``make -C tests/unit/control bounds
CORE_PERIOD_NS=7.1428``, and ``6.25``). At both grades five ``pclk`` periods are a whole number of core cycles
(14 at 140 MHz, 16 at 160 MHz), so the waits of one handshake's crossings are tied to each other, and the worst
case is shorter than the sum of each crossing's longest wait. The figures are for ``pclk`` at 50 MHz. Times count from the start of the core cycle in which the request pulse is high, and the reset-exit
rows count edges after the edge at which the synchronized core reset is released. Behind a running handshake the
worst request comes in the cycle after that handshake's start. All times are taken at the clock pins of the
registers. At the block's clock ports the two trees' insertion delays shift a time from a ``clk_core`` edge to a
``pclk`` edge by about 0.5 ns (*Sunbird-RIC integration notes*, Clocks).

.. list-table::
   :header-rows: 1

   * - event
     - 140/50 MHz, simulation
     - 140/50 MHz, silicon
     - 160/50 MHz, simulation
     - 160/50 MHz, silicon
     - least ``pclk``, 140 / 160 MHz
   * - capture, handshake idle
     - 61.4 to 81.4 ns
     - 86.4 ns
     - 58.8 to 78.8 ns
     - 83.8 ns
     - none (3 core cycles plus 2 to 3 ``pclk`` periods)
   * - pending set loaded, handshake idle
     - 17 cycles
     - 18 cycles
     - 18 cycles
     - 20 cycles
     - 48.3 / 47.9 MHz
   * - whole handshake, from the start edge to the edge at which the core sees the acknowledge low
     - 25 cycles
     - 26 cycles
     - 25 cycles
     - 30 cycles
     - 49.6 / 48.5 MHz
   * - pending set loaded, behind a running handshake
     - 40 cycles
     - 41 cycles
     - 42 cycles
     - 47 cycles
     - 49.8 / 49.1 MHz
   * - request at core reset exit
     - edge 33
     - edge 33
     - edge 33
     - edge 33
     - any
   * - pending set loaded at core reset exit
     - edge 47
     - edge 48
     - edge 48
     - edge 50
     - 48.3 / 47.9 MHz

The last column gives the slowest ``pclk`` at which the silicon figure of that row still holds. Each cycle
figure is exact at 50 MHz, so it holds only a little below it, and ``pclk`` runs at 50 MHz, no slower and no
faster. The
simulation figures are the bounds of the control unit bench. At each grade its ``bounds`` run reaches every one
of them exactly, and the earliest and the latest capture within 0.6 ns (``make -C tests/unit/control
run-bounds CORE_PERIOD_NS=7.1428``, and ``6.25``). Its ``shorter`` run takes one cycle or one core period off
each bound and fails on every one.

The pending set must be loaded within 79 core cycles of the chirp start's request (*Sunbird-RIC specification*,
Chirps, tracks and configuration). Behind a running handshake it is loaded within 41 cycles at 140 MHz and 47
cycles at 160 MHz in silicon, so the deadline holds with 38 and 32 cycles to spare. It would still hold with
``pclk`` down to 20.9 MHz at 140 MHz and 24.0 MHz at 160 MHz. Counting three whole periods for each
synchronizer gives 12 core and 14 ``pclk`` periods (51 cycles at 140 MHz, 57 at 160 MHz), a looser bound of the
same chain.

Requests
--------

The core side keeps one waiting flag for each kind of request:

- A configuration request is waiting after the core reset, and again after each qualifying chirp start (the
  chirp-start flag entering the grid at least 256 slots after the previous chirp start).
- A status request is waiting after the tracker closes a chirp's tracks.
- A saturation request is waiting after the subtractor clips an output beat (from release 1.3). It asks for
  neither a configuration nor a new status. The handshake that serves it marks its status not new and carries
  a saturation mark.
- An overflow request is waiting while the input unit's sticky beat_overflow bit is set, from the edge after a
  dropped beat until a handshake starts and samples it. Like a saturation request it asks for neither a
  configuration nor a new status, and the handshake carries the bit in its status.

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
  ``status_taken`` in the cycle in which it is sampled, so each overflow reaches STATUS once. A handshake
  carries every beat dropped before its start cycle. A chirp status that starts in the cycle after its request
  therefore carries the beats dropped up to the request's cycle, 128(f + 3) + 24 for a chirp closed at frame f.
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
   * - dropped beat in the core cycle in which a handshake starts
     - the sticky bit stays set, and the next handshake carries it
   * - dropped beat while a handshake runs
     - the overflow request waits, and the next handshake carries the bit
   * - configuration and status request in one cycle
     - one handshake serves both
   * - APB access while the core is in reset
     - completes normally, and the set committed at the reset-exit capture is loaded
   * - configuration request while the APB side is in reset
     - the request waits and then finds COMMIT = 0, so nothing is loaded

Resets
------

A core reset alone puts the pending set to its defaults at once and keeps it there until the reset-exit
handshake loads the set committed on the APB side. It returns the request to low. The APB registers are
unchanged by a core reset, and a status in flight reaches them whole once the APB side has sampled the request.

The APB side can still be answering the request that the reset cut off. It may capture up to two ``pclk``
periods after the request falls, and it is idle again one period later. An acknowledge that is still high
needs no guard, because the core's synchronizer sees it and the core does not start. A capture without an
acknowledge is the hazard, since it reads the status transfer register. The core therefore counts a guard of
31 cycles after the release before its first start, which loads the status transfer register at edge 32 and
raises the request at edge 33. The release comes at least one core cycle after the reset asserts, so the first
start comes at least 33 core cycles after it:

.. list-table::
   :header-rows: 1

   * - 
     - 140/50 MHz
     - 160/50 MHz
   * - first start after the reset asserts, at least
     - 33 cycles, 235.7 ns
     - 33 cycles, 206.3 ns
   * - APB side idle after the reset asserts, in silicon at most (three ``pclk`` periods and one crossing)
     - 65 ns
     - 65 ns
   * - slowest ``pclk`` that the guard covers in silicon
     - 13.0 MHz
     - 14.9 MHz
   * - slowest ``pclk`` that the guard covers in simulation, with a core reset of 2 ns
     - 12.6 MHz (79.24 ns)
     - 14.4 MHz (69.42 ns)

The control unit bench checks at every start that the APB side is idle. Its ``guard`` run asserts 2 ns core
resets just after the APB side has taken the request into its first synchronizer stage, at 64 phases. With
``pclk`` 0.5 ns faster than the simulation limit every start finds the APB side idle, with 1.7 ns to spare at
both grades, and 0.5 ns slower than the limit the check fails (``make -C tests/unit/control guard-limit
CORE_PERIOD_NS=7.1428``, and ``6.25``). The same run also fails with a guard of 30 cycles.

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
     - 140/50 MHz, simulation
     - 140/50 MHz, silicon
     - 160/50 MHz, simulation
     - 160/50 MHz, silicon
   * - no handshake running
     - 74.3 ns
     - 79.3 ns
     - 72.5 ns
     - 77.5 ns
   * - behind a running handshake, every case
     - 240.0 ns
     - 245.0 ns
     - 220.0 ns
     - 245.0 ns

With no handshake running, the clipped beat sets the core's waiting flag at its own edge. The handshake starts
one cycle later and raises its request one cycle after that. The request reaches the second synchronizer stage
within two ``pclk`` periods, and the capture follows at the next ``pclk`` edge. The latency is therefore at most
2 ``clk_core`` plus 3 ``pclk`` periods, plus one crossing (5 ns) in silicon.

Behind a running handshake the worst case is a clipped beat one cycle after that handshake started. Its request
waits until the core sees the running handshake's acknowledge low, and then takes the path above, five
crossings in all. The running handshake ties the phases of its crossings, so the figures come from the same
phase-stepping script as the handshake times (``make -C tests/unit/control bounds``). One handshake serves
every request that waits at its start, so no more than one handshake runs ahead. The ``pclk`` terms grow with
its period, and the figures hold for ``pclk`` at 50 MHz.

Release 1.3 stated 2 plus 4 and 9 plus 13 periods (94 ns and 324 ns at 140/50 MHz, 316 ns at 160/50 MHz),
counting three whole periods for each synchronizer. These still bound the flag at both grades, but no phase
reaches them, and release 1.3's top-level bench saw 225 ns at most. The control unit bench reaches each
simulation figure above within 2.6 ns (``make -C tests/unit/control run-bounds CORE_PERIOD_NS=7.1428``, and
``6.25``), and fails on each with one core period taken off (``make -C tests/unit/control shorter``).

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

Overflow flag
-------------

A dropped beat (a second beat in one slot) sets the input unit's sticky beat_overflow bit at the ``clk_core``
edge that samples it, and the bit is itself an overflow request (see Requests). The path from there to STATUS is
the saturation request's, so STATUS.beat_overflow is set within the times of the Saturation flag table,
counted from that edge, whatever follows the dropped beat. A drop after the last handshake of a burst therefore
reaches STATUS while the stream is stopped. There are two exceptions:

- A beat dropped before the reset-exit handshake starts, after a core reset or a memory test (whose end releases
  the pipeline as a core reset does), is carried by that handshake, so its time with no handshake running counts
  from edge 32 after the release (Resets).
- A beat dropped in the cycle in which a handshake starts waits for the next handshake (Where requests meet), so
  its figure is the saturation flag's behind a running handshake plus one core period:

.. list-table::
   :header-rows: 1

   * - case
     - 140/50 MHz, simulation
     - 140/50 MHz, silicon
     - 160/50 MHz, simulation
     - 160/50 MHz, silicon
   * - dropped beat in the cycle in which a handshake starts
     - 247.1 ns
     - 252.1 ns
     - 226.3 ns
     - 251.3 ns

The control unit bench reaches the Saturation flag table's simulation figures within 0.8 ns for a beat dropped
with no handshake running and for one dropped in the cycle after a start (``make -C tests/unit/control run-bounds
CORE_PERIOD_NS=7.1428``, and ``6.25``), and its ``shorter`` run fails on both. It runs neither exception.

A core reset or a memory test clears the sticky bit in the core. A drop whose handshake has not yet sampled it is
then lost, as the specification's Resets section states for every sample in flight, and ``presetn`` clears
STATUS.beat_overflow as it clears out_saturated.

Unit tests
----------

The unit bench (``tests/unit/control``) drives the register file, the handshake and the memory test controller
with both clocks at their nominal periods. ``CORE_PERIOD_NS`` selects the grade (7.1428 or 6.25, with ``pclk`` at
20 ns), and the Makefile passes the bounds that ``handshake_bounds.py`` derives for those periods. A run without
them fails.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - registers, resets, clock_gate
     - register access and errors, the first access after each reset, reset release and the clock gates
   * - status, commit
     - the chirp status, COMMIT and the cases where requests meet
   * - core_reset, apb_reset, random
     - each reset alone at each of the twelve phases of a configuration and a status handshake (a core reset of
       2 ns and of 30 ns), and 60 resets of random width at random times
   * - saturation
     - the saturation request: set, sticky, write one to clear, a clear at and before the capture, a clipped
       beat in and after the start cycle, requests that wait together, and both resets
   * - bounds
     - every time of the handshake table and of the saturation and overflow flags at 400 phases, each reached
       and none exceeded
   * - memtest
     - the memory test hold and busy time at 24 phases
   * - memtest_reset
     - a core reset of 2 ns, 8 or 16 cycles at 97 times from 4 cycles before the memory test's done to 8 after,
       each giving the whole result or the aborted answer, the same at a second read
   * - guard (by ``guard-limit``)
     - the reset guard at the slowest ``pclk`` it covers and just beyond

``make -C tests/unit/control all`` runs every run at one grade in about five seconds after a build of about 40
seconds. ``make -C tests/unit/control both`` runs them at both grades, with ``shorter`` and ``guard-limit``,
which must fail as described above. ``four-state`` and ``four-state-both`` run the same in the four-state
simulator. Each run ends with TEST PASS or TEST FAIL.

The bench also checks that no transfer register is loaded while the other side may be reading it, and that the
APB side is idle at every start. Simulation can't show a setup or hold violation between the clocks, so the two
one-cycle gaps and the guard time are checked as rules on the handshake signals, not by their effect. The
silicon figures rest on the crossing bound and the script, and no simulation shows them.
