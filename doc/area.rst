Area recovery
=============

Release 2.1 brings the starting utilization back toward the specification's 54% in the outline that the SoC
has integrated. The outline, the pins, the layers and the grid stay as in release 1.0's LEF, so the cells must
shrink. Nothing seen at a port changes in any cycle: latency stays at 256 sample periods, the engine stays busy
in every cycle, and the locked testbench runs unchanged.

Measure
-------

The starting utilization counts the synthesized netlist with every flop at its scan twin's area
(sg13g2_sdfrbpq_1, 63.504 um2), the 420 spare cells at their own area and the five macros (434,555 um2), over
the frozen core of 2000.16 x 990.36 um (1,980,878 um2). The floorplan check prints it and holds it to 55.0%,
the specification's 54% within one point. ``make area-table`` gives the area of every unit, split into
registers, clock gates and logic. Logic carries no unit in the flat netlist, so each cell is counted with the
unit whose registers, gates, macros or ports it feeds, the nearest first.

Release 2.0's netlist (run area-01) starts at 57.43%:

================================  ============
figure                            um2
================================  ============
cells at the start                703,127
cells allowed at 55.0%            654,928
cells allowed at 54.0%            635,119
to remove for 55.0%               48,199
to remove for 54.0%               68,008
================================  ============

The registers take 409,441 um2, 58% of the cells. The kit has no flop without a reset, so every register costs
63.5 um2 once it is a scan flop. The largest groups are these:

==================  =========  =========  =======================================
group               registers  um2 total  what holds it in place
==================  =========  =========  =======================================
engine delay lines  2,034      153,057    one read and one write in every cycle
engine, other       899        172,021    four real products, critical at 6.25 ns
tracker, other      932        112,732    its schedule windows of 18 to 34 cycles
memory test         318        41,143     edges 3, 3,592 and 3,594
synthesis window    220        38,511     one point a cycle, 64 cycles a hop
window              242        34,737     one point a cycle, 64 cycles a hop
tracker histories   384        25,091     read 32 times a hop, written once
==================  =========  =========  =======================================

Plan
----

Four changes are planned from the table. Each keeps every port's cycle behaviour. The estimates are synthesized
area, registers at 63.504 um2 and logic measured by synthesizing the module alone at 6.25 ns, except where a
line says otherwise.

==============================================  =========  ==========  ===========================================
change                                          registers  um2         main risk
==============================================  =========  ==========  ===========================================
tracker histories in the frame buffer's macro   -384       -27,450     history write phase at an engine latency
                                                                       that is a multiple of 4
synthesis window at the overlap buffer's read   -143       -19,900     the estimate is final only in the cycle
side, one multiplier                                                   the subtractor takes it
one memory test sequence for the five macros    -152       -15,500     a 2 mm broadcast to the BIST pins with no
                                                                       register, at 6.25 ns
registers that hold no information of their     -210       -13,300     a tree resolved to one carry on a slotted
own (carry-save low bits, constant and                                 path; bits equal to a twin only from reset
duplicate bits)
total                                           -889       -76,150     
==============================================  =========  ==========  ===========================================

The total would start the block at about 53.6%, with about 8,000 um2 beyond the 68,008 um2 that 54% needs.
The logic estimates are the least certain part, so the changes that remove registers in bulk come first: the
histories, the synthesis window and the memory test. Each is judged by its area at synthesis and its timing
at global route at 6.25 ns, and recorded as a run (area-02 onwards).

Three changes were weighed and left out:

- The engine keeps four real products a complex multiply. Three would need a carry-propagate pre-adder of 17
  to 20 bits ahead of the Booth recoder on the worst path at 6.25 ns (about 1.3 ns) and twiddle sums of 17 bits
  with wider 3X multiples, so they save nothing once timing is met.
- The engine's delay lines stay in registers. Each line is read and written in every cycle, and no macro has a
  port free in every cycle: the frame buffer writes a sample every slot through one port and reads 64 points
  a hop through the other, and each spectrogram bank is written by the forward pass and read by the inverse
  pass. The lines hold 2,034 of the 6,446 registers, so they bound what the other units can give.
- Synthesis mapped with less setup margin (0.7 ns in place of 1.2 ns of extra uncertainty) came out 669 um2
  larger, so the synthesis settings stay.

If the changes still leave the block above 54% after three attempts, each a distinct change of structure taken
to a placed layout at 6.25 ns, the best figure and what limits it stand in signoff/pending, and the release goes
on from the best netlist.

Result
------

The four changes were built one at a time and then together (run area-02). Together they start the block at
53.33% (621,880 um2 of cells), inside the specification's 54% with 13,239 um2 to spare, so one attempt was
enough. The routed layout at 6.25 ns holds 712,698 um2 of cells against release 2.0's 797,955.

==============================================  ==============  ==============  ===========
change                                          estimate, um2   measured, um2   start alone
==============================================  ==============  ==============  ===========
tracker histories in the frame buffer's macro   -27,450         -28,783         55.98%
synthesis window at the overlap read side       -19,900         -20,499         56.40%
one memory test sequence                        -15,500         -18,975         56.48%
registers without information of their own      -13,300         -11,001         56.88%
the four together                               -76,150         -81,247         53.33%
==============================================  ==============  ==============  ===========

Each change alone was synthesized on release 2.0, so the four savings do not add up exactly to the joint one.
The sections below give each change as planned, with the review's fixes and the measured figures beside the
estimates.

Tracker histories in the frame buffer
-------------------------------------

The two 16-entry position histories leave the tracker. That removes 384 flops, their two clock gates and the 16:1 read
multiplexers. The entries go to words 128 to 143 of ``u_frame_ram``, one word for each update that adds a position, with
track 0 in bits 11:0, track 1 in bits 23:12 and zero above them. To free those words, the frame ring drops from eight
hop slots to four (words 0 to 127). Sample n goes to word n mod 128, the write address becomes {0, hop[1:0], slot}, the
read address becomes {0, (h - 2 + j[5]) mod 4, j[4:0]}, and ``hop_nonzero_q`` keeps four flags in place of eight. In hop
h the ring reads frame h - 2 (ring hops h - 2 and h - 1) and writes ring hop h, so one ring hop stays spare. Each read is
still at least 15 slots behind the write. The rule for words written before the reset (frame h - 2 >= 0, hops since the
reset >= 2) does not depend on the ring's size (*Hop schedule*, Words from before the reset). ``write_address_q[7]``,
always 0 in the smaller ring, goes too.

A common 4-bit pointer p (the next word) replaces both shifts. In every update, each track that is open after the state
step adds one entry, so a write is made when \|track_open and p then advances. A track stays open over a run of
consecutive updates, and each of those updates writes. Track t's n_t entries (``track_points``, unchanged) are therefore
the words p - n_t to p - 1 mod 16, oldest first, and fit step s reads word 128 + (p - n_t + s) mod 16. The other
track's half of a word holds a defined value that no fit reads, because that track's count starts again at 1. The count
keeps its reset state. A core reset clears ``track_points``, ``track_open`` and p. A memory test holds the core pipeline
in reset for its whole run, so it does the same. Reads are made only for an open track and s < n_t, so every word read
was written after the reset and after its track opened.

