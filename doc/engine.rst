FFT engine
==========

The engine ``ric_fft_engine`` is a 64-point radix-2\ :sup:`2` single-path
delay-feedback pipeline with decimation in frequency. It takes one point per
cycle in natural order and gives one point per cycle in bit-reversed order,
with ``out_index`` carrying the natural index of each output point. Forward and
inverse frames follow each other with no gap. The inverse is computed as
swap(FFT(swap(x))), so the engine exchanges I and Q at its input and output for
inverse frames and otherwise runs the same datapath, without the halving of the
forward butterflies.

Ports
-----

================  =====  ==================================================
port              width  meaning
================  =====  ==================================================
``clk``           1      ``clk_core``
``rst_n``         1      asynchronous core reset, active low
``scan_en``       1      opens every segment gate
``in_start``      1      first point of a frame
``in_inverse``    1      mode of the frame, read with ``in_start`` only
``in_active``     1      the frame can hold a nonzero point, read with
                         ``in_start`` only; a frame without it must carry
                         zeros
``in_re``         16     input I, natural order
``in_im``         16     input Q
``out_start``     1      first output point of a frame that had ``in_start``
``out_inverse``   1      mode of the frame at the output
``out_index``     6      natural index of the output point
``out_re``        16     output I, saturated
``out_im``        16     output Q, saturated
================  =====  ==================================================

All outputs come from flip-flops. The parameter ``ENGINE_WIDTH`` (default from
the package, legal 14 to 18) sets the base word width. The block is built at 14,
chosen by placed cell count (the specification, Function and arithmetic); the tables below
are given at W = 16 and shift by W - 16 bits.

Structure
---------

Six butterfly stages with feedback delays 32, 16, 8, 4, 2 and 1 form three
radix-2\ :sup:`2` pairs. In every stage the first half of each group of
``2 * delay`` points fills the delay line while the line empties the
differences of the previous group. The second half forms sum and difference,
sends the sum on and stores the difference. The second stage of each pair
multiplies its later operand by -j in the second half of every group of
``4 * delay`` points. This rotation exchanges I and Q and swaps the sum and
difference of Q, so it is exact and needs no adder.

Two complex multipliers follow stages 2 and 4. A point at stream position
``p`` (0 to 63, counted at the multiplier input) is multiplied by:

* after stage 2: W\ :sup:`n(k1+2k2)` with ``n = p[3:0]``, ``k1 = p[5]``, ``k2 = p[4]``;
* after stage 4: W\ :sup:`4n(k1+2k2)` with ``n = p[1:0]``, ``k1 = p[3]``, ``k2 = p[2]``.

W\ :sup:`k` is exp(-2 pi i k / 64), stored as ``c`` and ``s`` in Q1.15 with
the rounding of the package rules (``c = 32767`` for k = 0). Every point passes
both multipliers, W\ :sup:`0` included, and the model forms the same
products: ``re = (x_re*c - x_im*s + 2^14) >> 15`` and
``im = (x_re*s + x_im*c + 2^14) >> 15``.

Pipeline and latency
--------------------

Each butterfly stage takes its delay plus one cycle (the result register),
and each multiplier two cycles. The offsets below count from the input
register.

==============  ======  =============  =================
unit            delay   offset (in)    result register
==============  ======  =============  =================
input register  --      --             0
stage 1         32      0              33
stage 2         16      33             50
multiplier 1    --      50             52
stage 3         8       52             61
stage 4         4       61             66
multiplier 2    --      66             68
stage 5         2       68             71
stage 6         1       71             73
output          --      73             74
==============  ======  =============  =================

With the input register in front, ``out_start`` follows ``in_start`` by
**75 cycles**, and ``ENGINE_LATENCY`` in the package holds this value.
The engine checks it against its offsets with an assertion.

Frame control
-------------

A 6-bit counter follows ``in_start`` and gives the position of the point in
the input register. Each stage and multiplier decodes its position from it
by subtracting its offset, one cycle ahead of use:

* the butterfly select is position bit ``log2(delay)``;
* the rotation select is the next bit up, in stages 2, 4 and 6;
* the twiddle ROMs are addressed by the multiplier position.

The mode of a frame travels stage by stage in single registers on the free
clock. When the first point of a frame reaches a stage, the stage takes the mode
from the stage before it. Stages are less than 64 cycles apart, so the earlier
stage still holds the same frame. Each stage loads the mode into its select
register (butterfly, mode, rotation), which is duplicated once for each group of
eight bit slices of I and again of Q, and carries ``(* keep *)``. Stage 1 takes
its mode straight from ``in_inverse`` in the cycle of ``in_start``. A start mark
travels the same way, so a 64-cycle slot without ``in_start`` leaves with
``out_start`` low. The output mode, start and index come from these free
registers, so the engine reports every frame whether its gates are open or not.

