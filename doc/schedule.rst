Hop schedule
============

The core runs on a fixed time base. The sequencer counts clk_core cycles from the release of the core
reset: a slot is four cycles, a hop is 32 slots (128 cycles), and the hop cycle is
``{slot, slot_phase}``. Each unit derives its read, write and load cycles from these counters. No unit
waits for another, and all samples take the same path through the same cycles. The engine latency below
is the package value ``ENGINE_LATENCY`` = 75 cycles, and every figure that depends on it is marked (L).

Cycle numbers are hop cycles (0 to 127) of the hop named. A register "at cycle x" shows its new value
during cycle x, so it was loaded at the edge that ends cycle x − 1.

Time base and input
-------------------

Cycle 0 shows slot 0, phase 0 of hop 0. A beat presented in cycle 4k + p (slot k, phase p) is held and
enters the grid as sample n = k + 1, which occupies slot n of the grid with its phase p. A beat in
phase 3 goes straight into the sample register. A second beat in the same slot is dropped and sets
the sticky ``beat_overflow`` bit.

The sample register carries valid, last, start, inside and the phase for the whole of slot n. An empty
slot carries zero data with valid, last, start and phase cleared, and inside set only between a start
and a last sample. The configuration request is a one-cycle pulse in phase 0 of slot n when sample n
is a chirp start and the previous chirp start (any, whether it loaded a set or not) lies at least
``CONFIG_HOLD_SLOTS`` = 256 slots earlier. There is no previous start after the reset, so the first
chirp always asks.

Forward pass
------------

The forward pass of frame f runs in hop f + 2. Point j (sample 32f + j) takes these cycles:

==========================================  =========================================
stage                                       hop cycle of point j (hop f + 2)
==========================================  =========================================
frame buffer read, port B                   j − 7 (hop f + 1, cycles 121 to 127, for j < 7)
macro read data                             j − 6
capture register at the pins                j − 5
gather register                             j − 4
window sample and ROM registers             j − 3
multiplier carry-save register              j − 2
multiplier product register                 j − 1
window output register, engine input        j
engine output, point p (bit-reversed)       75 + p (L), that is 75 to 127 and 0 to 10 of hop f + 3
spectrogram write register, macro write     76 + p (L)
==========================================  =========================================

The frame summary (``any_valid``, ``new_chirp``, ``inside_end``) is loaded with the gather of point 63
and holds from hop cycle 60 of hop f + 2 to hop cycle 59 of hop f + 3, which covers the whole forward
output of the frame. The engine output of frame f is written to bank f mod 2 at ``{f[2:1], index}``.

Inverse pass
------------

The inverse pass of frame f runs in hop f + 5. Bin k takes these cycles:

==========================================  =========================================
stage                                       hop cycle of bin k
==========================================  =========================================
mask lines of frame f latched (tracker)     edge ending cycle 56 of hop f + 5
spectrogram read, port B                    60 + k
macro read data                             61 + k
capture register                            62 + k
gather register                             63 + k
mask decision and mask register             64 + k, the engine input
engine output, point p                      11 + p of hop f + 6 (L)
overlap write register, macro write         12 + p (L), that is 12 to 75 of hop f + 6
==========================================  =========================================

The overlap buffer keeps the saturated inverse output x(f, p) as it leaves the engine, and the synthesis
window is applied when it is read (Reconstruction, below).

The mask decision uses the tracker's line registers directly in cycles 63 to 126. Bin k passes line i
when ``(k − centre + width) mod 64 <= 2 width``, which equals the folded distance rule for every width
up to 31.

Reconstruction
--------------

Sample n = 32g + m (m = 0 to 31) is rebuilt from syn(g, m) = round(x(g, m) w[m]) and
syn(g − 1, m + 32) = round(x(g − 1, m + 32) w[m + 32]), each component rounded half up. One ROM
multiplier forms the four real products of a sample in consecutive cycles. Its cycles, counted in slots
of the grid and phases within them:

