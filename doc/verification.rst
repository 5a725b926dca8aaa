Verification
============

The top-level testbench checks Sunbird-RIC at its ports only, against the interface specification and the
reference model's vectors. It never looks inside the design, overrides no parameter and writes no file, so
the same bench runs on the RTL, on the synthesized netlist and on the routed netlist.

Testbench
---------

The bench top ``sunbird_ric_tb`` instantiates the design as ``dut`` with two agents of its own:

* ``ric_stream_agent`` drives ``s_axis`` from a list of beats and checks ``m_axis`` in every cycle.
* ``ric_apb_master`` performs APB3 transfers and checks ``pready``, ``pslverr`` and ``prdata``. Transfers are
  separated by an idle cycle, or made back to back (psel held high, one transfer every two cycles) where a
  run must act within a few ``pclk`` cycles of an event.
* ``ric_bench_pkg`` holds the register map, the error count and a small random generator of its own, so a
  run draws the same stream in every simulator and from every seed.

``clk_core`` runs at the period given by ``+period_ns`` (7.1428 ns by default) and ``pclk`` at 20 ns,
starting 3.3 ns late so that no rising edge of ``clk_core`` meets a ``pclk`` edge at 7.1428 ns or 6.25 ns. ``scan_in`` is held at 0, and so are
``scan_en`` and ``test_mode`` except in the test pin part of ``bypass``, where both clocks also run at the
shift rate of 25 MHz for a while. Both resets are asserted 1 ns after
the start and released in the middle of a cycle of their own clock, ``presetn`` after three ``pclk`` edges
and ``rst_core_n`` after twelve ``clk_core`` edges.

Time base
~~~~~~~~~

The stream agent counts the rising edges at which ``rst_core_n`` is high. The second such edge begins cycle
0, as the interface specification defines it. Inputs for cycle ``c`` are driven just after the edge that
begins it, and outputs sampled at the edge that ends it belong to cycle ``c``. Each release of
``rst_core_n`` starts a new epoch with its own cycle 0, in which the agent plays its beat list from the
start again.

A memory test resets the pipeline without a port reset, so the agent also counts every rising edge and keeps
the times of the last 16. The APB master records the ``pclk`` edge that ends each access phase, and edge 1 of
a test is the first ``clk_core`` edge after the one that ends the starting write, as in the specification's
run-time table. The agent ends its epoch at edge 3, from which the pipeline is in reset, and begins a new
epoch at edge 3594, which begins cycle 0. At 7.1428 ns and 6.25 ns every rising edge of ``clk_core`` falls
on an odd number of picoseconds and every ``pclk`` edge on an even one, so edge 1 is never ambiguous. At
other periods the edges can meet, and the bench then starts a test one ``pclk`` cycle later (Release 1.4).

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

* Every output beat must be the next entry of the expectation, at its cycle, with its ``tdata`` and
  ``tlast``. An expected beat that does not come is reported at its cycle.
* Independently of the expectation, the beats that the design must keep (all but a second beat in one slot)
  are matched in order with the output beats. Each output beat must leave exactly 1024 cycles after its
  input beat with the same ``tlast``, and an output beat with no input beat left is an error. In the runs
  with bypass, ``tdata`` must also be the input sample times 16.
* ``m_axis_tvalid`` must be 0 while ``rst_core_n`` is asserted and until cycle 0, and ``m_axis_tdata`` and
  ``m_axis_tlast`` must be 0 while it is asserted. While a memory test holds the pipeline, from edge 4 of
  the test to cycle -1 of the next epoch, all three must be 0.
* From the second edge after a reset is first asserted, ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_pready``
  and ``apb_pslverr`` must never be unknown, nor ``m_axis_tdata`` in a beat. This matters in the four-state
  simulator only.
* ``apb_pready`` must be 0 at every ``pclk`` edge while ``presetn`` is asserted.
* Every APB transfer must complete without a wait state, except the first one after ``presetn`` is released,
  which may take two. The reset synchronizer holds the register file for two edges after the release, so
  ``pready`` cannot be 1 in the first access phase.

A mismatch prints the cycle, the expected and the received value. A run stops after ten errors, and it also
stops when its watchdog, a limit in core cycles set from the case, runs out. It ends with ``BENCH PASS`` or
``BENCH FAIL`` as its last line.

Vectors and status
~~~~~~~~~~~~~~~~~~

A run reads the files of its case from ``tests/cases/<case>/`` as the model documentation describes them.
A missing or unreadable file, a count out of range or beats out of cycle order fail the run. The APB writes
of a case are started at their cycles. Between them the bench polls ``STATUS`` about every 200 ns, and no
poll starts within the poll guard (Release 1.4) of a due write or a planned reset, so writes keep their
timing. A case write that starts late by more than a ``pclk`` period and a cycle fails the run, and so does a
planned reset that misses its cycle.

When ``chirp_count`` moves, the bench reads ``TRACK0``, ``TRACK1`` and ``TRACKS`` and then ``STATUS`` again,
and takes the status only if the count has not moved meanwhile. Closings are at least a hop apart, so no
status can be missed this way. The status is compared with the line of ``status.hex`` and ``status1.hex``
that holds the same count. A model bit of 1 for ``beat_overflow`` must read 1. A count above
every count read since the last core reset is a new chirp status and must come with ``status_new`` set. A
lower count is a status sent again by a configuration handshake after an APB reset. Every status of the case
must have been read by the end of the run.

In every run except ``workload``, ``reset_core`` and ``reset_apb`` the bench reads each status faster. From
16 cycles before a status is due it reads ``STATUS`` in back-to-back transfers until ``chirp_count`` moves,
writes 1 to ``status_new`` in the very next transfer, and then reads the track registers and ``STATUS``
again. The status registers load once, at one ``pclk`` edge, so ``status_new`` must then read 0 and
``beat_overflow`` must be unchanged. A second load of the same status a few ``pclk`` cycles later would set
``status_new`` again without a new chirp status, against the register map.

Every read of ``STATUS`` in every run is also held to the dropped beats, whose times the stream agent records.
A dropped beat requests a handshake of its own, so ``beat_overflow`` must read 1 once the saturation flag's
bound of the bench has passed after a drop since the last clear, and may read 1 only if a beat was dropped since
then. A drop within the bound before the read may read either way, and a drop that a core reset may have lost is
left out.

At the end of a run the bench reads ``STATUS`` once more. ``status_new`` must be set if a status has arrived
since the last clear and ``beat_overflow`` if the case has a dropped beat. Writing 0 must change neither bit,
writing 1 to ``status_new`` must clear only that bit, and writing 1 to ``beat_overflow`` must clear it in
turn, while ``chirp_count`` stays.

Runs
----

The runs are chosen by ``+test``. Times are wall-clock seconds on the current RTL, for the whole run
including start-up, in Verilator (two states, the least of seven runs) and in the simulator (four states,
compile included, the least of four or five runs).

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it checks
     - Verilator s
     - simulator s
   * - ``workload``
     - ``workload``
     - four chirps of 512 samples, bit-exact output, every status, throughput and latency figures
     - 0.20
     - 2.06
   * - ``chirps``
     - ``chirps``
     - six closely spaced chirps on all four phases with gaps, skipped slots and a dropped second beat, every
       field of the set changed between chirps, one chirp that keeps the previous set, every status, then
       ``beat_overflow`` and ``status_new`` and their clearing
     - 0.22
     - 1.91
   * - ``saturation``
     - ``saturation``
     - full-scale ridges with mask width 31 (engine output saturates) and inverted samples with mask width 4
       (subtractor saturates), bit-exact
     - 0.20
     - 1.89
   * - ``bypass``
     - ``bypass``
     - a bypassed chirp, bit-exact, each beat also held to the input times 16, its status still reported;
       then memory tests stopped by ``test_mode`` and started while it is 1, one interrupted by ``scan_en``
       and both resets, and a test of three macros after them; then twice in mid-traffic 1,500 cycles of scan
       shift and four of capture, with the clocks at their own rates and then at 25 MHz, both resets asserted
       as ``test_mode`` falls, and the register defaults and a short stream after them, with no assertion of
       the RTL firing
     - 0.16
     - 1.47
   * - ``stream``
     - own
     - a bypassed stream of the bench's own, needing no model: random phases, skipped slots, a dropped
       second beat, three chirps of which only the first requests a handshake; then a memory test started in
       a fourth chirp with its output flowing, beats in every cycle of the test, and a chirp from cycle 0
       after it
     - 0.15
     - 1.40
   * - ``reset_core``
     - ``workload``, ``core_reset``
     - ``rst_core_n`` alone at seven offsets after a handshake request and in mid-traffic, beats driven in
       every cycle of each reset, the restarted stream bit-exact; then ``rst_core_n`` during a memory test,
       at 0.9, 3.4 and 5.9 cycles after the edge that raises done (the whole result or the aborted answer,
       read twice), and two tests with an injected failure and different selections, each reporting its
       lowest selected macro
     - 0.43
     - 2.57
   * - ``reset_apb``
     - ``apb_reset``
     - ``presetn`` alone inside chirps 1 and 2 and at seven offsets after handshake requests, register
       defaults, COMMIT cleared, the core keeping its set for every later chirp
     - 0.31
     - 2.58
   * - ``apb``
     - own
     - reset values, every RW bit, read-only, unmapped and misaligned addresses, the W1C bit
       ``beat_overflow``, and a chirp with threshold 0xFFFF whose five dropped beats reach STATUS with no
       later handshake, each within the bound; then memory tests of all five macros with register accesses during it, of two
       macros with an injected failure and a start while busy, and one stopped by ``presetn``
     - 0.27
     - 1.88
   * - ``first_slot``
     - ``workload``, ``first_slot``
     - a core reset in mid-traffic, then a chirp whose first beat is in cycle 0 with a ridge from its first
       sample, bit-exact from the first output beat; then a memory test of all five macros with an injected
       failure, and ``first_slot`` once more from the cycle 0 that the test's end begins
     - 0.28
     - 2.35
   * - ``config_change``
     - ``config_change``
     - sets written in mid-chirp, a chirp shorter than 256 slots, a chirp that keeps the previous set while
       a newer one is committed, a mask width change across a chirp boundary inside one frame, bit-exact
     - 0.13
     - 1.38
   * - ``idle_gap``
     - ``idle_gap``
     - gaps of more than 700 slots in which every clock gate closes, then chirps on other phases, one
       starting in the last slot of a hop with a new set, bit-exact
     - 0.21
     - 1.76
   * - ``tracking``
     - ``tracking``
     - four chirps of 512 samples, each with two ridges of different slope that cross in mid-chirp (twice
       near DC, once near +20 and once near -24 bins), of equal or unequal strength with the stronger one
       in slot 0 or slot 1; then four pairs of chirps that meet inside a frame, the old chirp's strong ridge
       tracked in slot 0, in slot 1 or beside a second track, the new chirp's one or two ridges elsewhere,
       one pair closing a frame early for want of ``inside_end``; bit-exact, every status, and the model's
       mask lines judged against the ridges' true positions when the case is written
     - 0.44
     - 3.38

On the RTL of commit 7fb1ea2 all twelve runs pass in both simulators, in 3.0 s together in Verilator and
24.6 s in the simulator, against 1.9 s and 21.2 s for the bench and RTL before the memory test (commit
ac2147f) on the same machine. They pass in both again on the controller of commit a359c66. About 0.5 s of the increase in Verilator is the memory tests, and the rest is
the RTL's new logic, which slows the unchanged runs by about a quarter. The runs also pass in Verilator, with
the RTL assertions active, from three random start states (``--x-initial unique`` with
``+verilator+rand+reset+2``) and from a start of all ones, as the mutant check runs them, and in the
simulator on the synthesized netlist with the kit's cell models.

Figures
~~~~~~~

The ``workload`` run prints the figures that the sign-off goals read.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - result
   * - ``cycles_per_sample``
     - mean spacing of consecutive output beats of one chirp
     - 4.0000
   * - ``latency_min_samples``, ``latency_max_samples``
     - output cycle minus input cycle of every beat, matched in order, over 4
     - 256.00, 256.00
   * - ``cycles``
     - last output cycle plus one
     - 10718