Only the first ``in_start`` after reset may come at any phase of the counter.
Points that are in later stages at that moment belong to no frame, and their
outputs are not marked.

Clock gates
-----------

The engine has nine segments, each behind a ``ric_frame_gate``: stages 1 to 6
(stage 1 with the input register), the two multipliers with their twiddle
registers, and the output data register. A segment takes the activity mark of
a frame from the segment before it when the frame's first point reaches it,
as the mode does, and stage 1 takes it from ``in_active``. The gate opens in
the cycle before the first point of an active frame, so the selects load with
the frame, and stays open while that frame passes and for a flush after the
next frame start:

==================  =============  ============================================
segment             flush cycles   why
==================  =============  ============================================
stage with delay D  D + 2          the next frame's first D points push the
                                   last D differences out, and one more cycle
                                   loads the zero sum
multiplier          3              tree and product register
output register     2              one conversion
==================  =============  ============================================

Inside a chirp every forward frame is active and the inverse frames are active
whenever a mask line is set, so the engine stays fully occupied. Its gates close
between chirps, after a core reset, and in a stage's half of a frame once the
frame before it has left. An inactive frame carries only zeros, so a closed
segment holds zeros, and a free clock would load zeros too. The multiplier tree
registers hold either their reset value or the fixed pattern of zero data, and
both give a zero product. Assertions check in every simulation that a closed
segment holds zeros (stages, input register) or the value it would load
(multipliers, output register). The frame buffer marks a forward frame active
when a valid sample was written in its two hops, and the spectrogram marks an
inverse frame active when its frame had a valid sample and a mask line is set.

Arithmetic
----------

* Forward butterflies compute ``(a + b + 1) >> 1`` and ``(a - b + 1) >> 1``,
  inverse butterflies ``a + b`` and ``a - b``. The sum is formed one bit wider
  than the stage word, and the forward result is its upper part.
* Each twiddle product sums both real products in one carry-save tree and
  rounds once, ``(p1 + p2 + 2^14) >> 15``. The I product takes ``-x_im * s``
  by negating the Booth digits of ``x_im``, so the ROM holds ``s`` only.
* For ``ENGINE_WIDTH`` above 16 the input gains zero fraction bits and the
  output is rounded half up to 16 bits. It then saturates to
  [-32768, 32767], as at 16. Below 16 the input is truncated (arithmetic
  shift), and the output saturates to the engine word and is then shifted
  up, so it lies in [-32768, 32768 - 2^(16 - ENGINE_WIDTH)]
  ([-32768, 32764] at 14).

Word widths
-----------

``model/widths.py`` tracks every stage output as a linear form in the 128
input components, plus an interval that holds the rounding errors so far. The
linear part is bounded exactly over all 16-bit inputs, and each rounding adds
at most half an LSB. Both modes take any 16-bit input, because the forward
input is a windowed 16-bit sample and the widest mask passes every bin to the
inverse. The script prints the table below for engine widths 14, 16 and 18 and
exits with 1 when a chosen width can wrap. It also drives the model with the
input that reaches each bound, and the bound is met within a few LSB.

=========  ======  ==========  ==========  =========
stage      width   inverse     forward     needed
=========  ======  ==========  ==========  =========
stage 1    W+1     65536       32768       17
stage 2    W+2     131072      32768       18
product 1  W+3     185357      46341       19
stage 3    W+4     370715      46341       20
stage 4    W+5     685015      42815       21
product 2  W+5     741409      46341       21
stage 5    W+6     1482818     46341       22
stage 6    W+7     2667985     41691       23
=========  ======  ==========  ==========  =========

Magnitudes are in input LSBs at W = 16 (the larger of the two signed limits).
Every butterfly needs its extra bit, and the first multiplier needs one for its
growth by up to sqrt(2). The second multiplier needs none, because the stage 4
word already has room for it: its output is bounded by the 16-point partial sum
(16 x 32768 x sqrt(2) = 741455), well under 2\ :sup:`20`. The last stage then
needs 23 bits instead of 24. No width has a spare bit at any of the three
engine widths. In inverse frames the butterflies assert that the full
sum fits the stage word, and the multipliers assert the same of the exact
rounded product.

Multipliers
-----------