==========================================  ===================================================
stage                                       slot, phase
==========================================  ===================================================
raw delay write                             n, phase 2
overlap read of x(g, m), the head           n + 252, phase 0
raw delay read                              n + 252, phase 1
overlap read of x(g − 1, m + 32), the tail  n + 252, phase 2
macro read data, capture of the raw sample  n + 252, phases 2 and 3
overlap gather of the head word             n + 252, phase 3, to n + 253, phase 0
overlap gather of the tail word             n + 253, phases 1 and 2
raw gather, held for the slot               n + 253, phases 0 to 3
data and ROM operand registers              head I, head Q, tail I, tail Q, loaded at the ends of
                                            n + 252, phase 3, to n + 253, phase 2
multiplier tree register                    one cycle after its operands
multiplier product register                 head I in n + 253, phase 2, head Q in phase 3, tail I
                                            in n + 254, phase 0, tail Q in phase 1
subtractor raw register                     loaded at the end of n + 253, phase 2
I estimate register                         head loaded at the end of n + 253, phase 2, tail
                                            added at the end of n + 254, phase 0
Q estimate register                         head loaded at the end of n + 253, phase 3, tail
                                            added at the end of n + 254, phase 1
difference register                         loaded at the end of n + 254, phase 2
output register, with saturation            loaded in the cycle before phase p
output beat                                 n + 255, phase p
==========================================  ===================================================

A beat in cycle c = 4(n − 1) + p thus leaves in cycle 4(n + 255) + p = c + 1024, in the same phase. The
subtractor takes the pending bypass bit when a start sample loads its raw register, at the end of
phase 2 of slot n + 253. The I estimate is final in phases 1 and 2 of slot n + 254 and the Q estimate in
phases 2 and 3, so the difference register takes both in the only cycle in which both are final. The
next sample's head product is loaded into the I estimate at the same edge.

The overlap reads are decided in the cycle before them, in phase 3 of slot n + 251 and phase 1 of slot
n + 252, before the raw sample's valid bit has left the delay. Each ring frame of the overlap buffer
therefore has a live flag, loaded at the end of the frame's write hop with whether the frame had a valid
sample. A read is made when its frame is live and not older than the reset. A valid sample makes both of
its frames live, so every read that its estimate needs is made. An invalid sample in a live frame is read
too, and the subtractor drops its estimate, so its difference is zero.

The operand registers take the gather's I half in phases 3 and 1 and its Q half in phases 0 and 2, with
the ROM index ``{(hop_cycle + 1)[1], (hop_cycle + 1)[6:2] + 3}`` (w[m] for the head, w[m + 32] for the
tail). The gather is zero unless it holds a read word, and the ROM operand is cleared with it.

Cycle budgets
-------------

Tracker chain (L). The last bin of frame f leaves the engine in hop cycle 10 of hop f + 3, and the gates
for frame f + 1 must stand at its first bin, hop cycle 75 of hop f + 3, 65 cycles later. The tracker
plans them within 50 cycles of the last bin, which leaves 15. The fit through frame f + 1 masks frame f.
Frame f + 1 leaves the engine by hop cycle 10 of hop f + 4, and the lines are latched at the edge ending
hop cycle 56 of hop f + 5, 174 cycles later. The spectrogram first uses the lines in hop cycle 63, so
``MASK_LATCH_CYCLE`` could move as late as 62.

Reconstruction chain (L). The last overlap write of frame g is in hop cycle 75 of hop g + 6. The first
read of frame g, the head of sample 32g, is in hop cycle 112 of hop g + 7, and that sample leaves in
hop cycle 124 to 127 of hop g + 7. From the last write to the first output beat are 177 cycles, of which
the read side uses 12, so 165 cycles of slack remain.

Every stage added to the engine moves both budgets by one cycle. A stage added after the engine output
comes out of the reconstruction slack, and a stage in the engine, detector, tracker or spectrogram read
comes out of the tracker budget. The schedule holds for an engine latency of 64 to 124 cycles, which an
assertion in the spectrogram checks.

