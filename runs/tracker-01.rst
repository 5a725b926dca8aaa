tracker-01: crossing ridges and chirp boundaries, before and after the tracker rules C1 and C2
==============================================================================================

A review of the frozen design found two cases in which the tracker loses a ridge (Design review, C1 and C2).
We wrote a bench case for each from the specification and judged it twice: on the model and RTL at the RTL
freeze (commit e09618f, run from copies of both), and on the changed ones.

The ``tracking`` bench run holds both. Its first four chirps each carry two ridges of different slope that cross
in mid-chirp. The other eight form four pairs whose chirps meet inside a frame, with a strong ridge that ends with
the first chirp. Every chirp uses threshold 1500, gate width 5, mask width 3, miss limit 3, alpha 144 and beta 56.
The generator (``make vectors``) judges the model's mask lines against each ridge's true bin, taken from the
signal definition, and stops on a miss.

Before
------

Written with the model at the freeze, the crossing check failed in all four chirps, each three frames after its
crossing::

   crossing: chirp 1, frame 18 (crossing + 3): ridge 1 at bin 3.0 lies on no mask line
   crossing: chirp 2, frame 38 (crossing + 3): ridge 1 at bin 3.5 lies on no mask line
   crossing: chirp 3, frame 57 (crossing + 3): ridge 1 at bin 25.9 lies on no mask line
   crossing: chirp 4, frame 77 (crossing + 3): ridge 1 at bin -20.5 lies on no mask line

From each crossing on, both tracks took the stronger peak and both slots stayed open, so the weaker ridge
appeared only as a free-search peak with no slot to open. At every chirp boundary a line of the new chirp stood
on the old ridge: in two frames for the first, second and fourth pair and in three for the third, where the new
chirp's second ridge was also unmasked in one of its eight full frames.

The RTL at the freeze was bit-exact with that model on both cases in Verilator and in the four-state simulator,
so the fault was in the rules, not in their implementation.

Fix
---

- C1. A ridge feeds one track at most. When both gates report peaks at one bin or at neighbouring bins, the
  track with the smaller residual keeps its peak (track 0 on equal residuals) and the other coasts and counts a
  miss.
- C2. In a frame with ``new_chirp`` the closing tracks' gates still fence the free search, and each closing
  track leaves a held gate on its prediction for the next frame, which fences that frame's free search only.

The first version of C1 took only peaks at the same bin. With the ``crossing`` chirps regenerated over 20 noise
seeds at gate widths 3 to 7, a weak track still followed the strong ridge in 20 of 400 chirps, because one
ridge topped two neighbouring bins that fell into different gates. With neighbouring bins counted as one ridge,
none of the 400 did.

After
-----

=======================================  ========================  ================================
check                                    before                    after
=======================================  ========================  ================================
crossings with both ridges masked        0 of 4                    4 of 4, from crossing + 1
  after the crossing
boundary pairs with a line on the old    4 of 4                    0 of 4
  ridge
full frames of the new chirps unmasked   1 of 32                   0 of 32
=======================================  ========================  ================================

The twelve bench runs pass bit-exact in Verilator on the changed RTL, and the tracker unit bench passes with 302
frames (29 shared and 2 neighbouring peaks, 7 new-chirp frames and 7 searches fenced). The tracker's directed
model checks failed on the model at the freeze (26 failures) and pass now. Synthesis grew from 33,409
cells (routed-01) to 33,942 (routed-02), and the outline stays as frozen.

Still open: the track that loses a shared peak gets no second choice, so a weak ridge that crosses a strong one
slowly can close its track and is opened again by the free search once the ridges part. A ridge of a new chirp
inside the old chirp's gates opens its track up to two frames late. Neither was seen in the case.
