round-trip-01: all-pass round trip over full-scale inputs with steady tones
===========================================================================

The specification gave the all-pass round trip of window, forward transform, inverse, synthesis and overlap-add
as 52 units of the 16-bit output at ``ENGINE_WIDTH`` 14 and 15 at 16. Those figures are the largest error of
the model check's one random input (``test_all_pass_round_trip_restores_the_input``, seed 13). Steady tones
err by more, so we measured the chain over a stated set of full-scale inputs at widths 14, 16 and 18, with the
reference model of commit 70e877c and every bin passed.

Each input is 768 samples (24 hops). Every frame goes through ``datapath.window_frame``, ``fft.fft_frame``
forward and inverse at the width under test with no mask, and ``datapath.synthesize``, and hops 1 to 22 are
overlap-added (``datapath.overlap_add``). The error is the largest absolute difference between the estimate and 16 x raw, over I and Q.
Samples are rounded and clipped to [-2048, 2047].

The set:

- the model check's random input (uniform over the 12-bit range, NumPy ``default_rng(13)``);
- 210 pairs of steady tones on whole bins: amplitudes 1,000 and 950 on the 12-bit scale, first tone at bins -30
  to 30 in steps of 3, the second 5, 10, 15, 20 or 25 bins above it, random phases and Gaussian noise of 60 on
  each component, two seeds each (``default_rng(s + 100 (bin + 40) + separation)``, s = 1, 2);
- 1,300 pairs of steady tones at random frequencies: the first tone uniform in [-32, 32) bins, the second 5 to
  25 bins from it on either side, random phases, the same amplitudes and noise (``default_rng(5000 + k)``,
  k = 0 to 1,299);
- single tones of amplitude 2,047 at bins 0, 3.5, 10.25, -17 and 31.

================================  =======  =======  =======
largest error, units of 16 bits   14       16       18
================================  =======  =======  =======
random input (model check)        52       11       11
tone pairs on whole bins          64       16       12
tone pairs at random frequencies  77       22       16
single tones at 2,047             47       13       10
whole set                         77       22       16
================================  =======  =======  =======

The median over the 1,300 random pairs is 48 at 14 bits, 13 at 16 and 10 at 18. The worst case at 14 bits is a
pair at bins 31.49 and 51.51 (seed 6058). These are the worst over the set, not a bound that holds for every
full-scale input, and a larger set can find a larger error: at 14 bits the worst grew from 64 on whole bins to
69 after 300 random pairs and 77 after 1,300.

The model check's figure at 16 bits is now 11, not the 15 that run width-01 recorded. Width 16 misses the
check's bound of 16 on steady tones too (22), and only width 18 meets it over this set. The listed miss against
the bound stays as it is, and the documents now give the figures above. The computation was run outside the
repository and is not kept as a check, because the model check already holds the arithmetic to the RTL.