Memories
--------

===================  ========================================  ==========================================
instance             port A                                    port B
===================  ========================================  ==========================================
``u_frame_ram``      sample n at n mod 128, phase 1 of slot n  64 points a hop, frame h − 2 in hop h,
                     history word 128 + p at hop cycle 23 (L)  history words at cycles 57 to 72 and 89
                                                               to 104
``u_spectrum_ram0``  forward output of even frames             inverse read of even frames
``u_spectrum_ram1``  forward output of odd frames              inverse read of odd frames
``u_overlap_ram``    64 words a hop, frame h − 6 in hop h      two words a slot, frames h − 9 to h − 7
``u_delay_ram``      write in phase 2 (single port)            read in phase 1
===================  ========================================  ==========================================

No port reads a word that the other port writes in the same cycle:

* the frame buffer reads samples at least 15 slots older than the one being written, and its history
  words (128 to 143) lie above the ring, with reads only after the update's write;
* the spectrogram reads bank (h − 5) mod 2 while the forward output of hop h goes to the other bank, and
  the tail of the previous forward output (hop cycles 0 to 11) ends before the reads start;
* the overlap buffer writes frame h − 6, whose quarter {f[1:0]} no read of hop h touches.

Each wrapper holds an assertion of this rule.

Words from before the reset
---------------------------

Each ring compares the age of a word with the hops or slots since the reset and reads nothing for a word
written before it, which returns zeros with all flags cleared:

================  ============================================================
ring              read only when
================  ============================================================
frame buffer      frame f = h − 2 ≥ 0 at the engine slot's hop h
spectrogram       frame f = h − 5 ≥ 0, and frame f had a valid sample
overlap buffer    frame g ≥ 0 for the head, g − 1 ≥ 0 for the tail, and the frame is live
raw delay         slot t ≥ 252 since the reset (sample t − 252 ≥ 0)
================  ============================================================

Every access has a fixed place in the schedule, but an access whose result is known is not made:

- The frame buffer and the raw delay keep a flag for each hop of their ring, set when the last write pass
  over that hop wrote a nonzero word. A zero word is not written into a hop whose flag is clear, since the
  word there is zero already, and such a hop is not read, since the gather of a skipped read gives the same
  zero word. The flags are set by the reset, because the content is unknown, so the first lap is written in
  full. A frame buffer word holds the inside flag, so an empty slot inside a chirp is not a zero word.
- The spectrogram does not write the forward output of a frame without a valid sample, which no inverse pass
  reads, and the overlap-add does not write the inverse output of a frame that was not active, which no read
  uses, since that frame's live flag is clear.

Assertions in every simulation check that each skipped word is one that no later read takes. An idle block
thus makes no memory access at all, once each ring has been written for one lap after the reset.

Clock gates
-----------

Each datapath unit has an activity gate, open while a valid sample or an active frame is in its pipeline
and for the cycles it takes every register to load the zero that follows. Invalid samples carry zero data
and idle frames have all-zero spectra, so a closed unit holds what it would hold ungated. The engine has
one such gate for each of its nine segments (*FFT engine*, Clock gates). The gates are also open during the
core reset. Every other register loads behind a gate on its own load enable (*Sunbird-RIC specification*,
Clock gating). The memory clock pins are not gated.

============  ===========================================  ============================
unit          open while                                   after the last live input
============  ===========================================  ============================
window        a valid point is at the gather               4 cycles
spectrogram   an active frame's bin is at the gather       1 cycle (mask register)
overlap-add   an overlap read is made                      9 cycles after a tail read
subtractor    a valid sample is at the delay output or     up to 8 cycles
              in any of its stages
engine        an active frame passes a segment (nine       D + 2 cycles a stage, 3 a
              segments)                                    multiplier, 2 the output
============  ===========================================  ============================
