faults-01: four functional faults of the RTL, their tests and repairs
=====================================================================

Four rules of the documents failed on the RTL of releases 2.1 and 2.2 (commit 8b5e838). None lost stream data,
but each gave software or an SoC simulation a wrong answer. For each we first wrote a test in the project's own
benches against the documents, ran it on 8b5e838's RTL, where it failed, and then repaired the RTL (commit
73c2f0c), where every test passes at 7.1428 ns and 6.25 ns in Verilator and in the four-state simulator.

First failing macro
-------------------

Two tests with INJECT at address 47, bit 16, from a core reset with no reset between them: select 0x0A, then
0x0D. The second gave MTEST_RESULT 0x80102F03 (macro 3) against 0x80102F00. The controller latched the first
failure from ``failed & select_q`` in the start cycle, when the slices' records still held the first test's
failures, since the start clears them only at the edge that ends that cycle. The latch now waits for the next
cycle. A stale latch could also have named a macro that passed, with its cleared record's address and bit.

::

  reset_core, 7.1428 ns:  ERROR APB read 0x038: expected 80102f00 got 80102f03 (mask ffffffff)
  memtest inject_repeat:  ERROR MTEST_RESULT 80102f03, expected 80102f00

Memory test result under a core reset
-------------------------------------

A core reset a few cycles after edge 3592, at which the controller raises done, cleared done and every result
register at once. A done that had already entered the APB side's synchronizer then loaded the cleared result
with DONE = 1 and lowered the request, so the core never gave the aborted answer: MTEST_STATUS read 0x00000002.
The clear is asynchronous to ``pclk``, so a bit could also be caught changing. The result registers now have no
reset, and a request held across the reset is answered as aborted only after a guard of 31 cycles, as the
configuration handshake's first start is, so the result does not change while the APB side may load it.

In the top bench the issue's phase, 0.9 cycles after edge 3592, passed on the old RTL at both periods: the
failing window was 1.0 to 7.0 cycles at 7.1428 ns and 2.5 to 9.0 cycles at 6.25 ns, so the reset_core run also
resets at 3.4 and 5.9 cycles. The control bench's memtest_reset run steps the reset over 12 cycles around done
in eighths of a period with widths of 2 ns, 8 and 16 cycles:

=================================  ===========  ===========
memtest_reset                      7.1428 ns    6.25 ns
=================================  ===========  ===========
misses on 8b5e838                  141          154
whole results / aborted answers    165 / 126    147 / 144
(repaired, no miss)
=================================  ===========  ===========

::

  reset_core:     ERROR core reset 3.4 cycles after edge 3592 of a memory test: MTEST_STATUS 00000002
                  MTEST_RESULT 00000000, expected 00001e02 or 00000006 with MTEST_RESULT 0
  memtest_reset:  MISS core reset of 2.00 ns, 1.125 core cycles after done rises: MTEST_STATUS 0x00000007
                  MTEST_RESULT 0x00000000 read again as 0x00000006 0x00000000

beat_overflow after the last handshake
--------------------------------------

The core's sticky bit travelled only with a handshake, and a dropped beat requested none, so a drop after the
last handshake of a burst waited for the next burst. The sticky bit now requests a handshake itself, on the
saturation flag's path, so the bound is the saturation flag's. The top bench now judges every STATUS read
against the dropped beats, and the apb run plays the issue's chirp (THRESHOLD 0xFFFF, drops in slots 250 to
290). On the old RTL the chirps run failed the general check as well:

::

  apb:     ERROR STATUS.beat_overflow reads 0 at 117973.300 ns, 112.4 ns after the beat dropped in cycle 1002
           with no handshake running (bound 94.3 ns)
  apb:     ERROR STATUS.beat_overflow reads 0 with the stream stopped after the last dropped beat, expected 1
  chirps:  ERROR STATUS.beat_overflow reads 0 at 23833.300 ns, 396.8 ns after the beat dropped at
           23436.473 ns (bound 324.3 ns)

The top bench holds the flag to its looser saturation figures (94.3 and 324.3 ns). The control bench reaches the
register note's simulation figures for a dropped beat, 74.22 of 74.29 ns idle and 239.97 of 240.00 ns behind a
running handshake at 7.1428 ns, and 72.06 and 219.26 of 72.50 and 220.00 ns at 6.25 ns, and its ``shorter`` run
fails on both with one period taken off (11 bounds in all). The model now gives the status request at cycle
128(f + 3) + 24, lists dropped beats as requests and keeps them clear of status requests; the regenerated cases
are unchanged.

Assertions in scan shift and capture
------------------------------------

No assertion rested in scan shift or capture. With traffic, 1,500 cycles of shift and four of capture, the
overlap-add's ``frame_live_current`` stopped the run at the functional clock rates, and ``forward_active_matches``
and the engine's gate checks at 25 MHz. Every assertion on state or data is now disabled while ``scan_en`` or
``test_mode`` is 1 and in its own reset; the two parameter checks stay as they were. The ports that carry
``test_mode`` (and ``scan_en`` to three leaf modules) feed only assertions, and the synthesized netlist is
unchanged, byte for byte. The bypass run now shifts and captures twice in mid-traffic and leaves with both
resets asserted as ``test_mode`` falls, the exit order that the integration notes ask of the SoC.

::

  bypass, 7.1428 ns:  %Error: ric_overlap_add.sv:361: Assertion failed in
                      sunbird_ric_tb.dut.u_overlap_add.live_check[0].frame_live_current

An SoC that lowers ``test_mode`` before it asserts the resets runs functional cycles on shifted data, in which an
assertion may fire; the notes rule that order out, and no RTL state was added to cover it.

Runs
----

=============================================  ===========================  ==========================
bench                                          8b5e838                      73c2f0c
=============================================  ===========================  ==========================
top bench, 12 runs, Verilator, both periods    8 pass, 4 fail (chirps,      12 pass at each period
                                               bypass, reset_core, apb)
top bench, four-state simulator, both periods  not run; with only the       12 pass at each period
                                               first three repairs, bypass
                                               fails on the assertions
control bench, both grades                     status, bounds,              every run passes, shorter
                                               memtest_reset fail           and guard-limit fail as
                                                                            they must
memory test bench, both periods                inject_repeat fails          20 cases pass, 14 runs
                                                                            with the fault left out fail
=============================================  ===========================  ==========================