**Write.** Port A writes samples only in slot phase 1 (``write_q`` is decided in phase 0). The state step falls at hop
cycle (L + 76) mod 128 and the prediction step a cycle later, for an engine latency L, and two consecutive cycles
can't both be in phase 1. The tracker's parameter ``ENGINE_LATENCY_CYCLES`` (the package's value by default) therefore
chooses the write step at elaboration:

===============================  ==============================================  ===============================
engine latency L                 write                                           hop cycle
===============================  ==============================================  ===============================
L mod 4 = 1 (57, 61, ... 105)    ``STEP_PREDICT``, register form                 (L + 77) mod 128, phase 2
any other L from 58 to 106       ``STEP_STATE``, today's shift input             (L + 76) mod 128, phase 0, 2, 3
75 (the package's value)         ``STEP_STATE``                                  23, phase 3
===============================  ==============================================  ===============================

In ``STEP_STATE`` the entry is today's expression (``track_start`` ? ``free_position`` : ``track_hit`` ? measured :
``track_position``) and the enable is \|(``track_start`` \| ``open_kept``). In ``STEP_PREDICT`` the entry uses only
registers: {``found_bin[i]``, 6'd0} when ``track_misses[i]`` = 0 and ``track_points[i]`` != 1, and ``track_position[i]``
otherwise, with the enable \|``track_open``. This equals today's shift input: a hit has 0 misses and 2 or more points, a
new track has 1 point and its ``free_position`` already in ``track_position``, and a coasting track keeps its prediction
until the end of this cycle. An assertion compares the two forms for every open track in that step. An elaboration
check stops a build whose chosen cycle is in phase 1, or whose L lies outside 57 to 106, and an assertion holds the
search strobe to the hop cycle that the choice assumed. In front of port A, ``write_q`` (a local register) selects
between the sample and the history address and data, and ``A_MEN`` = ``A_WEN`` = ``write_q`` | history write.
``ric_sram_2p`` does not change.

**Reads and the fit pass.** Port B is idle in hop cycles 57 to 120. The fit pass starts two cycles later than today:
``fit_begin`` moves to hop cycle 59 (``MASK_LATCH_CYCLE`` + 3). Step s of track t is read from the macro at hop cycle
57 + 32t + s. The request is decoded one cycle earlier from ``hop_cycle`` and from ``fit_request``, ``fit_running`` or
``update_step`` = ``STEP_GATES``. The last term matters only at an engine latency of 106. The data is in the gather
register at 60 + 32t + s, which is step s's cycle. At the end of that cycle, ``read_position``
loads track t's half of the gather word, just as it loads ``read_candidate`` today. Nothing else in the fit datapath
changes, and every step moves two cycles later. The fit can't start earlier, because frame point 63 is read at hop cycle
56. The gather register is the transport stage. In release 2.0's layout the gather bits stand at x 57 to 463 um, y 253
to 442 um, and ``read_position`` stands at x 166 to 263 um, y 597 to 624 um, so the path is at most 0.64 mm. The tracker
(median 384, 737 um) lies at most 0.9 mm from the pin edge of ``u_frame_ram`` (y 155 um, x 15 to 718 um). If the
placer puts the tracker above the engine's east end (x about 1,400 um), the paths grow to 2 mm at most. After repair a
wire at the slow corner costs about 1 ns a millimetre (repeaters at 0.2 to 0.3 ns), so no pipeline register is needed.

No other tracker logic uses the entries. The shift register feeds only ``read_candidate``. Unwrapping happens inside the
fit datapath (``read_position``, ``previous_position``) at the same steps. Closing lines and status come from the fit
registers, and held gates from ``track_position`` and ``track_velocity``.

The same change removes the tracker's 12 registers of candidate 2c (*Registers that hold no information of their own*),
because they sit in the fit and status registers that this change rewrites. ``fit_slope[i]`` keeps 15 bits and
``fit_start_value[i]`` 14, since bit 15 and bits 15:14 are loaded with the sign in every load and cleared by the reset.
The status keeps 15 and 14 bits for each slope and start, loaded only from those registers, and ``track_status``
shows the six sign copies as wires.

Schedule of hop h (engine latency 75)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===========================  ==============================  ====================================
hop cycle     port A                       port B                          tracker
============  ===========================  ==============================  ====================================
0 to 56       samples at 4k + 1, words     frame h - 2 points 7 to 63,     update at 15 to 25
              32 (h mod 4) + k             words 0 to 127
23            history word 128 + p         frame point 30                  ``STEP_STATE``, p advances
              (phase 3)
56            none (phase 0)               frame point 63                  mask latch, track 0 step 0 requested
57 to 72      samples at 57 to 69          history, track 0 steps 0 to 15  ``fit_begin`` at 59
60 to 91      samples                      (73 to 88 idle)                 track 0 steps 0 to 31, fit at 90
89 to 104     samples                      history, track 1 steps 0 to 15
92 to 123     samples                      (105 to 120 idle)               track 1 steps 0 to 31, fit at 122
121 to 127    samples at 121, 125          frame h - 1 points 0 to 6
124 to 141    samples                      frame points 3 to 20            18 spare cycles, ``peak_done`` at 142
============  ===========================  ==============================  ====================================

The two ports never meet on one address in a cycle. Bit 7 separates ring words from history words. Within the ring the
read stays at least 15 slots behind the write. Within the history the only write is in the update (hop cycle 23 at
L = 75, between 6 and 54 for any L from 57 to 106), and the reads are at 57 to 104. Port A makes one access a cycle,
because history writes never fall in phase 1 and samples only there. Port B also makes one access a cycle, because
history reads use only cycles 57 to 104, which frame reads (121 to 56) never use. The gather shows history words at hop
cycles 60 to 107, while ``point_strobe`` is low, so the window takes none of them. The tracker's checks still hold: no
fit runs at the latch (the fit runs 60 to 123), the multiplier is not shared (the update ends at 25), and the next
update finds the fit finished. The spare windows become 34 cycles after the update (26 to 59) and 18 after the fit (124
to 141), against 32 and 20 today. The fit is complete 113 cycles after the last bin, which leaves 61 cycles to the
latch. The schedule holds for every engine latency from 57 to 106 cycles, with no gap. At 56 the search strobe meets
the last fit step (hop cycle 123), and at 107 the gate step falls after the first history request.

Area
~~~~

The estimate, item by item:

=================================================================  =========  =============
item                                                               registers  um2
=================================================================  =========  =============
history entries, 2 x 16 x 12                                       -384       -24,385.5
history clock gates, 2 x ``sg13g2_slgcp_1``                                   -61.7
history entry logic (area table, release 2.0)                                 -644
read multiplexer and index (``read_position`` D cone, measured)               -3,811
ring flags ``hop_nonzero_q[7:4]``                                  -4         -254.0
history pointer p                                                  +4         +254.0
port A select (24 data, 4 address bits, enables)                              about +430
port B select (address, strobe, enable)                                       about +100
tracker entry select, pointer, read address, compare, half select             about +920
net                                                                -384       about -27,450
=================================================================  =========  =============

The measured cone is the logic that feeds only ``read_position`` in release 2.0's synthesized netlist.

Measured by ``make synth`` and the area table (``scripts/area_table.py`` without a layout) on the whole design with this
change, against run area-01 (release 2.0):

============================  ===================  ============  ==================================================
area table row                registers            um2           what moved
============================  ===================  ============  ==================================================
tracker histories             384 to 4             -24,757       the entries and their gates, leaving the pointer p
``u_ridge_tracker``           932 to 920           -4,483        12 sign copies (-768), read multiplexer out and the
                                                                 entry, pointer and request logic in (-3,716 logic)
``u_frame_buffer``            95 to 90             -160          four ring flags and ``write_address_q[7]`` out,
                                                                 the port B select in
not reaching a register       0                    +795          the port A select in front of the macro pins
other units                   unchanged            about -180    synthesis noise (u_fft_engine -1,192, others +1,013)
cells                         6,446 to 6,049       -28,783       703,127 to 674,344 um2
============================  ===================  ============  ==================================================

Without the 12 sign copies the history change saves about 28,000 um2, against the estimate of 27,450. The cells drop
from 703,127 to 674,344 um2 and the starting utilization from 57.43% to 55.98% (estimate: about 675,700 um2 and
56.05%). That is 28,783 of the 48,199 um2 needed for 55%. No layout was run, so the placed saving stands at the
estimate: at release 2.0's ratio of placed to synthesized area for the histories (1.078), about 29,600 um2. A pipeline
register on the read data, if timing needs one, costs 12 flops (762 um2).

Risks
~~~~~

- **Timing at 6.25 ns.** The paths that end at port A now start in the tracker. In ``STEP_STATE`` (the write step at
  L = 75) the entry and enable pass the state step's logic (miss count against the limit, chirp close, free slot),
  which is deeper than the register form that the plan had assumed. The history read request runs from
  ``fit_request``, the sequencer's cycle and ``track_points`` through the s < n_t compare into the enable of
  ``u_read_gate``, and the history read address (p - n_t + s, through the port B select) into ``read_address_q``.
  Timed on the synthesized netlist at 6.25 ns with ideal clocks and no wires (release 2.0's netlist in parentheses):
  ``A_MEN``/``A_WEN`` +3.38 ns (+5.28), ``A_DIN`` +4.24 ns (+6.48), ``u_read_gate`` enable +3.16 ns (+2.88),
  ``read_address_q`` +3.19 ns (+3.68), ``read_position`` +4.39 ns (+2.47), p +3.00 ns. The read gate's path has +0.96 ns
  on release 2.0's layout, about 1.9 ns less than its ideal figure, and the tracker to port A paths cross 0.6 to 2 mm.
  If any new path places under +0.5 ns, we add one register on the read data (12 flops) and move ``fit_begin`` to 60
  (17 spare cycles), or move the write to ``STEP_PREDICT`` where L allows. Caught by: the placed timing report in CI and
  the sign-off setup check. Not yet run on a layout.
- **Budgets.** The write step is chosen at elaboration for the engine latency, so no latency from 57 to 106 meets a
  sample write. A change of the search strobe's cycle without a matching parameter is caught by the strobe assertion.
  A tracker change that lengthens the fit pass now has 18 cycles, not 20. Caught by: the elaboration check,
  ``search_at_design_cycle``, ``read_write_conflict``, the new port assertions and the four schedule assertions.
- **Bit-slice slots.** No slotted register is added, moved or removed. The tracker and the frame buffer's control are
  not slotted, and the capture and memory test registers keep their slots. Caught by: the slot report.
- **Memory test.** The wrapper and test engine are unchanged, so the cycle count and the edges (3, 3,592, 3,594) stay
  the same. History accesses use the wrapper's functional ports, so ``functional_idle_in_test`` covers them. The macro
  now tests the history words at speed. Caught by: the memtest unit bench and the locked bench's memory test runs.
- **Scan and clock gating.** The chains lose 397 flops and are stitched again by location. The shift simulation reads
  their lengths from the stitch report. ``scan_en`` drives ``BIST_EN``, so the macro is idle in shift. The gated share
  goes from 97.6% to 97.5% in synthesis (397 gated flops out, net), and p sits behind the tracker's main gate. Caught
  by: the scan shift simulation and the clock check.
- **Core reset alone in mid-traffic, APB reset alone, leaving scan.** A core reset clears p, the counts, the request
  decode and the read pipeline. A write cut short by the reset can damage only its own word, which no count covers. The
  APB reset reaches none of this. Leaving scan is followed by a core reset. The sign copies are now wires, so they can't
  differ from their twins after scan. Caught by: the ``core_reset`` and ``apb_reset`` cases, the tracker bench's resets
  during the reads and the four-state simulation.
- **Chirp boundaries and the first access after a reset.** A new track writes its first entry in the same update in
  which the closing tracks stop writing. The first write after a reset is at hop 3, cycle 23 (frame 0's update), and the
  first read follows at hop cycle 57. Caught by: the ``chirps``, ``tracking`` and ``first_slot`` cases.

Tests
~~~~~

- The tracker unit bench has ``ric_frame_buffer`` and ``ric_sram_2p`` with the kit's functional macro model, a random
  nonzero sample in every slot (so every phase-1 write is present) and its own hop counter. It compares every frame
  point that the frame buffer gathers with the sample written, and a shadow copy of today's shift registers, built from
  the state step, with the history word at every fit step s < n_t. It stays bit-exact against ``model/tracker.py`` in
  three runs between core resets (428 frames): the generated run of 302 frames, new frames for the history cases below,
  and two runs of two tracks. It is built at engine latencies 75, 76 (a multiple of 4), 77 and 57 (the write in
  ``STEP_PREDICT``) and 106. All five pass, each with 401 search strobes, 28 statuses, 438 mask latches, 5,093 history
  words (1,501 of full tracks) and 28,149 frame points compared. The new frames cover:

  - track 1 opening after track 0 has 16 entries (unequal counts across the wrap of p)
  - each track closing on misses and reopening while the other track stays open, and a track closed by misses and
    opened again in the same update
  - core resets at hop cycle 70 (track 0's reads) and 95 (track 1's reads) of full histories

  The generator stops if the runs miss one of these.

- New assertions in the frame buffer: no history write with ``write_q``, no history read request with ``read_next``,
  ring addresses below 128 and history addresses 128 to 143 on both ports, and no history read in a history write cycle.
  ``read_address_current`` now compares with the selected address (history or ring), and ``read_outside_write_pass``
  compares the two ring hop bits.
- New assertions in the tracker: the search strobe at the assumed hop cycle, writes only in the chosen step, p advanced
  once for each update that adds a position, a history read four cycles before each fit step s < n_t of an open track
  and at no other time, and the register form equal to the shift input. Every earlier tracker assertion stays.
- Each check was seen to fail once on a bad input: ``fit_begin`` back at 57 (``history_read_for_step`` and the shadow
  compare), reads two cycles early (``history_read_apart``), p advancing by 2 (``history_write_each_update``), the read
  address off by one and a wrong ``STEP_STATE`` entry (shadow compare and model), a write also in ``STEP_GATES``
  (``history_write_step``), reads at steps 16 to 31 (``history_read_in_fit``), the register form without the
  point-count term at L = 77 (``entry_is_shift_input``), the tracker built for L + 1 (``search_at_design_cycle``), the
  write forced into ``STEP_STATE`` at L = 77 (the elaboration check, and without it ``history_write_apart``), L = 56
  and 107 (the elaboration check, and at run time ``fit_before_update`` and ``history_read_for_step``), history words at
  base 0 (``ring_and_history_words``, ``history_read_words``), the read gate without the history term
  (``read_address_current``), an extra read in the write cycle (``history_read_not_written``), a flipped sample bit (the
  frame point compare), and missing cases (the generator).
- The locked bench's twelve runs pass at both periods in Verilator and in the four-state simulator, which evaluates the
  new assertions (seen firing there on a bad input). So do the unit benches (``make unit-tests``) and equivalence of the
  synthesized netlist. The scan shift simulation, the floorplan, clock and slot checks need a layout and were not run.


Synthesis window at the overlap read
------------------------------------

Up to release 2.0 the inverse output was windowed on its way into the overlap buffer: ``u_synthesis`` held two
ROM multipliers (I and Q) that ran 64 cycles a hop, and ``u_overlap_ram`` held syn(f, k). The window now stands
at the read side, and ``u_synthesis`` is gone. The overlap buffer keeps the saturated inverse output x(f, k)
itself, in the same {Q, I} word, written one cycle after the engine output. At the read, one
``ric_rom_multiplier`` (``u_window_multiply``, unchanged, two cycles) forms the four real products of a slot,
round(x(g, m).I w[m]), then Q, then round(x(g-1, m+32).I w[m+32]), then Q, each rounded half up as before. The
17-bit estimate registers of ``u_overlap_add`` are accumulators: the head product is loaded and the tail product
added.

The model needs no change. It forms syn as ``rom_multiply`` of each component and adds two of them
(*Reference model*), and the products and sum are the same integers in the new order. The cases generated
again are unchanged.

One ROM serves both words. The multiplier takes one ROM value a cycle, so ``ric_window_rom`` gets one address a
cycle, {tail, m}, whose bit 5 selects w[m + 32]. The 3X multiple comes from the ROM beside the value as before.
The ROM operand register keeps 31 of the ROM's 34 bits. Every entry is below 2^15, so bit 15 of the value and
bit 17 of the triple are zero, and bit 0 of 3w equals bit 0 of w. An assertion in the unit and the ROM check of
the unit bench's vector script hold this.

From read to estimate the path is 5 cycles longer (operand, tree and product registers, and four products in
series instead of two at once), so the overlap reads move 5 cycles earlier, from phases 1 and 2 of slot n + 253
to phases 0 and 2 of slot n + 252. A read can then no longer wait for the sample's valid bit from the raw delay,
which shows from phase 0 of slot n + 253. Each read is enabled instead by a frame-live flag, together with the
age test of release 2.0. There are 4 flags, one per ring frame. Each is loaded with ``frame_active`` at the end
of its frame's write hop (hop cycle 127) behind a load-enable gate, and cleared by the core reset. A valid
sample makes both of its frames live, so its estimate is unchanged. An invalid sample in a live frame now gets
an estimate, which the subtractor already drops (``estimate_used``). The raw delay and ``u_subtract`` keep their
schedule.

We do not move the raw delay read instead. To have the valid bit by phase 3 of slot n + 251, the delay would
have to read in phase 0 of slot n + 251. The raw sample would then be in the gather during slot n + 252 and
has to be held until the difference load at the end of phase 2 of slot n + 254. That needs a second raw stage of
29 registers in ``u_subtract`` (1,842 um2). The difference load cannot move later, because a beat of phase 0
leaves at the start of slot n + 255.

Schedule
~~~~~~~~

Sample n = 32g + m. S is slot n + 252, and the hop cycles are for n = 32g (S is slot 28 of hop g + 7). Each
register entry loads at the end of its cycle. A read is "presented" in the cycle in which address and MEN stand
at the pins.

==========  =====  ========================  ===============  ==================================================
cycle       hop    ``u_overlap_ram`` B       ``u_delay_ram``  read-side registers, loaded at the end of the cycle
==========  =====  ========================  ===============  ==================================================
S-1, ph 3   111    head decided              idle             read enable (live flag, age), address
S, ph 0     112    reads {g, 0, m}           idle
S, ph 1     113    idle                      reads n          head capture at the pins
S, ph 2     114    reads {g-1, 1, m}         writes n + 252   gather <- head
S, ph 3     115    idle                      idle             tail capture, data <- head.I, ROM <- w[m]
S+1, ph 0   116    reads head of n + 1       idle             gather <- tail, data <- head.Q, ROM <- w[m],
                                                              tree <- hI
S+1, ph 1   117    idle                      reads n + 1      data <- tail.I, ROM <- w[m+32], tree <- hQ,
                                                              product <- hI
S+1, ph 2   118    reads tail of n + 1       writes n + 253   data <- tail.Q, ROM <- w[m+32], tree <- tI,
                                                              product <- hQ, est_re <- hI, raw stage <- n
S+1, ph 3   119    idle                      idle             data <- head.I of n + 1, tree <- tQ,
                                                              product <- tI, est_im <- hQ
S+2, ph 0   120                                               product <- tQ, est_re <- est_re + tI
S+2, ph 1   121                                               est_im <- est_im + tQ
S+2, ph 2   122                                               difference <- raw x 16 - est, est_re <- hI of n + 1
S+2, ph 3   123+                                              output register in the cycle before the beat's
to S+3, 2                                                     phase, beat in slot n + 255 (124 to 127)
==========  =====  ========================  ===============  ==================================================

``est_re`` is final in phases 1 and 2 of slot n + 254, and ``est_im`` in phases 2 and 3. The next sample's head
load is at the same edge as the difference load, so the difference register takes every estimate once it is
final, and never later than in release 2.0. The raw, difference and output stages do not change, so every beat
leaves in cycle c + 1024 for each of the four beat phases. The operand mux selects I for loads in phases 3 and 1
and Q in phases 0 and 2. The ROM index is {(hop_cycle + 1)[1], (hop_cycle + 1)[6:2] + 3}. The operand select,
the estimate selects and the ROM index start at a 2-bit copy of the slot phase and a 5-bit copy of m, loaded a
cycle ahead on the free clock beside the datapath (see Timing). Port B's two reads are two cycles apart, so the
wrapper's gather holds each word for exactly the two cycles in which it is needed, and no head hold register is
needed.

Port A writes frame f at {f[1:0], k} at hop cycles 12 + k (12 to 75) of hop f + 6. Port B reads frames f - 1 to
f - 3 in that hop (hop cycle 0 reads frames f - 2 and f - 3, hop cycle 112 frames f - 1 and f - 2). Frame f - 4,
whose ring frame is written, is last read at hop cycle 110 of hop f + 5. So the two ports never meet on one
address. The live flag of a ring frame is loaded at the end of hop f + 6, when that ring frame is not read. The
first read of frame g is at hop cycle 112 of hop g + 7, 165 cycles after its last write (167 in release 2.0,
from the last write at hop cycle 78 to the first read at 117). The read side takes 12 cycles up to the beat
instead of 7, so the reconstruction slack becomes 165 cycles, against 167 in release 2.0. The engine latency may
still grow to 106 cycles. The raw delay keeps its read in phase 1 and its write in phase 2.

Registers, logic and saving
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The measured figures come from ``make synth`` and ``scripts/area_table.py`` on the changed RTL, against the
same table on release 2.0's netlist (run area-01). The plan's estimates stand beside them.

=============================================================  =======  ========  ===========  ===========
change                                                         regs,    regs,     um2,         um2,
                                                               plan     built     plan         measured
=============================================================  =======  ========  ===========  ===========
``u_synthesis``: inputs 32, ROM operand 34, two multipliers    -220     -220      -13,971      -13,971
152, flush counter 2
``u_overlap_add``: write valid pipe 3, index pipe 18, head     -53      -53       -3,366       -3,366
word 32
``u_overlap_add``: data operand 16, ROM operand 34 (built      +130     +127      +8,256       +8,065
31), one multiplier 76, frame-live flags 4
``u_overlap_add``: copies of the slot phase (2) and of m (5)   0        +7        0            +445
registers, net                                                 -143     -139      -9,081       -8,827
logic and gates of ``u_synthesis`` (area table)                                   -24,540      -24,540
logic and gates of ``u_overlap_add``: new read side, less                         +13,754      +12,407
the estimate adders and head enables it replaces
**net, the two units**                                                            **-19,900**  **-20,959**
**net, whole netlist**                                                                         **-20,499**
=============================================================  =======  ========  ===========  ===========

``u_synthesis`` and ``u_overlap_add`` together go from 55,848 to 34,889 um2, and the whole netlist from 703,127
to 682,628 um2, since the other units move by a few hundred um2 as synthesis maps them again. ``u_overlap_add``
now holds 292 registers (18,545 um2), 6 gates (185 um2) and 16,159 um2 of logic. The registers go from 6,446 to
6,307, and the starting utilization from 57.43% to 56.40%. At placement at
6.25 ns the cells take 752,602 um2, against 774,116 um2 in the same stage for release 2.0's netlist, and
``u_overlap_add`` takes 38,864 um2 there, against 61,234 um2 for ``u_synthesis`` and ``u_overlap_add``.

Power: release 2.0's two multipliers worked 64 cycles a hop each, and the new one works all 128 in a live hop. The
number of products, and so the logic energy, stays the same. Clocked flops per hop go from about 14,700
(220 x 67) to about 16,600 (130 x 128), and 53 write and head registers go. The 7 copies run on the free clock,
about 900 clocked flops a hop. We estimate a change within +/-0.3 mW against 2.6 mW of margin at 160 MHz (65.86 of
68.5 mW). In idle the activity gate is closed, but the 7 copies still run, a small addition to idle power. No
power run has been made on the new netlist.

Timing
~~~~~~

We ran the flow to placement at 6.25 ns (``make flow-report``: synthesis, floorplan, scan, grid and placement;
slow corner, 5% derate, ideal clocks, parasitics estimated from placement, before the clock tree and its repair)
and timed the paths into the new registers. Release 2.0's netlist in the same stage is given beside them.

=========================================  ==========  ===============  ==========================================
endpoints                                  slack, ns   release 2.0, ns  worst start
=========================================  ==========  ===============  ==========================================
multiplier tree (60)                       -0.201      -0.042 (synth.)  ``window_data_q[11]``
estimates (34)                             +0.093      +0.544           ``phase_q[0]``, through the 17-bit adder
multiplier product (16)                    +0.134      +0.250 (synth.)  ``tree_carry_q[2]``
difference register in ``u_subtract``      +0.149      +0.407           ``subtract_raw_bypass_q``
read enable, address                       +1.255      +1.939           the sequencer's ``cycle_q[0]``
``u_read_gate`` enable                     +1.701      +4.306           the sequencer's ``cycle_q[0]``
ROM operand (31)                           +1.833      +0.475 (synth.)  ``phase_q[0]``, through the ROM
write registers and ``write_q``            +2.281      +3.776           the sequencer's ``cycle_q[6]``
data operand (16)                          +2.981                       ``phase_q[0]``
live flags, flush counter                  +2.970      +3.054           the sequencer's ``hop_q[1]``
=========================================  ==========  ===============  ==========================================

The whole design's worst setup path at this stage is -0.305 ns in the engine (stage 6), against -0.352 ns for
release 2.0's netlist, and no pin is over its slew, capacitance or fanout limit. The first placement of the
changed RTL took the operand selects and the ROM index straight from the sequencer's counter, as the plan's
formula reads. The ROM operand then ended at -0.166 ns, through the increment, the +3 and the ROM from
``cycle_q[0]``, and the estimates at +0.031 ns. The 7 copies took those paths to +1.833 and +0.093 ns, for
445 um2. The multiplier tree path is the same Booth selection and tree as the window's (+0.621 and +0.755 ns in
this placement) and as release 2.0's synthesis multipliers (-0.042 and +0.215 ns in theirs, the window's -0.051),
so it depends on the placement more than on the change. Synthesis shares one 17-bit ripple adder between the two
estimates, which sets the +0.093 ns. Neither has been through the clock tree, repair or routing yet.

Risks
~~~~~

- Timing at 6.25 ns. The thinnest new paths at placement are the multiplier tree (-0.201 ns) and the shared
  estimate adder (+0.093 ns), above. The engine's paths stay the worst of the design. Both must be read again
  after repair at global route and at sign-off.
- Schedule budgets. The estimate is final only at the difference load, with no spare cycle. An assertion
  (below) holds this. The slack drops from 167 to 165 cycles, and the tracker budget is untouched.
- Bit-slice slots. ``u_synthesis`` has left ``BITSLICE_UNITS``, and the slot script needed no change.
  ``overlap_estimate_re_q`` and ``_im_q`` keep I and Q slices. The multiplier serves both components, so it is
  named without re or im (``u_window_multiply``), and its registers, the operands and the 7 copies take the
  "feeds" rule. The placement gave 3,959 registers slots in 27 columns (release 2.0: 4,098 in 31), by rule memory
  22, feeds 343, output 13 and unit 47, each at 0.00 um from its slot at placement. The slot report after routing
  has not been run, and the wire from the gather bands to the data operand is the case to watch there.
- Memory test. The wrapper, the BIST pins and the DOUT capture are unchanged, so the edges stay at 3, 3,592
  and 3,594. After a test the live flags are cleared by the pipeline reset, so no test word is read.
- Scan and leaving scan. Every new flop is a scan flop. After shift the core reset clears the flags, as the
  age rule already requires. With ``scan_en`` set, the live flag of the ring frame being written reloads in
  every cycle of its write hop, which no read uses, so the flag assertion leaves that ring frame out.
- Clock gating. The multiplier, operands and estimates sit behind the read-side activity gate. Its flush counter
  (4 bits, free clock) loads 9 at every enabled read, which keeps the gate open up to the zero loads of the slot
  after the last read. The last read before the gate closes is always a tail read, because a head read of frame
  g is followed in the next slot by a head or tail read of the same frame. The ROM operand loads zero unless the
  gather holds a read word (``gather_live_q``, brought out of ``ric_sram_2p`` as ``read_live``), so a closed gate
  holds zeros. The live flags load once a hop on a load-enable gate. Free registers go from 154 to 156 of 6,307
  (5 fewer strobes and flush bits, 7 copies), so about 97.5% of registers are gated.
- Core reset alone, in mid-traffic. All new registers and flags clear and the gates are open during reset. A
  ring frame is read only after a live write since the reset, and the age test is kept. The first sample after
  a reset (sample 0) reads frame 0 at hop cycle 112 of hop 7 and gets zero for frame -1, as the model does.
- APB reset alone. Nothing here is in the ``pclk`` domain, and bypass is taken by ``u_subtract`` as before.
- Chirp boundaries and bypass. An invalid sample between two chirps may now read live frames, and its estimate
  is dropped because ``estimate_used`` needs valid and no bypass. Valid samples at a boundary read frames that
  are live by construction.

Tests
~~~~~

- A unit bench of ``ric_overlap_add`` with ``ric_subtract`` and the sequencer (``tests/unit/stream``, target
  ``overlap``) replaces the synthesis part of the datapath bench. It drives engine output frames in bit-reversed
  order, with noise in every other cycle and in the inverse slots of dead frames, and the delayed samples, and
  compares the difference register in every cycle and the output beats with the model's ``synthesize``,
  ``overlap_add`` and ``subtract``, bit-exact. Cases: random frames; -32768 and 32767 at every index, I and Q
  (frames 4 to 7, and frames 2 and 3 after the reset), which includes w[32] = 32767; frames 10 to 12 dead between
  live frames 9 and 13; a chirp starting mid-frame at sample 32 x 14 + 13, random gaps inside chirps and a chirp
  in bypass; a core reset at hop 33, cycle 70, with reads and products in flight; and the run after it, whose
  sample 0 is valid, so frame 0 is read with frame -1 as zero. It compares 1,144 beats and 4,582 nonzero
  differences and passes. With the ROM tail bit inverted it fails with 5,148 errors.
- The locked top-level bench at both periods, unchanged. It checks each sample's latency (1,024 cycles) and
  output, and catches any schedule slip. The unit top runs (bypass, quiet, reset, allpass) and the model check
  also run, and the top run compares the design with a copy whose activity gates are held open.
- Assertions: the wrapper's ``read_write_conflict``. ``overlap_read_was_written``, derived again for phases 0
  and 2 of slot n + 252. ``write_current`` with a one-cycle delay. ``estimate_final_at_difference``, which ties
  the accumulation to the difference load (the head products four and three cycles before it, the tail products
  two and one). ``closed_holds_zero``: a closed read-side gate holds zero operands, product and estimates, with
  the operands zero at the last open edge. ``frame_live_current``: each live flag that a read may use equals
  ``write_live`` of its ring frame's last write hop. ``time_base_copy`` for the copies and ``rom_spare_bits``
  for the dropped ROM bits. Each was seen to fail once in the unit bench on a changed copy of the RTL: the
  accumulation moved a phase, the flush count at 8, the flags reset to one or loaded into the next ring frame,
  a read without its live flag, the write address off by one, the ROM tail bit inverted and one ROM triple made
  odd.
- Equivalence of the synthesized netlist passes, and so do the four-state runs of the locked bench at both
  periods and of the memory test bench. In the synthesized netlist 156 of the 6,307 registers are on free
  clocks (97.53% gated). Still to run on the new netlist: the flow past placement with the bit-slice report after
  routing and ``make check-clock``, the scan shift simulation, the memory test runs on the layout, equivalence of
  the layout netlist, and power.


Memory test: one sequence for the five macros
---------------------------------------------

Release 2.0 held a whole March engine in each SRAM wrapper (``ric_memory_test``, 52 registers), and the five
engines ran the same sequence in lockstep from ``ric_memory_test_control``. We now keep one copy of the
sequence and send it to all five macros. ``ric_memory_test_sequencer`` (instance ``u_memory_test_sequencer``)
stands beside the controller. It holds the state, element, address, write step, drain flag and the read
pipeline (read, expected pattern and address, two stages each) exactly as the engine held them, with the same
next-state logic. It drives a broadcast of the operation (select, write, read, capture, compare, start), the
address, the write and mask pattern codes (2 bits each), the expected code of the read being compared, its
address, ``inject_now`` and the inject bit. ``inject_now`` is formed from ``address_q1`` and the inject address
and registered beside ``address_q2``, so the slices see it from a register. That is one register more than the
engine had, and it moves no edge.

Beside each macro a ``ric_memory_test_slice`` (instance ``u_test``, so the wrapper's paths keep their names)
keeps only what must be local. It gates select, write, read and capture with the macro's bit of ``select_q``,
and decodes the pattern codes into the 32-bit ``BIST_DIN``, ``BIST_BM`` and expected words. It compares the
DOUT capture register with the expected word, with ``inject_bit`` inverted when ``inject_now`` is set, and keeps
the failure record (failed, fail address, fail bit) behind a gate that opens only at a start or a compare of its
macro. The wrapper maps the slice's write and read onto port A and port B of a two-port macro, or onto the one
port of ``u_delay_ram``, and forces them idle under ``scan_en`` as before. The controller sends one command in
place of five, passes ``select_q`` to the slices and takes the sequencer's one busy bit. Its start reaches the
sequencer only when a macro is selected, so a test of no macro still ends in the cycle after its start.

The broadcast reaches the BIST pins through buffers and two gates, with no register on the way, so every pin
sees each operation at the edge that it saw it in release 2.0. The sequencer starts from ``start_q`` at edge 4
as each engine did. Nothing in the run time, the edges or the result format changes.

Schedule
~~~~~~~~

Edges are counted as in the specification (*Memory test*, Run time). One sequence serves every selected macro,
so these rows hold for all five together. The functional ports are idle in every row from edge 3 on, because the
pipeline is in reset and ``functional_idle_in_test`` checks it.

=============  ================================  ===============================================  ==================
edges          sequencer                         pins of each selected macro                      failure record
=============  ================================  ===============================================  ==================
1, 2           idle                              functional                                       held
3              idle (controller: run, hold,      functional, pipeline in reset                    held
               ``select_q``, ``start_q``)
4              takes start: SETTLE               ``BIST_EN`` rises (first seen at 5)              cleared by start
5              MARCH, M0, address 0              no access                                        held
6 to 261       M0 up, write only                 A write a at 6 + a (1P: its one port)            held
262 to 1285    M1, M2 up, read then write        B read a at 262 (M2: 774) + 2a, A write next     compare at e + 2
1286 to 2309   M3, M4 down, read then write      B read at 1286 (M4: 1798) + 2(255 - a), A next   compare at e + 2
2310 to 2565   M5 up, read only                  B read a at 2310 + a                             compare at e + 2
2566 to 2821   M6 up, masked write               A write 0xFFFFFFFF, mask 0x55555555              held
2822 to 3333   M7 up, read then write            B read a at 2822 + 2a, A write one edge later    compare at e + 2
3334 to 3589   M8 up, read only                  B read a at 3334 + a, last read at 3589          compare at e + 2
3590, 3591     DRAIN, then IDLE after 3591       capture at 3590, ``BIST_EN`` seen low at 3592    last compare 3591
3592           idle (controller: finish, hold    functional                                       read by controller
               falls, result loads)
3594           idle                              cycle 0 of the pipeline, first functional use    held
=============  ================================  ===============================================  ==================

A read taken at edge e is captured at e + 1 (capture gate opened by the broadcast capture bit) and compared
into the record at e + 2, as before. In every edge exactly one of write and read is set, so no port of a macro
reads and writes in one cycle. Port A of a two-port macro only writes and port B only reads, and the single port
takes one access an edge. This gives 3,584 operations from edge 6 to 3589, the hold from edge 3 to 3592 and
cycle 0 at 3594. The unit bench and the locked bench measure exactly these edges on the new RTL (see Tests).

Registers and area
~~~~~~~~~~~~~~~~~~

The figures are measured on the synthesized netlist (``make synth``, then ``scripts/area_table.py``), registers
at 63.504 um2. The planned figure stands beside each.

================================================  ========  ========  =========================================
item                                              planned   measured  detail
================================================  ========  ========  =========================================
sequence registers of the five engines            -190      -190      38 each: state 2, element 4, address 8,
                                                                      write step, drain, read 2, expected 4,
                                                                      address pipeline 16
sequencer                                         +38       +39       the same 38, once, and ``inject_now``
failure records, one a macro                      0         0         14 each, 70 in all, beside their macro
controller                                        0         0         58
registers, net                                    -152      -151      the memory test goes from 318 to 167
clock gates                                       +1        +1        sequencer, five record gates, result
                                                                      gate (7, release 2.0: 6)
memory test row, synthesized um2                  --        -18,835   41,143 to 22,308
all cells, synthesized um2                        -15,500   -18,975   703,127 to 684,152
memory test row, placed um2                       --        -20,597   46,365 to 25,768
all cells, placed um2                             -14,200   -17,058   774,116 to 757,058
================================================  ========  ========  =========================================

The placed figures compare the placed netlists (after placement repair, before the clock tree) of release 2.0
and of this change, both at 6.25 ns. The whole block's placed saving is about 1,900 um2 smaller than its
synthesized one. That holds the broadcast's repeaters (planned 1,350 um2) and the difference in placement repair
between the two runs, which we did not separate. Logic that drives a macro pin is counted with the unit that holds the macro, so the pin gates stay in the rows of
u_frame_buffer, u_spectrogram, u_overlap_add and u_raw_delay. The starting utilization goes from 57.43% to
56.48% (0.95 points, planned 0.78). A central fail address (latched by the controller with one more address
stage) would remove 24 more registers (about 2,200 um2 with its logic). We leave it out, because it moves the
failure record that the specification places at each macro.

Timing and placement
~~~~~~~~~~~~~~~~~~~~

We timed the new endpoints at 6.25 ns on the placed layout (``make flow-report``: slow corner, 5% derate, ideal
clocks, 200 ps uncertainty, parasitics from placement) and again after the clock tree and global route
(``make flow-global-route``: propagated clocks, parasitics from global routing). The gate enables at global
route are the stage report's own lines. The placed figures leave out the macros' early clock, which is why
they are larger.

=========================================  ==========  ============  ==========  ===============================
endpoint, worst of the five macros         placed      global route  planned     from
=========================================  ==========  ============  ==========  ===============================
``BIST_MEN``                               +2.430 ns   +1.278 ns     +1.1 ns     sequencer ``element_q[2]``
``BIST_WEN``, ``BIST_REN``                 +2.654 ns   +1.397 ns     --          sequencer ``element_q[2]``
``BIST_DIN``                               +3.235 ns   +1.213 ns     above MEN   sequencer ``element_q[2]``
``BIST_BM``                                +3.848 ns   +1.582 ns     above MEN   sequencer ``element_q[2]``
``BIST_ADDR``                              +4.760 ns   +3.489 ns     above MEN   sequencer ``address_q``
capture gate enable                        +4.184 ns   +3.383 ns     not named   test reset or functional read
capture gate enable, from the sequencer    +4.536 ns   +3.607 ns     not named   sequencer ``read_q1``
record gate enable                         +3.333 ns   +2.721 ns     not named   controller ``select_q``
record gate enable, from the sequencer     +4.709 ns   +3.625 ns     not named   sequencer ``read_q2``
record ``fail_bit_q``                      +0.201 ns   +0.598 ns     +2.6 ns     controller ``inject_bit_q``
record ``fail_bit_q``, from the sequencer  +0.251 ns   +0.611 ns     +2.6 ns     sequencer ``inject_q2``
=========================================  ==========  ============  ==========  ===============================

At global route the BIST pins keep at least 1.2 ns, as the plan's model gave. The record is the thin endpoint.
Its cone is the expected-word decode, the mismatch and the 32-bit lowest-bit chain into ``fail_bit_q``, and the
chain alone takes about 2.9 ns, so the plan's 4.6 ns arrival was about 0.8 ns short. The same cone in release
2.0, from ``inject_address_q``, comes out at -0.172 ns placed and +0.463 ns at global route in release 2.0's own
layout, so the registered ``inject_now`` gains about 0.1 to 0.4 ns. The inject bit still comes straight from the
controller, as in release 2.0. If the record fails at sign-off, a lowest-bit tree in place of the chain is the
fix, with no register and no edge moved. No memory test endpoint is among the 36 endpoints under 0.3 ns at
global route. The one failing endpoint there is in the engine (``u_multiplier2.tree_sum_re_q[20]``, -0.061 ns),
against +0.139 ns in release 2.0's run, so that margin moved with the new placement.

Placement has two rules in the bit-slice script. The 39 sequencer registers take slots in a block of six a row
beside the controller, where the first placement put the controller's registers. Each record stands at the
middle of its wrapper's DOUT capture registers, in the rows beyond them. In this run the sequencer stands at
(710, 595) um, in the band about 0.9 mm west and 0.4 mm north of ``u_delay_ram``, its farthest macro. The
controller's registers end at (839, 642) um on average, about 170 um nearer the middle of the band than in
release 2.0's placement (968, 756). The clock tree moves each capture and record gate to the middle of its
registers, beside its macro, and the gate enables above are timed from there. The script stops if it finds no
record, no sequencer register or no controller register, and it stopped once when the sequencer's name was set
wrong. The slot report fails on a copy of the placed layout with one sequencer register (``address_q1[0]``)
moved by 50 um, and on one with one record register (``u_delay_ram``, ``fail_bit_q[0]``) moved by 50 um. Each
gives "registers over 10 um: 1", and the unchanged layout passes.

Risks
~~~~~

- Hold at the BIST pins (up to 1.38 ns for the address at the worst slew, slow corner). The broadcast adds wire and
  buffers to the launch beside the macro of release 2.0, so hold slack grows. At global route, fast corner, the
  worst hold at a BIST pin is +0.396 ns (``BIST_DIN``), against +0.202 ns in release 2.0's run.
- One sequence for the single-port and two-port macros. Only the local mapping differs, as before (1P: MEN =
  write or read on port A, 2P: A writes, B reads, one address net to both ``BIST_ADDR`` buses). A wrong mapping
  puts an operation on the wrong port or edge, which ``check_operations`` catches.
- INJECT and the first failing macro. Every selected record sees ``inject_now`` in the same cycle, so all
  selected macros fail at the first read of that address, and the controller's ``lowest`` gives the lowest
  number, as before. The records are still loaded at the compare edge, so ``first_macro_q`` sees the same cycles.
- Abort. A core reset clears the sequencer, records and controller through the test reset, so ``BIST_EN``
  falls at once. An APB reset or ``test_mode`` reaches only the sequencer as abort. It enters DRAIN, clears the
  read pipeline so that no later compare loads a record, and keeps ``BIST_EN`` one idle cycle. ``scan_en``
  forces ``BIST_EN`` to 1 and MEN, WEN and REN to 0 in each wrapper, after the broadcast, as before.
- Clock gating. Registers go from 6,446 to 6,295 (6,294 before ``inject_now`` was added), and the 154 on free
  clocks stay, so the gated share goes from 97.61% to 97.55%. The sequencer's gate opens as the engine's did
  (reset, start or not idle). A record's gate opens at reset, start or a compare of its macro, its only load
  cycles.
- Core reset alone in mid-traffic, APB reset alone, chirp boundaries: with no test running the sequencer is
  idle, ``BIST_EN`` is low, and nothing changes. First access after each reset: ``BIST_EN`` is low from edge
  3592, two edges before cycle 0, and low from the reset itself after a core reset.
- Leaving scan: the sequencer and ``select_q`` are undefined after shift, as the engines were, and the SoC
  asserts both resets (*Memory test*, Mode changes).

Tests
~~~~~

The memory test unit bench passes all 19 cases unchanged on the new RTL at 7.1428 ns and at 6.25 ns in
Verilator (``make -C tests/unit/memtest both``: hold 3 to 3592, reset to 3594, 3,584 operations from edge 6 to
3589, ``BIST_EN`` 5 to 3592), and in the four-state simulator at both periods (``four-state-both``). Its 13
left-out runs end on TEST FAIL at both periods. The control unit bench (``both``, with one sequencer and one
slice on its stand-in macro) passes at both grades, with the hold of 3,589 cycles. The locked bench passes all
12 runs at both periods (``make bench_periods``), the four-state check of the outputs after reset passes
(``make bench_xcheck``), the stream unit benches pass, and the synthesized netlist is equivalent to the RTL
(``make equivalence``).

====================================  ================================================================
risk                                  caught by
====================================  ================================================================
an edge moves (a pipeline stage)      ``check_hold`` and ``check_operations`` (every operation's edge,
                                      port, address, data and mask, each macro), locked bench hold plan
                                      (3, 3594) and done edge 3592, control bench ``memory_hold`` 3589
1P or 2P mapping, pattern decode      ``check_operations`` in ``pass``, the macro models' datasheet rules
select gating                         ``single`` (unselected macros take no operation, ``BIST_EN`` never)
compare, record, first macro          the 12 fault cases with reference prediction, ``two_faults``
INJECT, tie to the lowest macro       ``inject`` (select 11010, 6B bit 21), locked ``first_slot`` (FF,
                                      bit 31, all five)
abort by either reset                 ``abort``, locked ``reset_core``
``scan_en``, ``test_mode``            ``shift``, ``shift_start``, ``test_mode``, locked test pins run
functional access in a test           ``functional_idle_in_test`` in each wrapper
clock gating                          ``closed_gate_idle`` (sequencer), ``closed_gate_holds`` (record)
timing, placement                     the placed timing above, slot report, later the slack run
====================================  ================================================================

Each new assertion was seen to fail once on a mutated copy of the RTL in the unit bench:

=======================================  =============================================  ================
assertion                                mutation                                       case
=======================================  =============================================  ================
slice ``write_or_read``                  read also set in every write cycle             ``pass``
slice ``record_at_compare``              compare not gated by the macro's selection     ``single``
slice ``closed_gate_holds``              record gate opened only by a start             ``stuck_at_0``
sequencer ``closed_gate_idle``           DRAIN left after one cycle                     ``pass``
controller ``sequence_only_in_run``      abort leaves the sequence running              ``abort``
=======================================  =============================================  ================

``sequence_only_in_run`` is release 2.0's ``engines_only_in_run`` on the one busy bit. An ``inject_now``
registered one edge late (from ``address_q2``) is caught by ``inject`` (MTEST_RESULT 80156c01 in place of
80156b01). Equivalence and scan need no new entries: no register is duplicated, and the 39 sequencer
registers join the ``clk_core`` chains.


Registers that hold no information of their own
-----------------------------------------------

This part of the plan adds to three other changes: the histories in the frame buffer, the synthesis window at
the overlap buffer's read side, and the shared memory test sequence. The engine's complex multipliers and delay
lines stay as they are. We looked for registers that carry no information of their own. These are a carry-save
pair where one resolved word would do, a bit that is constant, a bit equal to another register, and a bit that
nothing reads. Every change keeps each unit's latency and the cycle in which every port sees every value.

We found them in two ways. First, we synthesized the two multipliers alone at 6.25 ns and at 5.0 ns (slow
library, 0.2 ns uncertainty, 5% late derate, no wires). Second, we synthesized the whole design once with the
project's synthesis script but without its register keep policy. The removed-register list of that run names
every register that synthesis proves constant, equal to another register or unread. With the keep policy the same
run gives release 2.0's netlist exactly (36,973 cells, 6,446 registers, met at 7.14 ns with 0.006 ns).

Every bit is counted against the register record of release 2.0's own synthesis, which keeps 6,446 registers
and already removes 50 unread ones. A bit on that list saves nothing, so these are not claimed:
``u_sequencer.hop_q[15:3]`` (13), ``u_window.window_re_q`` and ``window_im_q`` bits 1:0 (4), the window
multipliers' ``out_product[1:0]`` (4), ``u_spectrogram.spectrum_mask_re_q`` and ``spectrum_mask_im_q`` bits 1:0
(4), ``u_ridge_tracker.track_status[82]`` (1), and bit 0 of every ROM multiplier's tree sum.

The changes
~~~~~~~~~~~

*ROM multipliers (candidate 1a, built).* Only ``total[30:15]`` leaves the final adder, and bits 14:0 only carry
into bit 15. The first cycle adds bits 14:0 of the tree's sum and carry words with a Sklansky carry tree and
registers the carry out beside bits 30:15 of both words. The second cycle is a 16-bit Sklansky adder with that
carry as its carry in. Each multiplier keeps 33 registers after the tree in place of 60, and ``out_product`` is
the same word in the same cycle for every operand pair.

*Candidate 1b (tried, dropped).* It resolves the whole product in the first cycle and registers 16 bits, so the
first cycle holds the tree and a 31-bit adder. In the placed design at 6.25 ns the window missed by 1.87 ns on
that path (table below), so 1a is built and 1b is not.

*Tracker multiplier (candidate 2a, built).* The parameter ``ADDEND_MASK`` (32 bits, all ones by default) names
the addend bits that can be set, and only those are registered. The others are constant zero in the tree, not
registers. The tracker's addends are 0, 128, 2^16 and 2^17, so its instance takes 32'h0003_0080 and keeps bits 7,
16 and 17. That setting belongs to the tracker's own change. The carry bits of stage 2 that can be one follow
from the bits that each tree row can hold, reduced in the tree's groups of three, and only those are registered.
That is all but bits 0 and 1 by default and all but bits 0 to 3, 5 and 6 with the tracker's mask.
``stage1_multiplier[20]`` was a literal zero and goes. ``stage1_single[0]`` and ``[23]`` are loaded with
``stage1_triple[0]`` and ``[25]`` from the same operand at every edge, so the copy of X keeps bits 22:1.
``stage1_multiplier[18]`` stays. It is zero only because the reciprocal table never sets bit 18, which is a
property of the tracker and not of the multiplier, and one register does not justify a second mask at the
tracker. Candidate 2b is not built.

*Other bits (candidate 2c, built where release 2.0 still keeps them).*

============================  ====  =====================================================================
unit                          regs  bits and why
============================  ====  =====================================================================
u_ridge_detect                9     ``a_abs_re`` and ``a_abs_im`` bits 1:0, ``b_magnitude[0]``, the same
                                    magnitude bit in ``c_key`` and the three ``held_key`` (zero, because the
                                    engine's low bits are zero at width 14)
u_spectrogram                 4     write word bits 1:0 and 17:16 (the engine's low bits)
u_window                      3     ``window_rom_q[15]`` and ``window_rom_triple_q[17]`` (the window stays
                                    below 1.0), ``window_rom_triple_q[0]`` (equal to ``window_rom_q[0]``)
============================  ====  =====================================================================

The detector and the spectrogram take ``ENGINE_WIDTH`` from the top, as the engine does. Below 16 the engine's
output has 16 - ``ENGINE_WIDTH`` zero low bits, and the magnitude one fewer, because its minor half is shifted
down. At 16 and 18 no bit is dropped. The detector's key is the magnitude without its zero bits above the bin,
so one unsigned compare still orders it. An assertion in each unit checks that the dropped bits of the engine
output are zero. The window's three bits come from its ROM, and an assertion checks them in every cycle.

The run without the keep policy also removes 16 gather bits (frame buffer 5, raw delay 3, spectrogram 8), which
release 2.0 already drops as unread, and two spectrum strobe copies, which the architecture keeps. We found
nothing removable in u_apb_regs, u_config_sync, u_overlap_add, u_subtract, u_stream_in, u_frame_buffer or
u_raw_delay outside the gather registers. Their configuration copies serve the pending and per-unit switch rule,
and the transfer registers are architectural.

The tracker's 12 other bits (``fit_slope``, ``fit_start_value`` and the ``track_status`` sign copies), the 7 bits
of u_synthesis, which leaves with the synthesis window change, and the sequencer are not part of this change.
Neither are the engine's ``out_re`` and ``out_im`` bits 1:0, which load zero at width 14 and are 4 more constant
registers that release 2.0 keeps.

Schedule
~~~~~~~~

No macro port, address or slot phase changes. Each multiplier keeps its cycles, as shown below, where n is the
cycle in which the operands are in their registers.

=========================  ==========================  ==========================  ============================
multiplier, cycle          release 2.0 register        release 2.1 register        visible at the port
=========================  ==========================  ==========================  ============================
ROM, n+1                   tree sum 31, carry 30       sum 16, carry 16, carry 1   nothing
ROM, n+2                   ``out_product`` 16          ``out_product`` 16          equal word, same cycle
tracker, n+1               single, triple, mult, add   29 constant bits out (a)    nothing
tracker, n+2               sum 32, carry 32            6 zero carry bits out (a)   nothing
tracker, n+3               ``product`` 32              ``product`` 32              equal word, same cycle
=========================  ==========================  ==========================  ============================

(a) with the tracker's mask. The tracker's update and fit windows (about 30 and 20 spare cycles) are unchanged.

Registers
~~~~~~~~~

Counted against release 2.0's register record. The built column is the record of this change's synthesis.

=====================================  ==============  ======  ===========================================
candidate                              plan, reviewed  built   note
=====================================  ==============  ======  ===========================================
1a, window (two multipliers)           -54             -54     74 to 47 each, ``out_product[1:0]`` unread
1a, overlap-add (one multiplier)       -27             -27     the same module once the synthesis window
                                                               change uses it, not measured here
1a, u_synthesis (two multipliers)      not claimed     -54     leaves with u_synthesis
2a, tracker multiplier                 -39             -38     199 to 161, ``stage1_multiplier[18]`` stays
2b                                     -26             0       not built
2c, tracker                            -12             0       not part of this change
2c, detector, spectrogram, window      -16             -16
total claimed                          -174            -135    -8,573 um2 at 63.504 um2 a register
=====================================  ==============  ======  ===========================================

Until the tracker's instance sets its mask, 2a removes 5 registers (``stage1_multiplier[20]``, the two copies
of X and carry bits 0 and 1). The whole design then has 6,317 registers, against 6,446.

Area
~~~~

Measured with the area table on this change's synthesized netlist (registers at the scan flop's area, logic
by the unit that it feeds). The tracker with its mask was synthesized once as a trial, with only its instance
changed.

=====================================  ===========  ===========  ==========
unit                                   release 2.0  release 2.1  um2
=====================================  ===========  ===========  ==========
u_window                               34,737       29,811       -4,926
u_ridge_detect                         22,439       21,279       -1,160
u_spectrogram                          17,912       17,770       -142
u_ridge_tracker, with its mask         112,732      108,234      -4,498
u_synthesis (not claimed)              38,511       34,073       -4,438
cells, as built (default mask)         703,127      692,126      -11,001
cells, with the tracker's mask         703,127      687,795      -15,332
=====================================  ===========  ===========  ==========

As built the starting utilization is 56.88%, and 56.66% with the tracker's mask. Other units move by up to
about 400 um2 between the two syntheses, which is synthesis noise, not this change. After placement at
6.25 ns the cells take 760,858 um2 against 774,116 um2 for release 2.0 (placement stage, before the clock
tree). The claim for release 2.1 is the window, detector, spectrogram and tracker rows (-10,726 um2 measured,
of which -6,858 um2 are registers) and the overlap-add multiplier, about -2,200 um2 by half of u_synthesis's
measured saving, about -12,900 um2 in all. The reviewed plan counted -174 registers, about -11,050 um2
of registers alone. Keeping the lower carry as a plain sum, which synthesis may build as it likes, measured
about 500 um2 smaller over the four multipliers, but we keep the Sklansky adder that the engine note names
for the final adder.

Timing
~~~~~~

Synthesis at the project's settings (mapped at 7.14 ns with 1.2 ns setup uncertainty, so 5.71 ns is
required) gives these arrivals into the first-cycle registers, with ideal clocks, wires by fan-out and no
repair. The placed figures are slacks at
6.25 ns after placement (slow corner, 5% derate, ideal clocks, 0.2 ns uncertainty).

==========================================  ===========  ===========  ===========
path                                        release 2.0  1a (built)   1b (tried)
==========================================  ===========  ===========  ===========
window first cycle, synthesis arrival       5.99 ns      6.25 ns      6.32 ns
u_synthesis first cycle, synthesis arrival  6.73 ns      6.25 ns      6.51 ns
window first cycle I, placed slack          -0.051 ns    -0.012 ns    -1.873 ns
window first cycle Q, placed slack          +0.236 ns    +0.105 ns    -0.223 ns
window second cycle, placed slack           +0.236 ns    +0.986 ns    +4.972 ns
u_synthesis first cycle, placed slack       -0.042 ns    +0.122 ns    -0.576 ns
design WNS, placed                          -0.352 ns    -0.331 ns    -1.873 ns
design TNS, placed                          -7.56 ns     -10.90 ns    -31.37 ns
==========================================  ===========  ===========  ===========

The 1a window path (Booth selection, the tree and the 15-bit carry) arrives 0.26 ns later than release 2.0's tree
path in synthesis, but after placement its worst slack is within 0.13 ns of release 2.0's on each component, and
the engine's multipliers stay the worst paths. The TNS of the 1a layout grew on engine, spectrogram mask and
memory test paths that this change does not touch, from a different placement. It must be read again after the
clock tree and repair.

Risks
~~~~~

- Bit-slice slots. The new ROM multiplier registers take slots by the existing rules. ``upper_sum_q`` and
  ``upper_carry_q`` have 16 bits and carry the weight of product bit k in bit k, so their bit k stands in band 2k
  (I) or 2k + 1 (Q), beside ``out_product[k]``. ``lower_carry_q`` takes a slot by the feeds rule. The placement
  gave 3,987 registers in slots (release 2.0 4,098, that is -108 tree registers and -3 ROM bits), 31 columns, 459
  at memory pins, by rule memory 39, feeds 247, output 13 and unit 50. The columns are 1,176 um wide packed
  (1,229 um before). The slot report after routing is still to be run.
- Scan and clock gating. The removed registers leave their chains, which are stitched again by location. The
  gated share goes from 97.61% to 97.56% as built (97.55% with the tracker's mask), with the same 154 registers
  on free clocks.
- Resets and leaving scan. Every removed bit is zero at reset, or equal to its twin at reset. The constant bits
  do not depend on the state. The copies of X in the tracker multiplier and the window's ROM bit 0 load from the
  same word at the same edge as their twins, so they are equal at reset and after the first edge. The detector's
  and spectrogram's bits rest on the engine's output register, whose low bits clear at reset and load zero at
  every edge. The APB reset touches none of them, and a core reset alone in mid-traffic clears all of them as it
  does today.
- Engine width. The detector and spectrogram must get ``ENGINE_WIDTH`` from the top, or they drop bits that the
  engine sets. Their assertions fail in simulation if they do not.
- Chirp boundaries, the first access after each reset and the memory test are untouched, because no macro port or
  handshake register changes.

Tests
~~~~~

- The ROM multiplier bench checks 4,394,787 products: 483 corner pairs, 200,000 random pairs, and every window
  value with its stored 3X against all 65,536 data words, which is every operand pair that the window, the
  synthesis unit and the overlap-add present. With the lower carry tied to zero 525,394 products fail, and
  with a wrong 3X 146,757 fail.
- The tracker's multiplier bench runs a second multiplier with the tracker's mask on its four addends and on
  random addends inside the mask. With an addend bit outside the mask, ``addend_inside_mask`` fires and
  2,858 products fail. With one carry bit too few in ``CARRY_MASK``, ``carry_inside_mask`` fires and 5,645
  products fail.
- The spectrogram bench runs at widths 14 and 18 with the engine's low bits at zero. With the low bits set
  at width 14, ``engine_low_bits_zero`` fires. The tracker bench drives every bit of a 16-bit spectrum, so it
  builds the detector at width 16. At width 14 the detector's ``engine_low_bits_zero`` fires on it. With a
  window ROM entry whose 3X has the wrong bit 0, ``rom_bits_implied`` fires in the datapath bench.
- Equivalence with the project's flow, each unit in a wrapper that renames its clock, synthesized and proved
  against release 2.0's unit and against its own RTL: the tracker multiplier at its default mask, the tracker
  with the mask and the new multiplier, the window with release 2.0's ROM multiplier, and the detector and the
  spectrogram with the engine's two low bits tied to zero. All pass. Without that tie the detector is found
  not equivalent. The ROM multiplier's split registers have no one-to-one partner, and the checker finds no
  relation for them, so its bench is its proof.
- The unit benches, the locked bench at 7.1428 ns and 6.25 ns (24 runs), and the equivalence of the
  synthesized netlist to the RTL pass.