The gaps between the four chirps of ``workload`` are idle input, so they are left out of
``cycles_per_sample``. The design has no backpressure and a fixed latency, so the output rate within a chirp
equals the input rate of one beat every four cycles. The same run gives the switching activity for power.

Reset runs
~~~~~~~~~~

A reset is asserted in the middle of a cycle, a given number of ``pclk`` periods after the cycle in which a
start sample enters the grid, where the configuration handshake is requested. The offsets spread the reset
over the handshake's phases as far as its length is known from outside (two synchronizers each way, about
ten ``pclk`` periods), since the bench cannot see the phase itself.

``reset_core``:

* Seven times, ``workload`` runs from its cycle 0 and the core is reset for 8 cycles at 0, 1, 3, 5, 7, 9 and
  12 ``pclk`` periods after its first handshake request (cycle 1028). Up to each reset the output must match
  ``workload``'s expectation.
* Then ``workload`` runs once more and the core is reset at cycle 6000, inside chirp 3 with output flowing.
  Both statuses requested before must have been read.
* After the last reset the ``core_reset`` case is played on the new time base and checked in full. Its
  write at cycle 256 clears COMMIT, so only the reset-exit handshake can have loaded ``workload``'s set,
  and the model gives a different output for every beat under the default set.
* During every reset, in the cycle of its release and in cycle -1, the bench drives a beat with random data
  and ``tlast`` in every cycle. None may appear at the output or set ``beat_overflow``.
* In the first ``pclk`` cycle after each release the bench reads ``ID`` and ``CTRL``, which the core reset
  must leave alone.

``reset_apb``:

* ``presetn`` is pulsed for about four ``pclk`` periods at cycle 2400, inside chirp 1 while the workload's
  set is committed, at cycle 4000, inside chirp 2, and at 1, 5, 9, 3, 7, 12 and 0 ``pclk`` periods after the
  handshake requests of chirps 3 to 9. While it is asserted the bench drives a write to ``THRESHOLD`` for
  three cycles, which nothing may take.
* In the first ``pclk`` cycle after the release the bench reads ``CTRL`` or writes ``GAINS``, alternately.
  Then every configuration register must read its default (``COMMIT`` = 0) and ``STATUS`` its two flag
  bits as 0. At cycles 2400 and 4000, away from any handshake or status request, ``STATUS``, ``TRACK0``,
  ``TRACK1`` and ``TRACKS`` must also read 0.