All multipliers are radix-8 Booth with the ROM value as the multiplicand. Its
3X multiple is stored beside it in the ROM, so no carry-propagate adder comes
before the partial products. Each Booth digit selects 0, X, 2X, 3X or 4X and
inverts it when negative. The sign bit of each 18-bit row is inverted and the
sign corrections of all rows are summed into one constant row with the
rounding term 2\ :sup:`14`. The +1 of a negative row goes into the free low
bits of the next row, and that of the top rows into the constant row.

Rows are reduced by a Wallace tree of 3:2 compressors and registered as a sum
and a carry word. The second cycle is a Sklansky prefix adder of the two words.
We chose Sklansky because it has the minimum number of prefix levels (log2 n)
with far fewer nodes and wire tracks than Kogge-Stone. The reference on adder
architectures for the 3X term of radix-8 Booth encoding found it the most
energy-efficient fast adder (sections 4 and 5).

=================  ========  ======  ============  ===============
multiplier         data      rows    tree levels   final adder
=================  ========  ======  ============  ===============
multiplier 1       W+2       13      5             W+18 bits
multiplier 2       W+5       15      6             W+20 bits
ROM multiplier     16        7       4             15 + 16 bits
=================  ========  ======  ============  ===============

Rows and adder widths are given at W = 16. The tree and the adder work modulo
2\ :sup:`15+out`, since the bound of ``model/widths.py`` keeps the result in
range.

ROM multiplier
--------------

``ric_rom_multiplier`` is the real multiplier of the window and synthesis
units. It forms ``out_product = (in_data * in_rom + 2^14) >>> 15``, registered
two cycles after its inputs, with ``in_data`` Booth recoded and
``in_rom_triple = 3 * in_rom`` from the ROM. The result is exact for every
pair of 16-bit operands except ``in_data = in_rom = -32768``, which wraps to
-32768. With ``|in_rom| <= 32767`` every input is exact. The model function is
``rom_multiply(data, rom)`` in ``model/fft.py``, beside ``window_value(n)``.

Only bits 30:15 of the 31-bit sum leave the multiplier, and bits 14:0 only
carry into bit 15. The first cycle therefore adds the low 15 bits of the sum
and carry words with a Sklansky carry tree and registers the carry out
(``lower_carry_q``) beside bits 30:15 of both words (``upper_sum_q``,
``upper_carry_q``, bit ``k`` at the weight of product bit ``k``). The second
cycle is a 16-bit Sklansky adder with that carry as its carry in. The unit has
33 tree registers in place of 61, and ``out_product`` is the same word in the
same cycle for every operand pair.

Resolving the whole product in the first cycle (16 registers) was tried and
dropped. In the placed design at 6.25 ns (slow corner, 5% derate, ideal
clocks) the window's worst first-cycle path, the tree and a 31-bit adder, had
-1.87 ns of slack, against -0.01 ns with the split above and -0.05 ns for the
tree alone in release 2.0.

Registers for placement
-----------------------

The datapath registers are listed west to east. Each bit of I and of Q has one
row band, which all stages use. In the tree registers bit ``j`` carries the
weight of product bit ``j - 15``, and bits below 15 only feed the carry into
bit 15.

======================================================  ===============================
registers                                               width (W = 16)
======================================================  ===============================
``input_re_q``, ``input_im_q``                          W (16)
``u_stage1.delay_re_q[0..31]``, ``delay_im_q``          W+1 (17)
``u_stage1.result_re_q``, ``result_im_q``               W+1 (17)
``u_stage2.delay_re_q[0..15]``, ``delay_im_q``          W+2 (18)
``u_stage2.result_re_q``, ``result_im_q``               W+2 (18)
``u_multiplier1.tree_sum_re_q``, ``tree_carry_re_q``    W+18 (34), carry from bit 1
``u_multiplier1.tree_sum_im_q``, ``tree_carry_im_q``    W+18 (34), carry from bit 1
``u_multiplier1.product_re_q``, ``product_im_q``        W+3 (19)
``u_stage3.delay_re_q[0..7]``, ``delay_im_q``           W+4 (20)
``u_stage3.result_re_q``, ``result_im_q``               W+4 (20)
``u_stage4.delay_re_q[0..3]``, ``delay_im_q``           W+5 (21)
``u_stage4.result_re_q``, ``result_im_q``               W+5 (21)
``u_multiplier2.tree_sum_re_q``, ``tree_carry_re_q``    W+20 (36), carry from bit 1
``u_multiplier2.tree_sum_im_q``, ``tree_carry_im_q``    W+20 (36), carry from bit 1
``u_multiplier2.product_re_q``, ``product_im_q``        W+5 (21)
``u_stage5.delay_re_q[0..1]``, ``delay_im_q``           W+6 (22)
``u_stage5.result_re_q``, ``result_im_q``               W+6 (22)
``u_stage6.delay_re_q[0]``, ``delay_im_q``              W+7 (23)
``u_stage6.result_re_q``, ``result_im_q``               W+7 (23)
``out_re``, ``out_im``                                  16
======================================================  ===============================