* The case's writes at cycles 4400 and 4464 must not be taken, and the output must stay bit-exact with the
  expectation without the reset, so the core must keep its set through every pulse. Chirp 2 starts at cycle
  3425, after the pulse in chirp 1 and with no pulse of its own, and its handshake must find COMMIT = 0. The
  committed set (the workload's) differs from the defaults in threshold, widths and gains: had chirp 2 taken
  the registers after the reset, 2048 of the 2304 output beats would differ.

``first_slot``:

* ``workload`` runs from its cycle 0 and the core is reset for 8 cycles at cycle 3000, inside chirp 1 with
  output flowing and every ring full of that chirp.
* ``first_slot`` is then played on the new time base. Its first beat is in cycle 0 (sample 1), on phase 0,
  after junk beats in every cycle of the reset and in cycle -1, and its ridge is present from that sample.
  Every output beat is compared with the model, from the first (cycle 1024), so samples 1 to 255 must be
  read from the raw delay by their age and frames 0 to 5 masked and subtracted.
* The start sample lies in frame -1, which does not exist, so detector and tracker keep their reset
  defaults for this chirp (mask width 2), while the subtractor takes the set that the reset-exit handshake
  loaded. The second chirp takes that set at its start.

Configuration runs
~~~~~~~~~~~~~~~~~~

``chirps`` changes every field of the set between the chirps that take a new set (bypass only between sets A,
B and C). The generator checks each change: with that one field put back to its value in the set before, the
output or a status must differ. Ridges with gaps of two to three frames make miss limit and gains matter.

``config_change`` plays four chirps A to D, on phases 1, 3, 0 and 2:

* A (325 samples) takes set 1. Set 2 (threshold, widths, gains) is written in the middle of A, with COMMIT
  cleared, the fields written and COMMIT set. A must keep set 1.
* B starts 10 slots after A ends, at position 48 of frame 17, so A's last full frame (16) is updated while
  B's new chirp switches the tracker. The fits through frame 16 mask A's last samples and must keep A's mask
  width (4), not B's (8). B takes set 2.
* B is 245 slots long. Set 3 (bypass, threshold, widths, gains) is written in the middle of B, after A's
  status handshake. C starts 249 slots after B, so it requests no handshake and keeps set 2, although set 3
  is committed and B's status handshake (about cycle 3616) runs before C's first sample leaves the raw delay.
  A design that loaded a set at a status handshake would bypass C.
* D starts 340 slots after C and takes set 3, bypassed.

``idle_gap`` plays three chirps with gaps of 735 and 900 slots, far more than the 256-slot delay and every
unit's flush. A probe run (not part of the bench, which may not look inside) showed all seven activity gates
closed together from cycle 3327 to the next chirp, apart from the detector and tracker gates, which open for
a cycle or two in every hop. Chirp 2 is on phase 3 and starts in the last slot of hop 40, the latest start
for which the handshake must finish before the detector takes the set, with a new set written in the gap.
Chirp 3 is on phase 2. Every output beat must be bit-exact, and no other beat may appear.

Register run
~~~~~~~~~~~~

The ``apb`` run reads every register after reset, then writes walking ones, all ones, all zeros and two
random words to each RW register and reads each back masked by its fields. Writes to ``ID``, the track
registers, ``MTEST_STATUS`` and ``MTEST_RESULT``, and reads and writes at eight unmapped and six misaligned
addresses (such as 0x104, which must not alias ``CTRL``, 0x03C and 0x00A), must complete with ``pslverr`` =
1, read data 0 and no effect on any register. The default set is then committed and a short stream of zero
samples starts after the register checks, at the first slot after 1,400 ``pclk`` periods (cycle 3924 at
7.1428 ns, 4480 at 6.25 ns), with a second beat in its first slot. The handshake of the next chirp start
carries ``beat_overflow``, which must read 1 with ``status_new`` 0, survive a write of 1 to ``status_new``
and a write with every read-only bit set, and clear when 1 is written to it. After the stream, ``MTEST_CTRL``
gets the same walking patterns with its start bit cleared, and no test may start. The memory tests that
follow are described below.

Memory test runs
~~~~~~~~~~~~~~~~

Five runs start memory tests over APB, each in its own stimulus or after its case has been checked in full,
so every case stays bit-exact in the functional mode. Every test is watched the same way:

* Right after the starting write, ``MTEST_STATUS`` must read busy alone.
* Until edge 3592, at which the controller ends the test, it is read about every microsecond and must read
  busy alone, and ``MTEST_RESULT`` must read 0. For at least 1,000 ns before that it is read back to back.
* From edge 3592 on, busy may still read 1, alone or with the result while the done handshake closes. It
  must fall within 500 ns (70 edges at 7.1428 ns, 80 at 6.25 ns). A read of busy 0 before edge 3592 fails, so a test that ends early is
  seen.
* Once busy is 0, ``MTEST_STATUS`` and ``MTEST_RESULT`` must hold the expected result, and a second read of
  ``MTEST_STATUS`` must agree.

.. list-table::
   :header-rows: 1

   * - run
     - select
     - inject address, bit
     - event during the test
     - expected result
   * - ``apb``
     - 0x1F
     - none
     - every configuration register, ``STATUS`` and ``MTEST_CTRL`` read, ``THRESHOLD`` written and read back
     - pass 0x1F
   * - ``apb``
     - 0x18
     - 0x5A, 21
     - ``MTEST_CTRL`` written with start and other fields, then without start
     - fail 0x18, macro 3, address 0x5A, bit 21
   * - ``apb``
     - 0x1F
     - none
     - ``presetn`` from edge 300 for four ``pclk`` periods, with a start attempted while it is asserted
     - every register at its reset value, no result afterwards
   * - ``stream``
     - 0x10
     - 0xA5, 10
     - started in a chirp with its output flowing, beats in every cycle of the test
     - fail 0x10, macro 4, address 0xA5, bit 10
   * - ``first_slot``
     - 0x1F
     - 0xFF, 31
     - none, the case is played again afterwards
     - fail 0x1F, macro 0, address 0xFF, bit 31
   * - ``reset_core``
     - 0x1F
     - none
     - ``rst_core_n`` from edge 300 for 8 cycles
     - done and aborted, no pass or fail bit, busy 0 within 1,000 ns of the release
   * - ``bypass``
     - 0x04
     - none
     - ``test_mode`` from edge 200 for 3 cycles
     - done and aborted, no pass or fail bit, busy 0 within 500 ns
   * - ``bypass``
     - 0x1F
     - none
     - started while ``test_mode`` is 1
     - done and aborted, busy 0 within 500 ns
   * - ``bypass``
     - 0x1F
     - none
     - ``scan_en`` from edge 200 for 4 cycles, then both resets
     - not read; every register at its reset value after the resets
   * - ``bypass``
     - 0x0B
     - none
     - none, started after the test above
     - pass 0x0B

With an injected failure every selected macro fails at the first read of the inject address, in element M1,
so the lowest selected macro is reported with that address and bit. The three injected tests report macros
3, 4 and 0, addresses 0x5A, 0xA5 and 0xFF and bits 21, 10 and 31, so every bit of ``fail_macro``,
``fail_address`` and ``fail_bit`` is seen at 0 and at 1.

Each mode change of the specification's table is checked as follows:

* Start while the stream runs (``stream``). A fourth chirp is played after the three of the stream rules,
  with its beats in adjacent pairs (phase 3, then phase 0 of the next slot). From 280 slots into it, with
  its output flowing, the bench waits for the ``pclk`` cycle in which the starting write puts output beats
  in the cycles that end at edges 3 and 4. The pairs are laid out from a plan of that cycle (Release 1.4). The first must come, bit-exact, and the second must not, so the
  edge at which the pipeline enters reset is exact. The stream agent then drives a beat with random data
  and ``tlast`` in every cycle up to cycle -1 of the new epoch, and a chirp of 64 beats on random phases
  from cycle 0. Every output must be 0 from edge 4 to cycle -1, none of the beats in between may appear,
  and the chirp must come out 1024 cycles after its input, bypassed by the set that the reset-exit
  handshake loads. A cycle 0 one edge early drops the chirp's first beat, and one edge late takes the beat
  of cycle -1.
* Start while a test runs (``apb``). Both writes complete without an error, ``MTEST_CTRL`` reads its
  starting value after each and after the test, and the result is that of the running test's own
  selection and inject fields.
* APB reads during a test (every test, as above). In ``apb`` the other registers read as usual and a write
  to ``THRESHOLD`` takes effect, and the test still passes.
* Core reset during a test (``reset_core``, after ``core_reset`` is complete). The first read of
  ``MTEST_STATUS`` comes in the first ``pclk`` cycle after the release. Beats are driven in every cycle of
  the hold and the reset, and none may appear.
* APB reset during a test (``apb``). The first read, in the first ``pclk`` cycle after the release, must
  return ``MTEST_STATUS`` 0, and then every register its reset value. By the specification the request's
  fall has passed the core's synchronizer at edge 2 after ``presetn`` falls, the hold falls within four
  cycles of that, and the pipeline begins cycle 0 two edges later, so by edge 8. The stream agent begins its
  epoch at edge 8, and eight zero beats from its cycle 0 must all come out 1024 cycles later. A zero sample
  leaves as 0 under any set, so no model is needed. ``MTEST_STATUS`` must still read 0 after them.
* ``scan_en`` during a test (``bypass``). On a netlist ``scan_en`` = 1 shifts the chains, so nothing that
  the RTL defines for the interrupted test holds there. The bench raises ``scan_en`` for four cycles,
  asserts both resets as it falls, and judges no output until the resets have acted (two edges of each
  clock). It then checks only what holds on both: every register at its reset value, the first read in the
  first ``pclk`` cycle after the release, and a new test of macros 0, 1 and 3 that passes. The aborted
  result after ``scan_en`` is not checked.
* ``test_mode`` during a test (``bypass``). With ``scan_en`` at 0 this acts alike on the RTL and on a
  netlist, so the result is checked in full. ``test_mode`` also bypasses the hold, and the pipeline runs
  again with no defined cycle 0, so from then on only ``m_axis_tvalid`` is held to 0, with no input.
* Start while ``test_mode`` is 1 (``bypass``), answered at once with done and aborted.
* First chirp after a test (``first_slot``). After the case has been checked once, a test of all five
  macros runs and ``first_slot`` is played again on the epoch that begins at edge 3594, after beats in every
  cycle of the hold. The run's committed set is the same as at the core reset before the first pass, so the
  model's expectation holds unchanged: every output beat bit-exact from cycle 1024, and both statuses, with
  ``chirp_count`` restarting at 1. The last test pattern leaves every word of every macro at all ones, with
  all flag bits set, so a ring that used a word written by the test would fail at once.

Memory test results
~~~~~~~~~~~~~~~~~~~

On the RTL of commit 7fb1ea2 every memory test check passes. The hold begins exactly at edge 3 and cycle 0 at
edge 3594. The first read of busy 0 is sampled at edges 3606 to 3615 after a complete test, 14 edges after the
first edge with ``test_mode`` = 1, at edge 23 after a start while ``test_mode`` is 1, and 19 edges after the
release of a core reset during a test. After ``presetn`` the pipeline begins cycle 0 at edge 5 after the
fall, within the bound of edge 8.

The first memory test RTL (commit 53a81ac) failed ``reset_core``. After ``rst_core_n`` at edge 300 of a test of
all five macros, ``MTEST_STATUS`` read busy alone past the 140-edge limit::

   ERROR MTEST_STATUS 00000001 at edge 454 of the test: still busy after edge 448

and with the limit lifted it read 0x00001F03 (busy, done, pass 0x1F) at edge 3915. The controller had started
a second, complete test after the reset instead of answering with done and aborted, and held the pipeline for
another 3,594 cycles. Its flag that marks the request as seen low since the reset was set in the first cycle
after the reset, because the request synchronizer itself resets to 0. The same run failed from random starts
and on the synthesized netlist. Commit 7fb1ea2 makes the controller judge the request only once its
synchronizer has settled, and the run passes since.

Four-state reset check
----------------------

``xcheck_tb`` is a separate, short bench for the simulator in four states. Every flip-flop and memory word
starts unknown. After both resets it sends 200 beats from cycle 100, reads a few registers including an
unmapped one, and runs until the last output beat is 64 cycles past. From the second edge after each reset
is asserted, ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_pready`` and ``apb_pslverr`` must be known at every
edge of their clock, and ``m_axis_tdata`` in every beat, and exactly 200 beats must come out. It covers the
first 256 slots after reset, in which the raw delay and the other rings have not been written yet. It passes
on the RTL in 1.0 s.

Checks seen to fail
-------------------

Each check was seen to fail on a faulty stand-in of the top: a bypass of the raw sample times 16 through a
1024-cycle delay with a register file after the interface specification, and synthetic bypass cases. Each
fault below failed at least the run listed, and the fault-free stand-in passed every run.

.. list-table::
   :header-rows: 1

   * - fault in the stand-in
     - failing runs
   * - latency 1023 cycles
     - every run
   * - one data bit inverted
     - every run
   * - second beat in a slot kept
     - ``chirps``, ``stream``, ``apb``
   * - beat in cycle -1 taken (one-flop reset synchronizer)
     - ``reset_core``, ``chirps``, ``stream``
   * - raw delay read before it is filled
     - ``reset_core``, and ``xcheck_tb``
   * - core logic without reset
     - ``reset_core``, ``chirps``, ``stream``, and ``xcheck_tb``
   * - ``m_axis_tlast`` without reset
     - ``xcheck_tb``
   * - wrong reset value of ``CTRL``
     - ``apb``, ``reset_apb``
   * - ``beat_overflow`` not cleared by 1
     - ``apb``, ``chirps``
   * - no ``pslverr`` at unmapped addresses
     - ``apb``
   * - ``pready`` 1 during ``presetn``
     - every run
   * - registers kept through ``presetn``
     - every run
   * - a wait state in every other transfer
     - every run

On the RTL itself, a copy of ``workload`` with one expected word changed and a copy of ``chirps`` with one
``TRACK1`` value changed both failed, at the changed cycle and status.

The checks added later were seen to fail as well. ``m_axis_tlast`` forced to 1 for 20 ns during the first
reset fails the reset check. The three mutants listed under Coverage and mutants fail ``first_slot``,
``config_change`` and ``chirps``, the status one through the clear of ``status_new``. Each new check of the
case generator (every changed field matters, a first beat in cycle 0 with mask lines in frames 0 to 5, the
two chirps of ``config_change`` meeting in one frame, gaps of at least 700 slots in ``idle_gap``) failed on
an altered case, the first of them on the miss limit of ``chirps`` before the ridges got their gaps.

Each memory test check was seen to fail on the RTL of commit 7fb1ea2 with one expected value or edge of the
bench changed, in the simulator, and passed again once it was put back (the same errors came on commit
53a81ac):

.. list-table::
   :header-rows: 1

   * - changed in the bench
     - run
     - first error
   * - ``MTEST_CTRL`` reset value 0x0F00
     - ``apb``, ``bypass``
     - ``APB read 0x030: expected 00000f00 got 00001f00``
   * - ``MTEST_CTRL`` field mask without inject
     - ``apb``
     - ``APB read 0x030: expected 00000000 got 00000002``
   * - ``MTEST_CTRL`` in the list of read-only registers
     - ``apb``
     - ``APB write 0x030: pslverr 0, expected 1``
   * - ``MTEST_STATUS`` 0 expected right after a start
     - ``apb``
     - ``APB read 0x034: expected 00000000 got 00000001``
   * - end of the test at edge 3610
     - ``apb``
     - ``MTEST_STATUS 00001f03 at edge 3601 of the test, expected 00000001 up to edge 3610``
   * - 8 edges allowed for the done handshake
     - ``apb``
     - ``MTEST_STATUS 00001f03 at edge 3601 of the test: still busy after edge 3600``
   * - pass 0x1E expected
     - ``apb``
     - ``MTEST_STATUS 00001f03 at edge 3601 of the test, expected 00000001 up to edge 3592``
   * - ``MTEST_RESULT`` 1 expected during a test
     - ``apb``
     - ``MTEST_RESULT at edge 205 of the test: 00000000``
   * - failing macro 4 expected for select 0x18
     - ``apb``
     - ``APB read 0x038: expected 80155a04 got 80155a03``
   * - failing bit 11 expected
     - ``stream``
     - ``APB read 0x038: expected 800ba504 got 800aa504``
   * - failing address 0xFE expected
     - ``first_slot``
     - ``APB read 0x038: expected 801ffe00 got 801fff00``
   * - ``MTEST_CTRL`` expected to take a write while busy
     - ``apb``
     - ``APB read 0x030: expected 00001f00 got 5a151802``
   * - ``THRESHOLD`` expected unchanged by a write during a test
     - ``apb``
     - ``APB read 0x008: expected 00000800 got 00000abc``
   * - pipeline in reset from edge 4
     - ``stream``
     - ``cycle 3304: expected tdata 5de02810 tlast 0, got no beat``
   * - pipeline in reset from edge 2
     - ``stream``
     - ``m_axis_tvalid is 1 while the core is in reset or held, or before cycle 0``
   * - cycle 0 at edge 3593
     - ``stream``, ``first_slot``
     - ``cycle 1024: expected tdata ... got no beat`` (the beat of cycle 0 was dropped)
   * - cycle 0 at edge 3595
     - ``stream``, ``first_slot``
     - ``cycle 1023: expected no beat, got tdata ...`` (the beat of cycle -1 was taken)
   * - epoch after ``presetn`` at edge 4
     - ``apb``
     - ``cycle 1024: expected tdata 00000000 tlast 0, got no beat``
   * - no aborted bit after ``test_mode``
     - ``bypass``
     - ``memory test: MTEST_STATUS 00000006, expected 00000002``
   * - 2 edges allowed after ``test_mode``
     - ``bypass``
     - ``MTEST_STATUS 00000001 at edge 207 of the test: still busy after edge 203``
   * - pass expected for a start while ``test_mode`` is 1
     - ``bypass``
     - ``MTEST_STATUS 00000007 at edge 14 of the test, expected 00000001 or the result``
   * - pass 0x1F expected after the ``scan_en`` test
     - ``bypass``
     - ``MTEST_STATUS 00000b03 at edge 3607 of the test, expected 00000001 up to edge 3592``
   * - pass 0x1F expected after a core reset during a test
     - ``reset_core``
     - ``memory test: MTEST_STATUS 00000006, expected 00001f02``
   * - 4 edges allowed after the core reset's release
     - ``reset_core``
     - ``MTEST_STATUS 00000001 at edge 319 of the test: still busy after edge 312``

The run passes with the epoch after ``presetn`` at edges 5 to 8. On commit 53a81ac the core reset check
failed without any change (see Memory test results).

Coverage and mutants
--------------------

The sign-off coverage and mutant checks were run on the current RTL, each with its own output folder:

.. code-block:: sh

   signoff run signoff/sunbird_ric.toml -j 6 --only bench,mutants --out build/verif/mutants
   signoff run signoff/sunbird_ric.toml -j 6 --only coverage --out build/verif/coverage

The last column is from the whole sign-off run routed-02 (commit c27fb87), with the twelve runs that
``design.json`` lists. The first two columns are from earlier runs of the same commands with eight runs listed,
before and after the runs and cases of that time were changed.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - eight runs, before
     - eight runs
     - twelve runs
   * - lines
     - 90%
     - pass
     - not run
     - 99.84% (1280 of 1282)
   * - branches
     - 90%
     - pass
     - not run
     - 99.39% (650 of 654)
   * - mutants over all modules
     - 26 of 30
     - 26 caught
     - 26 caught
     - 27 caught
   * - mutants in control logic
     - 14 of 20
     - 13 caught
     - 14 caught
     - 16 caught

Two control mutants are proved equivalent and redrawn, and one mutant over all modules (a register of the
synthesis multiplier without reset) is set aside by the check's rule and redrawn.

Coverage leaves out the ``test_mode`` arm of the reset synchronizers, since the bench holds ``test_mode`` at 0,
and the velocity saturation of the tracker (both arms), which needs a residual of more than 32 bins a frame.

Three survivors fell to the new runs:

* The raw delay reading the first four samples after a core reset as unwritten (``ric_raw_delay``, the age
  compare in hop 7): ``first_slot``, whose beats in cycles 0 to 11 would give no output.
* The tracker taking the mask width of the fits at the fit pass instead of at the update: ``first_slot`` and
  ``config_change``, where a new chirp with another mask width switches the tracker while the fits through
  the old chirp's last frame are made.
* The APB side capturing again while its acknowledge is high: ``config_change`` and ``chirps``, through the
  back-to-back ``STATUS`` reads and the clear of ``status_new`` right after a status arrives. The second
  capture follows the first by two ``pclk`` cycles, earlier than any read and write can follow it, so the
  mutant shows only when the core drops its request late and a third capture follows. It is caught at about
  one status in ten, depending on the phase of the two clocks, so the fast reads run wherever a run allows
  them, at 18 statuses in all.

The eight survivors left change no output that we found a legal input for:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - tracker fit request never cleared
     - the fit then runs in every hop, also without an update, and rewrites the same fits
   * - overlap-add flush count never decrements
     - the gate stays open, which only costs power
   * - detector stage enable held high
     - the stages load zero-valid points, and the held peaks load only with valid points
   * - detector taking the threshold in any cycle of a new-chirp frame but the forward start
     - the pending set can only change there if a configuration handshake ends more than 75 cycles into
       hop f + 2, which takes a ``pclk`` below the 50 MHz that the specification requires
   * - detector loading its frame flags in every cycle
     - the flags are stable while the frame is searched
   * - tracker loading the detector results in every cycle
     - the held peaks are stable from the last bin of a frame until the next frame's search
   * - tracker loading its gate width in every cycle
     - not known to be untestable. Since rule C2 a new-chirp frame's gates fence the free search with the
       closing chirp's width, and the mutant would fence with the new chirp's width from that frame's forward
       start. No case changes the gate width at a chirp boundary with a new ridge between the two widths, so
       this survivor is a listed weakness of the bench
   * - engine swap select without reset
     - after a core reset the engine carries zeros until the select is loaded at the next frame start

Release 1.1 changed the RTL for clock gating, and the draw changed with it. Its whole sign-off run (routed-05)
caught 25 of 30 mutants over all modules, one short of the bar, and 17 of 20 in control logic, with coverage at
99.85% of lines and 99.43% of branches. Two survivors over all modules are new, and both change no output:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - spectrogram frame history without its reset
     - after a core reset the history is shifted out before ``inverse_active`` can be 1 (hop 5), and the
       stale synthesis flag of hops 0 to 3 only opens the synthesis and overlap writes for the engine's
       zeros, in frames that no read takes
   * - an engine segment gate held open (its enable's reset term stuck)
     - a closed segment holds only zeros, which the closed-gate assertions check in every run, so a free clock
       loads the same zeros; ``make -C tests/unit/stream top`` compares the design with an instance whose
       engine gates are held open in every cycle

The check's proof of each is cut at 20 s of CPU and ends undecided, so they count as survivors, and the bar
stays open in signoff/pending. The other three survivors are older ones from the table above.

Release 1.2 added the memory test, its registers and its runs. The whole sign-off run routed-06 caught 25 of 30
mutants over all modules and 15 of 20 in control logic (two more proved equivalent and one set aside by the
check's rule), with coverage passing. The five survivors over all modules are the five of release 1.1 above (the
fit request, the spectrogram history, the overlap-add flush count, the detector stage enable and an engine gate's
reset term), so the memory test added none, and the bar stays open on them. The control survivors are:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run sees it
   * - a memory test engine recording every failing read instead of the first (``!failed_q`` stuck)
     - on a good macro the only failures are those of INJECT, which all fall on one address and bit, so the
       last failing read equals the first. The memory test unit bench, whose faulty models fail at several
       addresses, catches it (run mut-90 below)
   * - the APB side's done synchronizer's first stage without reset
     - after an APB reset it holds its sample for one ``pclk`` edge, while ``apb_pready`` stays low for two,
       and the result is taken only with the request, which the reset clears
   * - the raw delay's pass flag without reset
     - it only opens the address gate for one more pass, which loads the addresses that the free clock would
   * - the detector's threshold taken in a new-chirp frame other than at the forward start (two mutants)
     - as in the table above, the pending set can change there only with a ``pclk`` below 50 MHz

Run mut-90 planted the first of these by hand in a copy of the RTL (the condition ``!failed_q`` replaced by
``!1'b0``) and ran ``make -C tests/unit/memtest verilator``. Three cases failed on the address or bit
reported, ``alias_decode``, ``mask_dead`` and ``mask_stuck`` (``ERROR MTEST_RESULT 8009ff03, expected
80090003`` for the first), so the unit bench catches it.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - 1, unwritten SRAM words after reset
     - ``reset_core`` (no beat before 256 slots of valid input, seven resets in traffic), ``first_slot`` and
       ``xcheck_tb``
   * - 2, tracker deadlines
     - every model run compares the fits through the bit-exact output and the statuses; the assertion that
       the fit registers hold during an inverse slot is inside the design, active in every run
   * - 3, configuration change in flight
     - ``chirps`` (every field changed between close chirps, one chirp keeping the old set) and
       ``config_change``
   * - 4, new beat phase within 256 slots
     - ``chirps`` and ``stream``, every beat's latency checked in cycles, and ``idle_gap``
   * - 5, reset during a handshake
     - ``reset_core`` and ``reset_apb``, then the set in use through the output and the status read back
   * - 6, status lost for close chirps
     - every run with a case: every chirp's status, the last one included
   * - 7, ridges at DC
     - ``workload`` (a ridge across DC and one across the band edge)
   * - 8, guard bit in the inverse
     - ``saturation``, with the engine's own no-wrap assertion active in every run
   * - 9, 10, floorplan and DOUT capture
     - not the bench's; the floorplan check and the slot report
   * - S1, a ridge wrapping from bin 31 to -32
     - ``workload``: the +4 bins a frame ridge is tracked across the band edge between frames 14 and 15
       (bin 28 to -31) in chirp 1, and again at frames 30 to 31, 48 to 49 and 65 to 66 in chirps 2 to 4
   * - S2, first samples after a core reset
     - ``first_slot``: beats from cycle 0 after a reset in mid-traffic, bit-exact, frames 0 to 5 masked
   * - S3, a set loaded in the middle of a chirp
     - ``config_change``: sets written in mid-chirp, a chirp under 256 slots, a committed set not taken by
       the next chirp through either status handshake
   * - S4, a frame holding two chirps
     - ``workload``: chirp 1 ends at sample 768 and chirp 2 starts at sample 793, both in frame 23, which is
       masked with chirp 1's closing line and chirp 2's line (chirps 3 and 4 meet in frame 58); ``chirps``
       and ``config_change`` (frame 17, with another mask width for each chirp)
   * - S5, rings after clock gating
     - ``idle_gap``, every run on the gated RTL, and the stream unit bench ``top_latency_tb`` (below)
   * - S6, the default set after an APB reset
     - ``reset_apb``: ``presetn`` inside chirp 1 while a set is committed, then chirp 2 starts and its
       handshake finds COMMIT = 0, and seven more chirps likewise

Stream unit bench
-----------------

``tests/unit/stream/top_latency_tb.sv`` compares the design with a second instance in every cycle, to show
that clock gating changes no output. The reference used to have ``scan_en`` = 1, which opens every clock gate,
including the gates that act as load enables (register file, transfer and pending registers, track
histories). Its pending set was then reloaded from the transfer register in every cycle and its tracks never
formed, so the two instances differed as soon as a beat crossed the detection threshold (``quiet`` failed at
seed 26 and at the default seed). Such beats came from a second fault in the test: the loop that makes a
second beat in a slot was not aligned to the slot grid, so many of these full-scale beats were accepted as
ordinary beats in ``quiet``.

We fixed both. The reference now has ``scan_en`` = 0 and only its activity gates forced open, while its
load-enable gates work as in the design. These are the gates of six units (window, detector, tracker,
spectrogram, overlap-add, subtractor) and of the engine's nine segments (stages 1 to 6, both
multipliers and the output register). The traffic loop is aligned to the slot grid, so every second beat falls
in a slot that already has a beat and is dropped. The test also counts, for each activity gate of the design,
the cycles in which it is closed and how often it reopens, and fails if one never closes and reopens.

The test now shows that the activity gating is invisible at the output in every cycle (tvalid, tlast and
tdata), for full-scale and small traffic with gaps in which the gates close, for a core reset in traffic,
and with every bin passing the mask. ``quiet`` also shows that small input leaves exactly as the input times
16. The subtractor gate shows in every test, but the window, spectrogram and overlap-add gates
only in ``allpass``, the one test whose output depends on the spectrum: closing the window gate for 3 cycles
in every 1000 fails ``allpass`` and passes the others, and closing the subtractor gate for 6 cycles fails
``bypass`` and ``quiet``. The detector and tracker gates reach the output only through the mask lines, which
no test here uses (``bypass`` hides them, ``quiet`` forms no track and ``allpass`` forces them), so their
gating rests on the bit-exact top-level runs.

The engine output of the two instances is also compared in every cycle, because ``bypass`` and ``reset`` send
the raw sample out and hide the engine. In the four runs of ``make -C tests/unit/stream top`` each engine
segment gate reopens 30 to 94 times. With the stage 2 flush cut from 18 to 12 cycles and the closed-gate
assertions commented out, all four tests fail on the engine output, while the stream output differs only in
``quiet`` and ``allpass``. All four tests pass at seeds 1 to 30 and at the default seed, and
``make -C tests/unit/stream all`` passes.

Memory test unit bench
----------------------

``tests/unit/memtest/`` checks the memory test of the whole block (*Sunbird-RIC specification*, Memory test)
against macro models of our own. The bench instantiates ``sunbird_ric`` with the clocks and resets of the
top-level bench, starts each test through MTEST_CTRL and reads MTEST_STATUS and MTEST_RESULT over APB.

The two models, ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``, have the kit's
module and port names and replace the kit's models in this bench only. ``*_BIST_EN`` selects the BIST pins,
the BIST clock included, a write takes the bit mask, read data appears on DOUT after the edge and holds until
the next read, and a write with the read enable set is a write-through. Each model finds its macro number from
its instance path and keeps its cells in an object of ``sram_fault_pkg``, where the bench can plant one fault
per macro:

* stuck-at 0 and stuck-at 1 of one cell,
* a transition fault, up (a cell can't go from 0 to 1) or down,
* an address decoder fault, either a write to one address that also writes a second one, or an address that
  selects the word of another,
* a coupling fault between two words, where a rise or fall of one bit inverts a bit of the neighbouring word
  or forces it to a value,
* a bit of the port A write mask that is never enabled, or always enabled.

The models also check the datasheet's pin rules. ``*_DLY`` must be 1 at every access, no access may be made
in the cycle before or after ``*_BIST_EN`` changes, and while ``scan_en`` is 1 every port must have
``BIST_EN`` = 1 with ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN`` at 0. Cells start from a fixed pseudo-random
pattern, so a fault whose detection depends on the old content fails at the same read in both simulators.

Prediction
~~~~~~~~~~

When ``BIST_EN`` rises, each model keeps a copy of its cells. After the test the bench applies the 3,584
operations of the March table (M0 to M8, in order, with their data, masks and address order) to that copy,
through the same fault, and compares each read with its expected word, with the inject bit inverted at
inject_address. The first read that differs gives the macro's failing address and lowest failing bit, and
its place in the sequence gives the order between macros, ties going to the lower macro. From this the bench
forms the whole of MTEST_STATUS and MTEST_RESULT. The expected values are therefore never copied from a run,
and a fault case also fails if the reference does not fail exactly the macros in which it plants faults.

Every test that runs to its end is also held to these rules:

* MTEST_STATUS reads busy alone from the starting write, and MTEST_RESULT reads 0. Once the test has ended a
  read may show busy with the result, which must then equal the final one.
* Each selected macro takes exactly the operations of the March table, one at each of edges 6 to 3589, writes
  on port A and reads on port B of a two-port macro. ``BIST_EN`` is first seen at edge 5 and is low again by
  edge 3592. A macro that is not selected takes no test operation.
* The controller's hold (``test_hold``, probed) lasts from edge 3 to edge 3592, 3,589 cycles, and the
  pipeline reset from edge 3 to edge 3594.
* Busy reads 1 until edge 3592 and 0 no later than 240 ns after it. MTEST_CTRL reads back as written, with
  start 0.

Edges count the rising edges of ``clk_core`` after the ``pclk`` edge that ends the starting write, as the
specification's Run time table does.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
     - predicted first failing read (element, address, bit)
   * - ``pass``
     - all five macros, no fault: MTEST_STATUS 0x00001F02, MTEST_RESULT 0
     -
   * - ``single``
     - each macro alone, five tests in a row, each start clearing the last result
     -
   * - ``stuck_at_0``
     - macro 0, cell 0x5A bit 7
     - M2, 0x5A, 7
   * - ``stuck_at_1``
     - macro 4 (single port), cell 0xC3 bit 30
     - M1, 0xC3, 30
   * - ``transition_up``
     - macro 1, cell 0x11 bit 0
     - M2, 0x11, 0
   * - ``transition_down``
     - macro 2, cell 0xFE bit 16, which starts at 1
     - M1, 0xFE, 16
   * - ``alias_write``
     - macro 3, a write to 0x80 also writes 0x27
     - M3, 0x27, 0
   * - ``alias_decode``
     - macro 4, address 0x9C selects the word of 0x1C
     - M1, 0x9C, 0
   * - ``coupling_invert``
     - macro 2, a rise of 0x33 bit 5 inverts 0x34 bit 5 (next word)
     - M1, 0x34, 5
   * - ``coupling_force``
     - macro 1, a fall of 0x85 bit 12 sets 0x81 bit 12 (neighbouring row)
     - M3, 0x81, 12
   * - ``mask_dead``
     - macro 3, mask bit 9 never enabled
     - M1, 0x00, 9
   * - ``mask_stuck``
     - macro 0, mask bit 13 always enabled
     - M7, 0x00, 13
   * - ``two_faults``
     - macro 1 fails in M3 and macro 3 in M1, so macro 3 is reported first
     - M3, 0x02, 25 and M1, 0xF0, 3
   * - ``inject``
     - INJECT at 0x6B bit 21 on macros 1, 3 and 4, reported on macro 1
     - M1, 0x6B, 21 on each
   * - ``inject_repeat``
     - INJECT at 0x2F bit 16 on macros 1 and 3, then with no reset on macros 0, 2 and 3, each test reported on
       its lowest selected macro
     - M1, 0x2F, 16 on each
   * - ``run_time``
     - a bypassed stream before and during the test, a second MTEST_CTRL write while busy, then beats in cycles
       -2, -1, 0, 6 and 13: no output beat after edge 3 and exactly the beats of cycles 0, 6 and 13, 1024
       cycles later, as the input times 16
     -
   * - ``shift``
     - ``scan_en`` = 1 for 40 cycles in traffic (the functional enables are active, the macros take nothing),
       and from edge 1000 of a test: the last operation at edge 1000, done and aborted. A whole test after
       both resets
     -
   * - ``shift_start``
     - a start while ``scan_en`` is 1, at eight offsets, with both resets after each: no operation while
       ``scan_en`` is 1, and a whole test after the last resets
     -
   * - ``test_mode``
     - ``test_mode`` = 1 from edge 1000 of a test: the last operation at edge 1001, done and aborted, the hold
       down by edge 1001. A start while ``test_mode`` is 1: done and aborted, no operation
     -
   * - ``abort``
     - a core reset at edge 1000: no operation after it, then done and aborted. An APB reset at edge 2000:
       MTEST registers at their reset values, no operation and no hold later than six edges after it
     -

Results
~~~~~~~

The first run, at commit 53a81ac, passed sixteen of the nineteen cases in Verilator and in the four-state
simulator, with the same messages in both. The three that failed found two faults of the RTL and one of the
specification, and each was fixed before the release (commit 7fb1ea2):

.. list-table::
   :header-rows: 1

   * - case
     - what was seen
     - fix
   * - ``abort``
     - after a core reset at edge 1000 the request still high started a second, complete test, whose first
       operation was at edge 1016, and it read back as passed (0x00001F02) instead of done and aborted. The
       request synchronizer resets to 0, so the controller saw the request low right after the reset and armed
       itself
     - the controller judges the request only once its synchronizer has settled, two cycles after the reset
   * - ``test_mode``, ``abort``
     - when ``test_mode`` or an APB reset stopped a test, ``BIST_EN`` fell right after the edge of the last
       access, with no idle cycle between
     - an aborted engine keeps ``BIST_EN`` for one idle cycle. With ``test_mode`` the pipeline leaves its reset
       at once, so its accesses can still meet the change, which the specification now allows for that case
       as for a core reset, and the bench does not check the pin rule there
   * - ``shift_start``
     - with ``scan_en`` = 1 every clock gate is open, so the APB side's request lasted one ``pclk`` cycle and its
       result registers loaded in every cycle. At two of eight offsets MTEST_STATUS read done without aborted
     - the specification had defined a start under ``scan_en`` as answered with aborted, against its own rule
       that ``scan_en`` opens every gate. It now leaves the test undefined under ``scan_en`` and asks for both
       resets, and the case checks what stays defined

After these changes all nineteen cases pass in Verilator, and each of the thirteen left-out runs below ends on
TEST FAIL as it must. The four-state run was repeated on release 1.2's RTL, which holds these fixes and those made after them
(run mt-4state-02, commit 3eeb7b2, whose rtl/ and bench equal c417fcc's): all nineteen cases end on TEST
PASS in the simulator, in 26 s with compilation on four threads. Busy stays 1 for 70 to 130 ns after the result has been loaded, which the specification
now states (Registers).

Seen to fail
~~~~~~~~~~~~

``make -C tests/unit/memtest leave-out`` runs each fault case, ``inject`` and ``inject_repeat`` with nothing
planted and INJECT clear, against the same prediction, and ``shift`` with the bench's scan window opened one edge before
``scan_en`` rises. Each of these fourteen runs must end on TEST FAIL, and each does: the fault cases on
MTEST_STATUS and MTEST_RESULT, ``shift`` on the models' pin rule at the early edge.

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make -C tests/unit/memtest``
     - builds the bench in Verilator, runs every case and then the runs with the fault left out, at
       ``PERIOD_NS`` (7.1428 ns unless given)
   * - ``make -C tests/unit/memtest both``
     - the same at 7.1428 ns and at 6.25 ns, as ``make unit-tests`` runs it
   * - ``make -C tests/unit/memtest four-state SIM_RUN=...``
     - runs every case in the simulator, with ``SIM_RUN`` from the tools make include (``four-state-both``
       at both periods)

The Verilator build takes about 75 s, because its C++ is compiled without optimization (nine minutes at the
default level). The twenty cases and the fourteen runs with the fault left out then take about 15 s together,
four at a time. The simulator takes about 30 s for the cases, compile included. Logs go to
``build/memtest/unit/``.

Not covered:

* The models are behavioural and zero-delay, so the DOUT timing of the macros and the hold at their pins are
  left to sign-off.
* Port A's read path, port B's write path and ``B_BM`` are not tested by the design, and no fault is planted
  there.
* Coupling between two bits of one word is not planted, because the test does not claim it.

Running
-------

The targets come from ``tb/bench.mk``, run from the project root. The design sources are taken from
``design.json``, else from ``rtl/``, and the SRAM macros and the clock gate cell use the kit's models with
``FUNCTIONAL`` defined. ``BENCH_RTL`` can name other sources, and ``SIM_RUN`` is the simulator's command,
which the tools make include sets.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make bench``
     - builds the bench in Verilator and runs every run, with a table of results and times
   * - ``make bench_sim``
     - runs every run in the simulator in four states
   * - ``make bench_xcheck``
     - runs ``xcheck_tb`` in the simulator
   * - ``make bench_periods``
     - builds the bench in Verilator and runs every run at each period of ``BENCH_PERIODS`` (7.1428 ns and
       6.25 ns), logs in ``build/bench/logs_<period>/``
   * - ``make bench_sim_periods``
     - the same in the simulator, logs in ``build/bench/sim_logs_<period>/``

Logs go to ``build/bench/``. A run passes when its exit code is 0, no line says ``BENCH FAIL`` and its
last line of its own is ``BENCH PASS``.

Not covered
-----------

* The phase of the handshake at which a reset lands is estimated, not observed. The resets of ``reset_apb``
  meet handshakes whose set equals the pending set, so the old-set and new-set outcomes of the register
  note are told apart only by the control unit bench.
* The timing of a write relative to a handshake is not varied. The cases keep every write away from
  handshakes, as the model requires.
* A status arriving within a few hundred nanoseconds before an APB reset can be cleared before the bench
  reads it. The cases keep statuses away from the resets, and the bench would then report it as unread.
* Whether a write to ``STATUS`` with read-only bits set answers with ``pslverr`` is left open by the
  register map, so only its lack of effect is checked.
* Scan: ``scan_in`` stays 0 and ``scan_out`` is not checked. ``scan_en`` and ``test_mode`` are raised only
  in the memory tests of ``bypass``. The scan shift simulation is a separate check.
* The memory test is seen through its results on fault-free macros and injected failures only. Which faults
  the March elements detect, their address order, and which macro is reported when two fail at different
  reads can't be seen at the ports with fault-free macros. The memory test unit bench covers them with
  faulty macro models of its own.
* The aborted result after ``scan_en`` and a start while ``scan_en`` is 1 are not checked, because a
  netlist shifts its chains then.
* After ``test_mode`` ends a test, no stream follows, since the specification gives no cycle 0 for it.
* After ``presetn`` stops a test, release 1.2's bench holds the pipeline's restart to the specification's bound
  alone (cycle 0 by edge 8 after the fall). The release 1.3 bench holds it from both sides (Release 1.3 below).
* A set committed during a test is not told apart by its load at the reset-exit handshake, since the next
  chirp start would load it too.
* Clock gating is seen only through the output: a gate that closes too early fails the bit-exact compare,
  but one that never closes is invisible here. The stream unit bench and the probe of ``idle_gap`` show that
  the activity gates do close.
* The velocity saturation of the tracker is not reached.
* Chirps shorter than 64 samples, which the architecture lists as a limit, are not played.

Release 1.3
-----------

Release 1.3 adds STATUS.out_saturated as a metal-only ECO. Its model, bench and cases are patches in eco/ that
``make eco-sources`` applies to a copy of the project (build/eco/src), with the cases generated again there by the
patched model, and ``make eco-bench`` and ``make eco-bench-sim`` run the patched bench from that copy. Release
1.2's bench, cases and model stay as they are and still pass on release 1.2's design (``make bench``, CI).
Release 1.2's bench fails on the patched design in one run, as it must, since STATUS bit 2 is new::

   test=saturation     FAIL        0.29  BENCH FAIL
                         ERROR cycle 9681: unlisted fields read nonzero, STATUS 00020006 TRACKS 00000003

The patched bench reads STATUS bit 2 at every STATUS read of every run and judges it from both sides, against
the model's clipped beats and the bound L of 9 ``clk_core`` plus 13 ``pclk`` periods (324.3 ns at the bench's
clocks):

* A 1 needs a clipped beat loaded since the last clear took effect, or less than L before it, since a mark in
  flight may set the bit again after a clear.
* A 0 fails when a clipped beat loaded after the last clear is L or more before the read. A core reset or a
  memory test start excuses beats within L before it, since the specification lets those requests be lost, and
  ``presetn`` widens both windows.
* Software's clear is played: the bench writes 1 to bit 2 once it reads 1.
* In the ``saturation`` run the bench stops clearing 16 cycles before the last clipped beat of chirp 3, the
  burst's tail, waits L after the stream stops and requires a 1.
* Bits 15:3 of STATUS must read 0 at every read.

Only ``saturation`` clips beats. In the other runs that poll STATUS the bit must read 0 throughout, as it does
at every read (381 reads in ``workload``, 851 in ``tracking``). In ``saturation`` the bench checked 576 reads of 0
and 91 of 1 against 94 clipped beats, 30 of them in the tail (run eco-func-01). The
longest time seen from a clipped beat to the first read of 1 was 225.2 ns, for the beat behind chirp 3's
configuration handshake (an upper estimate: the read before it gave 0 at 185.2 ns), within L.

The ``apb`` run's restart after ``presetn`` stops a memory test is now held from both sides. The request falls
with ``presetn`` and passes its two-flop synchronizer at edge 2. The controller's hold falls at edge 3 at the
earliest and by edge 6 at the latest (four cycles), and the pipeline's reset synchronizer begins cycle 0 two edges
later, so at edge 5 to 8. A probe beat in the cycle that begins at edge 4 must not come out, and the eight beats
of the epoch from edge 8 now carry small distinct values, so a restart at edge 5, 6 or 7 would show as a beat of
the probe's or a missing one. All twelve runs pass, bit-exact with the model, in Verilator (3.8 s) and in the
four-state simulator (28.0 s).

Each new check was seen to fail once on a bad input, with the breakage kept out of the project:

.. list-table::
   :header-rows: 1

   * - bad input
     - first error
   * - the saturation request made to wait for other handshakes
     - ``reads 0 at 45913.300 ns, 350.9 ns after the clipped beat loaded at 45562.389 ns (bound 324.3 ns)``, and at
       the end of the run ``STATUS.out_saturated reads 0 487.4 ns after the last clipped beat of the tail``
   * - a write of 1 that does not clear the bit
     - ``reads 1 at 46473.300 ns with no clipped beat since 46109.015 ns``
   * - the saturation mark held at 1 (``workload``)
     - ``reads 1 at 573.300 ns with no clipped beat since -647.570 ns``
   * - bit 3 a copy of bit 2
     - ``STATUS reads 0001000c at 45673.300 ns, with bits 15:3 not 0``
   * - the tail's beats left out of the expectation
     - ``reads 1 at 84253.300 ns with no clipped beat since 83549.015 ns``
   * - a bound of 9 ``clk_core`` plus 2 ``pclk`` periods
     - ``reads 0 at 69893.300 ns, 105.2 ns after the clipped beat ... (bound 104.3 ns)``
   * - clearing kept on through the tail
     - ``end of run: no clipped beat of the tail came after the last clear of STATUS.out_saturated``
   * - earliest restart after ``presetn`` set to edge 6
     - ``cycle 1021: expected no beat, got tdata 00000400``
   * - a corrupted word of ``saturated.hex``
     - ``clipped beat 3 is unreadable, out of order or not an expected beat``

The patched RTL's assertions ``control_closed_holds`` (with the saturation request) and ``flags_closed_holds``
hold in every run, so no new flop needs an edge at which its clock gate is closed. The patched layout's netlist
is proved equal to the patched RTL by the project's equivalence run in 25 s (scan_en held at 0).

Not covered by the patched bench:

* The observed latency stays well under L: a wrong bound of 9 ``clk_core`` plus 11 ``pclk`` periods (284 ns) still
  passes, so the bench shows only that no latency over 185 ns occurs in its cases.
* The idle bound of 2 ``clk_core`` plus 4 ``pclk`` periods is not checked, since the bench cannot see whether a
  handshake runs. Release 1.4 checks it for clipped beats that no request can have a handshake running at.
* No case puts a clipped beat near a core reset, ``presetn`` or a memory test, so the reset windows of the rule
  are not exercised.
* The restart's lower edge rests on the simulator's zero-delay first synchronizer stage, and the late side was
  not shown to fail again, which needs a change of the RTL.
* Chirp 3's gap was set against this RTL's request timing to give one beat behind a running handshake; another
  RTL may not meet that case.
* At release 1.3 the control unit bench (``make -C tests/unit/control``) was release 1.2's and had no saturation
  request, so the flag's handshake, its resets and the races of a clear with a set were checked by the top bench
  alone, and only in the cases above. Release 1.4 adds them to that bench (its run ``saturation``) and tests the
  flag's bounds from both sides at both grades (run ``bounds``).

Coverage and mutants of release 1.3. The ECO configuration's whole run (eco-record-01, tree 0d28aae) reached
99.76% of the patched RTL's lines and 99.23% of its branches. Its mutant draw equals release 1.2's mutant for
mutant: the same 30 over all modules and 20 in control logic, with the same verdicts, and none falls in the
patched lines. So the bar over all modules stays at 25 of 30 on the five survivors argued above, and 15 of 20 in
control logic pass. The pending row covers both configurations.

Scan loss. The three flops that the ECO makes from spares are plain sg13g2_dfrbp_1 cells on no chain, so the
chains hold 6,443 of the 6,446 registers (``make eco-checks``, where the scan check and the floorplan check take
the patch table and fail without it). Scan can neither load nor read these flops. The faults that only they
observe or control are untested by scan: stuck-at faults on the pins of the three flops, on the clipped-beat
detector of cluster 13 and its three repeaters, on the request flop's next-state gates and the repeaters of
the mark, and on the flag's set and clear multiplexers. Faults on the read path of bit 2 and on the control gate's
enable stay observable through the scan flops of ``apb_prdata`` and the control registers, but with the flag and
the request uncontrollable some of them are not testable either. No pattern generation was run to count them.

Release 1.4: both clock ratios
------------------------------

Release 1.4 runs the same twelve runs at the core period of each grade, 7.1428 ns (140 MHz) and 6.25 ns
(160 MHz), with ``pclk`` at 20 ns for both. The run takes its period from ``+period_ns``, and every bound that
adds ``clk_core`` and ``pclk`` periods is computed from both periods at its start. No check was dropped or
loosened, and neither the model nor the cases changed.

Write phase of the mid-stream test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 6.25 ns the release 1.3 bench failed ``stream`` (``make bench_sim BENCH_PERIOD_NS=6.25`` on commit d66ef08)::

   ERROR no start found with output beats at edges 3 and 4 by cycle 3663
   ERROR memory test in mid-stream: no output beats due in cycles 3673 and 3674, at edges 3 and 4

The test needs edge 1 to begin a cycle of phase 2, so that edges 3 and 4 end the phase 3 and phase 0 cycles of
an adjacent pair of output beats. The fourth chirp had its pairs every eight cycles. At 6.25 ns five ``pclk``
periods are sixteen core cycles, so the starting write can end at only five places modulo eight cycles, and
the place of the pairs was not among them. At 7.5 ns three ``pclk`` periods are eight core cycles and only
three of the four phases can be reached, and the same run failed with the same two errors. At 7.1428 ns and
6.6 ns the places drift from one ``pclk`` cycle to the next and every phase is reached, and the run passed.

We moved the search ahead of the case:

* Before the fourth chirp is laid out, the bench makes the same search on the clock arithmetic. From the
  times of the last two ``clk_core`` edges and of a ``pclk`` falling edge, in whole picoseconds, it finds the
  first ``pclk`` cycle from slot 280 of the chirp on whose write gives edge 1 in phase 2.
* The pairs of the chirp are laid out so that one pair lies exactly 1024 cycles before edges 3 and 4 of that
  write, with the phase 3 beat on the even or the odd slots of the chirp.
* Where no ``pclk`` cycle in the 400 cycles of the search gives phase 2, the run first resets the core for 8
  to 11 cycles, before its first beat. This moves the slot grid by the cycles that the plan asks for, and
  the plan is made again.
* The search at run time is unchanged and still requires both beats. It must now also stop at the planned
  ``pclk`` cycle.

Every memory test start now waits for a ``pclk`` falling edge and begins its write at the next one, so that the
write's edge is known beforehand and checked afterwards. A ``pclk`` cycle whose write would end on a
``clk_core`` edge leaves edge 1 undefined, and it is passed over. At 6.6 ns the clocks meet every 50 core cycles
(330 ns), but no test start of the twelve runs fell on such an edge.

The plan put edge 1 at the start of cycle 3274 at 7.1428 ns and of cycle 3282 at 6.25 ns, with no move of the
grid. The move was seen only with the bench's core reset released one edge later than usual, at 5 ns and 10 ns,
where the plan asked for 3 cycles, got them with resets of 9 and 11 edges, and the run passed.

Clock figures
~~~~~~~~~~~~~

Each run prints these figures as an INFO line. A figure of the form "a core and b ``pclk``" is a core
cycles plus b times 20 ns over the core period, rounded up.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 7.1428 ns
     - 6.25 ns
   * - handshake
     - 9 core and 13 ``pclk``, the saturation bound behind a running handshake, also taken as the longest
       handshake
     - 46
     - 51
   * - APB transfer
     - 1 core and 3 ``pclk``
     - 10
     - 11
   * - poll guard
     - 2 core and 18 ``pclk``, the longest chain of one status poll (six transfers)
     - 53
     - 60
   * - poll period
     - 1 core and 26 ``pclk``, a poll chain and the gap after it
     - 74
     - 85
   * - write lateness
     - 1 core and 1 ``pclk``, the latest start of a case write after its cycle
     - 4
     - 5
   * - done handshake
     - 500 ns, rounded down
     - 70
     - 80
   * - slow memory test poll
     - 1 core and 56 ``pclk``, one poll of ``MTEST_STATUS`` and ``MTEST_RESULT`` and the wait after it
     - 158
     - 181
   * - register run stream
     - first slot after 1,400 ``pclk``
     - 3924
     - 4480
   * - saturation bound, ns
     - 9 core and 13 ``pclk`` periods
     - 324.3
     - 316.2
   * - saturation bound with no handshake running, ns
     - 2 core and 4 ``pclk`` periods
     - 94.3
     - 92.5

Ratio dependences
~~~~~~~~~~~~~~~~~

Each dependence on the ratio of the clocks that we found in the bench and the cases is listed below with what
was done. The margins that stay in core cycles are checked at the start of every run against what they must
cover at its clocks, and a margin that falls short fails the run with its figures.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - dependence
     - before
     - now
   * - write phase of the ``stream`` test
     - search over ``pclk`` cycles only, failed at 6.25 ns and 7.5 ns
     - planned ahead, the pairs laid out from the plan, the grid moved when no phase fits (above)
   * - end of the starting write in that search
     - 50 ns after the falling edge
     - 2.5 ``pclk`` periods, from the one prediction used by plan and search
   * - ``clk_core`` edges on ``pclk`` edges
     - edge 1 assumed never ambiguous
     - such ``pclk`` cycles passed over, and the write held to its planned edge
   * - status poll guard before a write, a reset or the idle window
     - 48 cycles, against a poll chain of 360 ns (50.4 cycles at 140 MHz, 57.6 at 160 MHz), with the gap after a
       poll not watched
     - the poll guard figure, and the gap ends at the guard. New checks: a case write may start no more than the
       write lateness after its cycle, and a planned reset must fall in its cycle
   * - fast status reads after a request
     - until 256 cycles after it
     - until two hops and the handshake figure after it
   * - saturation latency bound
     - computed from both periods already
     - unchanged
   * - saturation bound with no handshake running
     - not checked
     - checked for every clipped beat that no request of any kind comes within two handshakes before (below)
   * - ``pclk`` period and offset, reset offsets after a request
     - literals of 20 ns and 3.3 ns beside the package's period
     - one package constant each. The reset offsets were already converted with the run's period
   * - done handshake of the memory test
     - 70 edges, 500 ns at 140 MHz only, and twice that after a core reset
     - 500 ns and 1,000 ns at the run's period
   * - back-to-back reads before the end of a test
     - from 140 edges before edge 3592, less than one slow poll (56 ``pclk``), so the first read after the
       slow polls could fall after edge 3592
     - slow polls stop one slow poll before the last 1,000 ns
   * - stream of the ``apb`` run
     - at cycle 4000, after register checks of about 1,100 ``pclk`` periods (3,090 cycles at 140 MHz, 3,520 at
       160 MHz)
     - at the register run stream figure. The check that the register checks end before it stays
   * - statuses read before a planned reset
     - two hops
     - kept, covers handshake, poll period and guard (173 and 196 cycles)
   * - quiet ``presetn`` window
     - 256 cycles either side, 512 after a status request
     - kept, covers two handshakes before (92 and 102) and the reads after the pulse, 41 ``pclk`` (115 and 132)
   * - status wait after the stream
     - 2000 cycles
     - kept, covers a handshake and two poll periods (194 and 221)
   * - overflow status read of the ``apb`` run
     - 196 cycles after the chirp start
     - kept, covers a handshake and a slot (50 and 55)
   * - clears stopped before the saturation tail
     - 16 cycles
     - kept, covers one transfer (10 and 11)
   * - case writes around a configuration request (model)
     - 64 cycles before, 192 after
     - kept, covers write lateness and a transfer before (14 and 16), two handshakes and the lateness after (96
       and 107)
   * - model's handshake deadline, request to pending load
     - 79 cycles
     - kept, covers 12 core and 14 ``pclk`` periods (52 and 57)
   * - idle power window
     - 66,200 to 71,400 ns, inside chirp 3 at 6.25 ns
     - taken from the case in cycles and printed as figures (below)
   * - release of ``presetn`` before cycle 0
     - the register file leaves reset at 93.3 ns, before cycle 0 at 96.4 ns at 140 MHz, after it at 84.4 ns at
       160 MHz
     - no change. The first use is the reset-exit capture after cycle 33
   * - edge history of the stream agent
     - 16 edges
     - no change, 100 ns at 6.25 ns against lookups of at most 40 ns back, and a lookup past it fails
   * - memory test edges, latency, slots, hops, request cycles, reset lengths
     - core cycles
     - no change, they are in the core domain

Idle window
~~~~~~~~~~~

The ``idle_gap`` run takes the idle power window from its case. It is the longest stretch with neither an input
nor an output beat, less 64 cycles at each end, and it starts no earlier than 2,800 cycles (700 slots) after
the last input beat before it, by which every unit has flushed and closed its clock gates (run power-idle-02).
It must be at least 728 cycles long, the length of the former window at 7.1428 ns. The bench sees only the
ports, so it can't check that the units have flushed by the window's start; the 700 slots rest on run
power-idle-02, and the idle power of each layout is the only check of it. The run checks before it starts that no case write, configuration handshake or
status handshake falls in it. The bench makes no APB transfer in the window. In every cycle of it
``s_axis_tvalid``, ``m_axis_tvalid`` and ``apb_psel`` must be 0, ``apb_psel`` also at every ``pclk`` edge, and
``apb_psel`` and ``apb_penable`` must not change. No input beat may be accepted and no output beat counted
between its ends. The run then prints both ends, as the times of the ``clk_core`` edges that begin the first
cycle and end the last, in ns from the start of the simulation::

   FIGURE idle_start_ns 66081.355
   FIGURE idle_end_ns 71359.293

The window lies between the flush of chirp 2 and the first input beat of chirp 3 (``make bench_sim
BENCH_RUNS=test=idle_gap`` at each period):

.. list-table::
   :header-rows: 1

   * - period
     - cycles
     - ``idle_start_ns``
     - ``idle_end_ns``
     - length
   * - 7.1428 ns
     - 9239 to 9977
     - 66,081.355
     - 71,359.293
     - 5,277.9 ns
   * - 6.25 ns
     - 9239 to 9977
     - 57,828.125
     - 62,446.875
     - 4,618.8 ns

The idle power run names these figures as its ``from_ns`` and ``to_ns`` (signoff/sunbird_ric_extra.toml), so
its window follows the clock. At 7.1428 ns it is within 120 ns of the fixed window of release 1.3 (66,200 to
71,400 ns), and at 6.25 ns the fixed window would have fallen inside chirp 3.

Saturation flag with no handshake running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clipped beat finds no handshake running when no request came within two handshake figures before it: no
chirp start that requests a handshake, no other clipped beat, no reset exit, and no chirp close, whose request
cycle is an estimate and is widened by 32 cycles either side. One handshake ahead ends within one figure, and
one that a request during it waits for ends within the next. Such a beat is held to the bound of 2 ``clk_core``
plus 4 ``pclk`` periods: a read of 0 at that time or later after it fails. In ``saturation`` two clipped beats
qualify at 7.1428 ns and one at 6.25 ns. The longest time to the first read of 1 after a read of 0 was 110.9 ns
and 101.4 ns, and the read of 0 before it came within the bound.

Results
~~~~~~~

All twelve runs pass, bit-exact with the model, at both periods in Verilator (``make bench_periods``) and in the
four-state simulator (``make bench_sim_periods``). Seconds are wall-clock for one run, start-up included, and
for the simulator compilation included.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator, 7.1428 ns
     - Verilator, 6.25 ns
     - simulator, 7.1428 ns
     - simulator, 6.25 ns
   * - ``workload``
     - 0.33
     - 0.30
     - 3.42
     - 2.59
   * - ``chirps``
     - 0.33
     - 0.35
     - 3.22
     - 2.68
   * - ``saturation``
     - 0.33
     - 0.29
     - 3.25
     - 2.68
   * - ``bypass``
     - 0.30
     - 0.20
     - 2.53
     - 1.85
   * - ``stream``
     - 0.31
     - 0.19
     - 2.21
     - 2.36
   * - ``reset_core``
     - 0.63
     - 0.47
     - 4.63
     - 3.67
   * - ``reset_apb``
     - 0.47
     - 0.34
     - 4.24
     - 5.02
   * - ``apb``
     - 0.50
     - 0.30
     - 2.48
     - 3.60
   * - ``first_slot``
     - 0.35
     - 0.31
     - 3.13
     - 3.19
   * - ``config_change``
     - 0.16
     - 0.15
     - 2.20
     - 2.52
   * - ``idle_gap``
     - 0.24
     - 0.23
     - 3.61
     - 3.65
   * - ``tracking``
     - 0.64
     - 0.48
     - 5.09
     - 4.91
   * - all twelve
     - 4.59
     - 3.61
     - 40.01
     - 38.72

The release 1.3 bench and RTL took 4.26 s together in Verilator at 7.1428 ns, so the release 1.4 bench adds
little. Runs at two more periods were made to see that the plan is not tuned to the two grades. At 6.6 ns and at
7.5 ns all twelve runs pass in Verilator (5.31 s and 5.00 s) and in the simulator. In the simulator the
release 1.3 bench passed at 6.6 ns and failed ``stream`` at 7.5 ns as at 6.25 ns. The ``stream`` run alone also
passes at 5 ns, 6 ns, 8 ns and 10 ns.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new or changed check was seen to fail in the simulator on a copy of the bench with one line changed, at
6.25 ns unless given. The bench in the project passes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - first error
   * - pairs of the fourth chirp on the other slots (``stream``)
     - ``no start found with output beats at edges 3 and 4 by cycle 3663``, and the two checks after it
   * - plan started 40 cycles late (``stream``)
     - ``the search stops with edge 1 in cycle 3282, planned in cycle 3314``
   * - one more ``pclk`` cycle before the starting write (``apb``)
     - ``the starting write began at 46243.300 ns, not at its planned pclk edge 46223.300 ns``
   * - poll guard of 2 cycles (``chirps``)
     - ``APB write 2 of the case, due in cycle 288, starts in cycle 294, more than 5 cycles late``
   * - poll guard of 2 cycles (``reset_core``)
     - ``rst_core_n planned in cycle 1028 is asserted in cycle 1029``
   * - idle window margin of -700 cycles (``idle_gap``)
     - ``the handshake requested in cycle 10044 meets the idle window``, ``the status requested about cycle
       6688 meets the idle window``, ``m_axis_tvalid is 1 in cycle 6767``
   * - idle window 100 cycles into chirp 3 (``idle_gap``)
     - ``s_axis_tvalid is 1 in cycle 10042``
   * - the same and 100 cycles into chirp 2's output, with the per-cycle checks taken out (``idle_gap``)
     - ``25 input beats accepted in it``, ``25 output beats in it``
   * - status polls kept on in the window (``idle_gap``)
     - ``idle window: apb_psel is 1 at 47137.500 ns``
   * - window in the stretch before cycle 6000 (``idle_gap``)
     - ``APB write 5 in cycle 4000 meets the idle window``, then ``apb_psel is 1 at 25103.300 ns``
   * - shortest window of 3000 cycles, in the first stretch (``idle_gap``)
     - ``the idle window has -125 cycles, fewer than 3000``
   * - idle saturation bound of 2 ``clk_core`` plus 2 ``pclk`` periods (``saturation``)
     - ``reads 0 at 39933.300 ns, 61.4 ns after the clipped beat loaded at 39871.875 ns with no handshake running
       (bound 52.5 ns)``, and at 7.1428 ns after 70.9 ns against 54.3 ns
   * - core period of 2.5 ns (``workload``)
     - ``a status read before a planned reset keeps 256 core cycles and needs 468``, and four more margins
   * - done handshake of 20 ns (``apb``)
     - ``MTEST_STATUS 00000001 at edge 3600 of the test: still busy after edge 3595``
   * - end of the test expected at edge 3610 (``apb``)
     - ``MTEST_STATUS 00001f03 at edge 3606 of the test, expected 00000001 up to edge 3610``
   * - register run stream after 900 ``pclk`` periods (``apb``)
     - ``register checks ran until cycle 3494, past the start of the stream``

Not covered
~~~~~~~~~~~

* The grid move of ``stream`` runs at neither grade. It was seen to work only with the core reset's release
  changed.
* With the poll guard of release 1.3 (48 cycles) six runs still passed at 6.25 ns. The new lateness checks show
  that writes keep their timing, but no case was found that the old guard broke.
* Only two clipped beats at 7.1428 ns and one at 6.25 ns meet the idle bound, and the reads of ``STATUS`` are
  40 ns apart, so the bench shows that this latency stays under about 94 ns plus one read.
* The top bench's handshake figure of 9 core and 13 ``pclk`` periods is release 1.3's saturation bound, used
  as the longest handshake. It is a true but loose bound: the register note now gives the exact figures for
  both grades (245 ns for the flag in silicon), and the control unit bench tests those from both sides.
* The control unit bench's silicon figures are derived by its script, from the 5 ns crossing bound, and not
  simulated; the bench reaches the simulation figures. At 160/50 MHz its fixed-phase runs see about five phase
  families, and only its ``bounds`` and ``memtest`` runs sweep the phase. Before a phase-targeted reset it moves
  ``pclk`` when an edge would fall within 0.3 ns of a core edge, so those near-coincident phases are left out of
  the reset cases. The flag's bound with no handshake running is reached within 2.5 ns at 160 MHz, the others
  within 0.5 ns. Its memory test run uses the sequencer and one test slice on a stand-in memory for all five
  slots.
* The margins kept in core cycles are checked against sums of the register note's steps, not against the
  design's handshake as it runs.
* At periods where the clocks meet, a read whose setup phase ends on the edge that loads a status or the
  flag returns the old value, and the bench's bounds count such a read as the bound itself.

Release 2.0: two grades on one layout
-------------------------------------

Release 2.0 changes no RTL, bench or case: tb/ and tests/cases/ are release 1.4's, held by sign-off's lock. What
changes is where the checks run, because each grade has its own sign-off configuration:

- Sign-off's bench runs the twelve runs in Verilator at each grade's period, under its configuration: 7.1428 ns
  in signoff/sunbird_ric.toml and 6.25 ns in signoff/sunbird_ric_160.toml. Both run in CI (``make
  function-signoff``). The project's own Verilator build of the same bench at both periods (``make
  bench_periods``) would run the same check on the same input again, so it runs in ``make signoff`` only; the
  four-state simulator's runs at both periods (``make bench_sim_periods``) stay in CI.
- Mutants and coverage run once in CI, under the 140 MHz configuration, since the RTL is one. Each grade's whole
  sign-off run draws them again at its own period.
- Gate-level simulation of the synthesized and the routed netlist runs in each grade's whole sign-off run, at its
  period.

Mutants at 6.25 ns
~~~~~~~~~~~~~~~~~~

The draw is the same at both grades. Over all modules the same five mutants survive at both (25 of 30). Of the
control draw, the 160 MHz run catches 14 of 20 and the 140 MHz run 15 of 20: mutant 105
(``rtl/ric_config_sync.sv``, ``acknowledge`` taken as 0 in the capture term ``!acknowledge``) is caught at
7.1428 ns by ``+test=chirps`` and survives the top bench at 6.25 ns. With that change planted in a copy of the RTL, the control
unit bench fails at both periods, in every one of its eleven runs at 6.25 ns (run mut-105). The top bench is
locked in this release, so the miss at 6.25 ns is listed here and not mended there.

Release 2.1: area recovery
--------------------------

Release 2.1 changes four parts of the RTL to recover area (*Area recovery*), and the locked bench and its cases
are unchanged. Every port keeps its cycle behaviour, so the twelve runs of the locked bench pass at both periods
in Verilator (``make bench_periods``) and in the four-state simulator (``make bench_sim_periods``) on the joint
RTL. The unit benches of the changed units were extended with each change, and every new assertion or check was
seen to fail once on a changed copy of the RTL or a bad input:

=====================================  ==========================================  ==================================
change                                 unit bench and proof                        seen to fail on
=====================================  ==========================================  ==================================
tracker histories in the frame         ``make -C tests/unit/tracker``: the         the fit started at hop cycle 57,
buffer's macro                         tracker and detector with the frame         reads two cycles early, the pointer
                                       buffer and the kit's macro model, 428       advancing by 2, a read address off
                                       frames in three parts split by core         by one, writes in the gate step,
                                       resets at hop cycles 70 and 95 (during      reads at steps 16 to 31, a tracker
                                       the history reads), bit-exact with the      built for another latency, a write
                                       model at engine latencies 75, 76, 77, 57    forced into slot phase 1, latencies
                                       and 106; a copy of the former shift         56 and 107, history words at base
                                       registers is compared with every history    0, an extra read in the write cycle
                                       word read
synthesis window at the overlap        ``make -C tests/unit/stream overlap``:      the ROM's tail bit inverted (5,148
buffer's read side                     the overlap-add and subtractor against      errors); each new assertion on a
                                       the model, every cycle of the difference    changed copy
                                       register and 1,144 output beats, with
                                       full-scale inputs at every index, dead
                                       frames, a chirp starting mid-frame,
                                       bypass and a core reset mid-run
one memory test sequence               ``make -C tests/unit/memtest both``: the    each new assertion on a mutated
                                       19 cases at both periods, in leave-out      slice or sequencer; ``inject_now``
                                       mode and in the four-state simulator        registered one edge late
registers without information of       the ROM multiplier bench over every         the low carry forced to zero, a
their own                              window value with every data word; the      wrong 3X, a one-cycle mutant; an
                                       track multiplier bench with the tracker's   addend outside the mask
                                       mask; equivalence of each changed unit
                                       with its other registers against release
                                       2.0's unit
=====================================  ==========================================  ==================================

The synthesized netlist of the joint RTL is proved equal to the RTL (``make equivalence``), and the placed
netlist in CI.

Weaknesses of this release's checks:

- The unit bench changes were written with the RTL they test, by the same hands. The locked top bench is the
  independent check.
- The ROM multiplier's split registers have no counterpart in release 2.0's, so the equivalence proof finds no
  relation for them. Its proof is the exhaustive bench over every operand pair that the design presents, and
  random pairs beyond them.
- A proof of the whole joint design against release 2.0 ended undecided (exit 2, once after its 8-minute
  budget). The per-unit proofs and the benches stand in for it.
- The tracker bench builds the detector at width 16, because its spectra use all 16 bits, so the width-14
  detector's dropped low bits are covered by the locked bench and the detector's equivalence proof only.
- The locked Verilator bench is built without assertions, so the new assertions at the top level run in the
  four-state simulator only.
- The overlap-add's ``estimate_final_at_difference`` assertion is skipped in slot 0 of hop 0 after a reset, and
  its gate's flush of 9 cycles rests on the argument that a head read is always followed by a read of the same
  frame in the next slot, which ``closed_holds_zero`` guards.

Mutants of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The RTL changed, so the draw moved. The whole runs of both configurations on the joint layout caught 25 of 30
over all modules, and 16 of 20 in control logic at 160 MHz and 17 of 20 at 140 MHz (run record-03). The five survivors over all modules are the same five mutations
as before, numbered anew because their lines moved: 3 (the tracker's fit request never cleared), 4 (the
spectrogram's frame history without its reset), 5 (the overlap-add's flush count stuck, now in the read side's
gate, so the gate only stays open and its registers load what a free clock would), 9 (the detector's point
valid held high under its stage enable, so it loads zero-valid points) and 15 (an engine segment gate's reset
term). The arguments of the release 1.1 table above hold for each.

The control survivors (108 at 160 MHz only):

- 102, the raw delay's pass flag without its reset, is argued in the release 1.2 table above.
- 103, the detector loading ``threshold`` from the pending set at ``!forward_start & new_chirp``. The tracker unit
  bench held the pending set still between forward starts, so the mutant was never seen. The bench now drives a
  random pending set in every cycle but a forward start, which the specification allows, and the mutant
  planted in a copy of the RTL fails it (``search`` and ``gates`` mismatches from frame 3 on), while the design
  passes.
- 105, the detector taking its frame flags in every cycle, fails the tracker unit bench, which drives random
  ``new_chirp`` and ``inside_end`` outside ``out_start`` (``search`` and ``gates`` mismatches from frame 1 on).
- 108, ``acknowledge`` taken as 0 in the configuration handshake's capture term, is release 2.0's mutant 105,
  which the control unit bench catches at both periods (run mut-105).

The top bench is locked, so these misses stand as listed and the bar stays open in signoff/pending.

Release 2.2: the register clock tree
------------------------------------

Release 2.2 changes no RTL, bench or case: tb/ and tests/cases/ are release 2.1's, held by sign-off's lock, and
the mutant draw is release 2.1's. Only the layout changes, so the checks that see it are those on the netlist and
the layout: gate-level simulation of the routed netlist and the equivalence of the routed netlist with the
synthesized one and with the RTL in each grade's whole sign-off run, the scan shift simulation through every chain
and the four-state reset check on the routed netlist (``make signoff``), and the clock check with its new rules
(``make check-clock``). The clock check's own rules were seen to fail on doctored inputs (``make
check-clock-fails``, *Floorplan*, Checks on the routed layout).


Scan shift
----------

The layout flow replaces every flip-flop by a scan flop and stitches them into eight chains, seven on
``clk_core`` and one on ``pclk``, and lists each chain's clock, length and end flops in
``reports/scan_chains.txt`` beside its netlists. Sign-off does not trace the chains, so we shift them in the
simulator in four states, on the layout netlist with the kit's cell models and the SRAM models.
``tests/scan/scan_shift_tb.sv`` drives the netlist at its ports only, and ``tests/scan/run_scan.py`` gives it
the chains of the report and judges the run.

The bench holds shift mode from time 0:

* ``scan_en`` and ``test_mode`` are 1, and ``rst_core_n`` and ``presetn`` are held released at their ports,
  so both resets come straight from the ports and no flop is cleared. The functional inputs are 0.
* Both clocks run at 25 MHz, ``pclk`` a quarter period behind ``clk_core``.
* Every chain gets a pseudo-random stream of its own (xorshift, one seed a chain). ``scan_in`` changes and
  ``scan_out`` is sampled at the falling edge of the chain's clock.
* The run lasts three times the longest chain plus 64 cycles. Every chain is filled, and its whole content is
  then replaced at least twice while its output is compared.
* Once every chain is full, ``clk_core`` stops for six periods while ``pclk`` runs, and 200 periods later
  ``pclk`` stops for five. A chain that shifts on another clock than the report says then loses or repeats
  bits.

The bit sent at falling edge n must be on ``scan_out`` at falling edge n + length, in every cycle to the end
of the run, and an unknown bit is a mismatch. Every flop starts unknown, and a whole chain shows X for exactly
its length (the bench prints the count). A chain that delivers its own stream after exactly its length has
shifted every one of its flops. Because the streams differ, a link that leads into another chain is a
mismatch too. For a failing chain the bench reports which ``scan_in`` stream reaches its output, and after
how many cycles.

Before the simulation the script checks the report and the netlist. Each line of the report must parse, chains 0 to
7 must each appear once on ``clk_core`` or ``pclk``, the lengths must add up to the scan flops of the netlist, no
other flip-flop or latch may be left (clock gate cells aside), and the end flops of each chain must be scan flops
of the netlist. The spare flops of the placement step (``spare_*``) are the one exception: each must have its clock
and data held low and its reset held high by tie cells, and its outputs open, and the script prints their count. A
netlist with the clock of a spare flop moved to a tie-high net fails, and so does one with a spare flop renamed out
of the spare names (a flip-flop outside scan). A missing netlist or report, an unparsed line, a crash, a time-out
or a run without a verdict fails the check. The script ends with a line ``scan-check PASS`` or ``scan-check FAIL``
and exits with 1 on a failure.

Four-state reset check on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xcheck-netlist`` runs ``xcheck_tb`` unchanged on the layout netlist, in place of the RTL. The netlist has
the ports of the RTL, and the bench already holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so no
wrapper is needed.

Running
~~~~~~~

Both targets come from ``tests/scan/scan.mk``. ``SCAN_CHECK_NETLIST`` names the netlist
(``build/flow/final.v`` by default) and ``SCAN_CHECK_REPORT`` the chain report (by default
``reports/scan_chains.txt`` in the netlist's folder). Logs go to ``build/scan/``.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make scan-check``
     - checks the report against the netlist and shifts every chain
   * - ``make scan-check SCAN_CHECK_NETLIST=build/flow/4_place.v``
     - the same on the placed netlist, which has the same chains
   * - ``make xcheck-netlist``
     - runs ``xcheck_tb`` on the netlist in four states

The cell models have zero delays, and their specify blocks are left out. Both checks therefore show how the
netlist is connected, not whether it meets timing: hold on the chain links and skew between gated and free
clock branches belong to the shift-mode timing of sign-off.

Results
~~~~~~~

Seconds are wall-clock for the whole target, compile included, on the chains of the report of that time (816
or 817 flops on each ``clk_core`` chain, 222 on the ``pclk`` chain, 5,939 in all, run routed-01). In run
routed-02 the same check passed on 823 or 824 flops a ``clk_core`` chain and 5,985 in all.

.. list-table::
   :header-rows: 1

   * - netlist
     - check
     - result
     - seconds
   * - ``final.v`` (routed)
     - ``scan-check``
     - pass, every chain after exactly its length
     - 2.1
   * - ``4_place.v`` (placed)
     - ``scan-check``
     - pass, every chain after exactly its length
     - 1.5
   * - ``final.v`` (routed)
     - ``xcheck-netlist``
     - pass, 200 output beats, no unknown control output
     - 1.7
   * - ``4_place.v`` (placed)
     - ``xcheck-netlist``
     - pass, 200 output beats, no unknown control output
     - 1.2

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each bad input below is a copy of the routed netlist or of the report, made in ``build/scan/``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - chain 2 at flop 400 and chain 5 at flop 300 take each other's scan input
     - ``scan-check`` fails: chain 2 delivers the stream of ``scan_in[5]`` after 717 cycles, chain 5 that
       of ``scan_in[2]`` after 917
   * - flop 500 of chain 6 takes the scan input of flop 499, which drops out of the chain
     - ``scan-check`` fails: chain 6 delivers its stream after 816 cycles, not 817
   * - the scan input of flop 100 of chain 1 tied to 0
     - ``scan-check`` fails: chain 1 delivers no stream at any delay
   * - report with chain 3 at 815 and chain 4 at 818, the total unchanged
     - ``scan-check`` fails on both chains in simulation, each found one cycle away
   * - report with chain 7 at 223
     - ``scan-check`` fails before simulation: 5,939 scan flops against 5,940 in the chains
   * - report with chain 7 on ``clk_core``, or chain 0 on ``pclk``
     - ``scan-check`` fails on that chain from the first clock pause
   * - netlist missing, or cut short
     - both checks fail
   * - reset pin of the ``m_axis_tlast`` flop (``u_subtract``) tied high
     - ``xcheck-netlist`` fails: ``m_axis_tlast`` unknown from the first checked edge

A probe showed a limit of ``xcheck-netlist``. With the reset pin of the ``m_axis_tvalid`` flop tied high, it
still passes, because that flop is clocked during the reset and loads a 0 from reset flops at the first edge,
before checking starts. This check does not look for missing resets.

Not covered
~~~~~~~~~~~

* The order of the flops inside a chain and the end flops named by the report are not seen at the ports. Two
  flops swapped within one chain keep its length and pass.
* Capture (``test_mode`` = 1 with ``scan_en`` = 0) and test patterns are not simulated.
* A lockup latch added to a chain later would fail the census of the script, which must then allow it.