The select registers ``u_stage<k>.select_q[c]`` must stay apart: copy ``c``
drives bits ``8c`` to ``8c+7`` of I for ``c`` below half the copies, and the
same bits of Q above. ``result_swap_q[0..3]`` select the output swap (copies 0
and 2 for the lower half of the bits of I and Q, 1 and 3 for the upper). The
twiddle registers (``twiddle1_*_q``, ``twiddle2_*_q``) drive every row of
their multiplier and belong at its west edge. The counter, start marks and
``out_start``, ``out_inverse`` and ``out_index`` are control and can be placed
freely.

Verification
------------

* ``tests/unit/engine/run_rom_multiplier.sh`` checks the ROM multiplier against
  the rounded exact product for every pair of 22 corner values, 200,000
  random pairs, and every one of the 64 window values with its stored 3X
  against all 65,536 data words, which covers every operand pair that the
  window and synthesis units present. With ``-GTRIPLE_OFFSET=1`` it feeds a
  wrong 3X and fails, and so does a multiplier whose lower carry is tied to
  zero (525,394 of 4,394,787 products wrong).
* ``tests/unit/engine/run_engine.sh`` writes the vectors of
  ``tests/cases/engine/`` from the model and runs the engine at widths 14, 16
  and 18. Each run has 18 frames (forward and inverse back to back, random,
  full-scale, tone, impulse, sparse and the worst-case inputs of
  ``model/widths.py``) and one slot without ``in_start``, and the first frame
  starts off the counter phase. Every output point is compared with the model,
  and ``out_start`` must be low outside frames. All 1152 points match at every
  width, with no assertion failure.
* ``python3 model/widths.py --narrow product2`` checks a product word one bit
  narrower and exits with 1. An engine built with that word (or a stage 6 word
  of 22 bits) fails the no-wrap assertion and the comparison with the model.
* With the stage 1 flush cut from 34 to 30 cycles, the closed-gate assertion
  of stage 1 fails in the top-level runs ``workload`` and ``idle_gap``.
* ``tests/unit/engine/run_gating.sh`` runs a gated engine beside one with
  ``in_active`` tied high, at widths 14, 16 and 18 with seeds 1 and 2, and
  compares all five outputs in every cycle. Forward and inverse frames
  alternate, and idle frames carry zero data. The 330 frames contain active
  frames before and after idle ones, only the forward or only the inverse
  frames active, idle stretches of up to 32 frames, single active frames,
  frames whose only nonzero point is the first or the last, and three core
  resets (inside an active frame, in a flush and in an idle stretch). Mode and
  mark are random between frame starts. Each segment gate must close and
  reopen. Built with ``--no-assert``, an engine with any stage or multiplier
  flush two cycles short fails the comparison. One cycle short passes both
  the comparison and the closed-gate assertions, so each flush has one cycle
  of margin.

Synthesis trial
---------------

The trial used the slow corner (1.08 V, 125 C) with the technology LEF, a
clock of 7.14 ns or 6.5 ns, 0.2 ns uncertainty and 0.3 ns port delays. The
figures are the synthesis estimates before layout.

=====  ======  ======  ==========  ===============  ===============
W      cells   flops   area um2    slack at 7.14    slack at 6.5
=====  ======  ======  ==========  ===============  ===============
14     15347   2823    261,759     +0.12 ns         +0.02 ns
16     16757   3141    287,901     +0.05 ns         +0.01 ns
18     18655   3448    320,055     +0.07 ns         +0.06 ns
=====  ======  ======  ==========  ===============  ===============

Synthesis trades spare time for area, so the slack stays small at any clock.
Built for speed the engine reaches 4.13 ns at W = 16 and 4.33 ns at W = 18,
limited by the partial products and tree of the multipliers. About 2,300
of the flops are the delay lines. A timing report with ideal clocks and wires
by fan-out alone, before any repair, shows about -1 ns on the butterfly and
final adders, which synthesis builds as short ripple chains where its layout
estimate allows. This is not a layout figure and must be checked after
placement. The ROM multiplier alone has 1006 cells and 68 flops and meets
7.14 ns.
