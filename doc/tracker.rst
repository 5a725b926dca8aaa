Ridge detector and tracker
==========================

The interference ridge is found in the forward spectrum while it leaves the engine, followed from frame
to frame by two alpha-beta tracks, and fitted with a straight line over the last 16 frames. The fitted
lines become the mask lines of the inverse pass. Two modules do this work:

- ``ric_ridge_detect`` computes the bin magnitude, compares it with the threshold and keeps the largest
  candidate inside each track gate and outside all open and held gates (the free search), one
  compare-and-hold a bin.
- ``ric_ridge_tracker`` updates the tracks, opens new ones from the free search, makes the gates of the
  next frame, fits the lines, latches the mask lines and reports each closed chirp. It contains the
  multiplier ``ric_track_multiplier`` and the reciprocal table ``ric_reciprocal_rom``. The position
  histories that the fits read are kept in 16 words of the frame buffer's macro (see Histories).

All bins are signed (-32 to 31) and all distances between bins are taken modulo 64, so a ridge crosses DC
and the band edge without a break.

Formats
-------

=====================  ===========================  ===============================================
quantity               format                       rule
=====================  ===========================  ===============================================
magnitude              16 bits, unsigned            max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1)
track position         Q6.6, 12 bits                wraps modulo 64 bins
track velocity         Q6.6, 12 bits, signed        saturates at -32 and 32 - 2^-6 bins a frame
alpha, beta            Q0.8                         from the configuration
history entry          Q6.6, 12 bits                measured peak, or the prediction on a miss
fit slope              Q7.8, 16 bits, signed        15 significant bits
fit start, last value  Q6.8, 14 bits                modulo 64 bins, start sign-extended to Q7.8
mask and gate centre   6 bits, signed bin           rounded half up, modulo 64
=====================  ===========================  ===============================================

Detection
---------

A forward frame is searched when ``inside_end`` is set at its ``out_start``. A frame outside a chirp that
still has open tracks is walked through without candidates, so that the tracker receives its update
strobe and can close them. Frames with neither are not processed, and the detector's clock stays off.

A bin is a candidate if its magnitude is at least the threshold. A bin lies inside a gate if its folded
distance from the gate centre is at most the gate width. Track gate i keeps the largest candidate inside
it. The free search keeps the largest candidate that lies inside no open gate and no held gate (see Chirp
boundaries).

In a frame with ``new_chirp`` the open gates keep no peak, because their tracks close at that frame's
update. They still fence the free search, so the old chirp's ridge can't start the new chirp's first
track.

The search key is the magnitude followed by the inverted offset bin ({mag, b[5], ~b[4:0]}), so one
unsigned compare selects the larger magnitude and, on equal magnitudes, the lower signed bin, whatever
order the bins arrive in. The compare-and-hold loop holds this 22-bit compare and a select only. The
magnitude is formed one stage earlier, with both sums computed beside the comparison. The distances to
the two open and the two held gates are compared a stage before that, beside the absolute values, and
only a bit for each track gate and one fence bit for the free search travel on.

The detector takes ``threshold`` from the pending configuration at the forward start of a frame with
``new_chirp``.

Tracks
------

Each of the two track slots keeps a position x, a velocity v and a miss count. At the update of frame f
an open track with a peak z in its gate computes

- r = wrap64(z - x), with z in Q6.6
- x = wrap64(x + round(alpha r)) and v = sat(v + round(beta r)), with round(p) = (p + 128) >> 8

and a track without a peak keeps x and v (it coasts) and counts a miss. Its history entry is then x, the
prediction. It closes when the consecutive misses reach ``miss_limit`` (a limit of 0 acts as 1). After
the update every open track predicts x = wrap64(x + v), and its gate for frame f+1 is centred on
round(x) with the active gate width.

A ridge feeds one track at most. When both tracks are open and both gates report peaks at the same bin or
at neighbouring bins (folded distance at most 1), the two peaks are taken as one ridge. Only the track with
the smaller residual magnitude \|wrap64(z - x)\| keeps its peak, with z its own peak and x its prediction
for frame f, both in Q6.6. On equal magnitudes track 0 keeps it. The other track is handled exactly as if
its gate had held no peak: it coasts, enters its prediction in the history, counts a miss and closes when
its misses reach ``miss_limit``. Neighbouring bins count because one ridge often tops two adjacent bins, and
a gate that reaches only one of them takes the weaker one. With equal bins alone, a weak track then followed
the strong ridge in 20 of 400 crossing chirps (the ``crossing`` case at gate widths 3 to 7, 20 noise seeds
each), against none with neighbouring bins. Note that the losing track gets no second choice from its gate,
so where a weaker ridge crosses a stronger one slowly, its track misses for as long as the stronger ridge
stays in its gate and may close. The free search opens it again once the ridges have parted.

A free-search peak opens a track in the lowest free slot that ``track_enable`` allows, one a frame, with
x = z and v = 0. A slot freed by misses in the same update may take it. Note that a new track starts
without velocity, so a ridge moving more bins a frame than the gate width is only held after the gate has
been widened in the configuration.

Line fit
--------

Each open track keeps its last n <= 16 positions p_0 (oldest) to p_(n-1). They are unwrapped by their
modulo-64 steps relative to the oldest, u_0 = 0 and u_t = u_(t-1) + wrap64(p_t - p_(t-1)), and fitted by
least squares over t = 0 to n-1. With the sums

- Sy = sum(u_t) and Q = sum of the prefix sums of u (so that sum(t u_t) = n Sy - Q)
- M = (n+1) Sy

the slope b, the start a (value at t = 0) and the last value L (at t = n-1) are

- b = (M - 2Q) x 6 / ((n-1) n (n+1))
- a = (6Q - 2M) / (n (n+1))
- L = (4M - 6Q) / (n (n+1))

The two reciprocals come from a table indexed by n: 6 / ((n-1) n (n+1)) scaled by 2^19 (zero for n = 1)
and 1 / (n (n+1)) scaled by 2^20, both rounded half up to 20 bits. The products are rounded half up,
b to Q.8 with a shift of 17 and a, L to Q.8 with a shift of 18. The oldest position p_0 is then added back
to a and L modulo 64 bins. Over 16 frames the numerators need at most 24 bits and every product fits in
32 bits, which is the width of the track multiplier.

A fit through frame g gives three rounded centres, the line at frame g-1 (L - b), at frame g (L) and at
frame g+1 (L + b). Only the first masks normal frames. The other two are kept for the closing lines.

Track multiplier
----------------

``ric_track_multiplier`` forms (X Y + addend) modulo 2^32 for a signed 24-bit X and an unsigned 20-bit Y
in three stages: 3X with a Sklansky adder, radix-8 Booth rows summed in a carry-save tree with the
rounding constant as one of its rows, and a Sklansky final adder. The Kalman update uses it for four
products (alpha r and beta r of each track), and the fit pass for four products a track (M, b, a, L).
The two do not overlap, which an assertion checks.

The tracker's addends are only 0, 128, 2^16 and 2^17, so the parameter ``ADDEND_MASK`` names the addend bits
that can be set (32'h0003_0080 at the tracker, all ones by default), and only those bits are registered.
The others are constant zero in the tree. The bits of the tree's carry word that can be one follow from the
bits that each row can hold (``CARRY_MASK``), and only those are registered: all but bits 0 and 1 by default,
all but bits 0 to 3, 5 and 6 with the tracker's mask. Bit 0 and the sign of X are taken from 3X, which has
the same ones, so the stage-1 copy of X keeps bits 22:1. Assertions check that the addend stays inside the
mask and the tree's carry inside ``CARRY_MASK``. The multiplier has 161 registers with the tracker's mask,
against 199 in release 2.0.

Histories
---------

The two histories stand in words 128 to 143 of the frame buffer's macro (``u_frame_buffer.u_frame_ram``),
below which the frame ring keeps its 128 samples. Each update after which a track is open writes one word,
with track 0's entry in bits 11:0, track 1's in bits 23:12 and zeros above. A 4-bit pointer p in the tracker
names the next word and advances with each write. A track stays open over consecutive updates and each of
them writes, so the n entries of a track are the words p - n to p - 1 (modulo 16), oldest first. The other
track's half of those words holds a value that no fit reads, because a track's count starts again at 1 when
it opens. The core reset clears p, the counts and the open flags, so every word that a fit reads was written
after the reset and after its track opened.

The entry is the measured peak on a hit, the free-search position of a new track and the prediction on a
miss. Port A of the macro writes samples in slot phase 1, so the history write must fall in another phase.
The tracker's parameter ``ENGINE_LATENCY_CYCLES`` (the package's ``ENGINE_LATENCY`` by default) places it
at elaboration:

=================================  =================  =========================  ================
engine latency L                   write step         hop cycle                  at L = 75
=================================  =================  =========================  ================
L mod 4 = 1 (57, 61, ... 105)      prediction         (L + 77) mod 128, phase 2
any other L from 58 to 106         state update       (L + 76) mod 128           23, phase 3
=================================  =================  =========================  ================

In the state step the entry is formed as the shift input of the former register histories. In the
prediction step it comes from registers alone: the peak when the track has no misses and more than one
point, else its position, which the prediction replaces only at the end of that step. Both give the same
entry for every open track.

Step s of track t reads the macro at hop cycle 57 + 32t + s, for an open track and s < n_t only, at word
128 + (p - n_t + s) mod 16. The read is decoded a cycle earlier from the hop cycle and from the fit request,
the running fit or the update's gate step (which falls at hop cycle 56 at L = 106). The word is in the gather
register at hop cycle 60 + 32t + s, the cycle of fit step s, and ``read_position`` takes track t's half at
its end. Port B reads frame points only in hop cycles 121 to 56, so the history reads (57 to 72 and 89 to
104) never meet them, and the window ignores the gather at those cycles because ``point_strobe`` is low.

Assertions in the tracker check the histories in every simulation:

- the search strobe comes at the hop cycle for which the write step was chosen
- a history write comes only in the chosen step, and every update advances p by 1 exactly when a track is
  open after it
- each fit step below 16 had a read four cycles earlier exactly when its track is open and the step is below
  its count, and every read is followed four cycles later by such a step
- in the prediction step, each open track's entry equals the shift input of its state step

An elaboration check stops a build whose write step falls in phase 1, or whose engine latency lies outside
57 to 106 cycles. The frame buffer checks the ports (*Sunbird-RIC specification*, Memories).

Schedule
--------

The detection and update chain counts from the engine's forward ``out_start`` of frame f (cycle 0, at
hop f+2 and hop cycle ENGINE_LATENCY). The last bin leaves in cycle 63. The hop cycles below are those of
the package's present engine latency of 75 cycles (last bin at hop f+3, hop cycle 10).

=========================================  ==========  ==========  ==========
step                                       cycle       after last  hop cycle
=========================================  ==========  ==========  ==========
magnitude, candidates, compare-and-hold    64 to 66    1 to 3      11 to 13
search strobe ``peak_done``                67          4           14
residuals, shared peak, Kalman products    68 to 75    5 to 12     15 to 22
state update, chirp close, held gates,     76          13          23
history write
``status_request``, prediction             77          14          24
gates for frame f+1 valid                  79          16          26
=========================================  ==========  ==========  ==========

The gates are ready 16 cycles after the last bin, against a budget of 50, and well before the next
forward start 65 cycles after the last bin.

The fit pass and the mask latch run at fixed hop cycles in hop f+3 and hop f+4:

=========================================  ===========================
step                                       hop cycle
=========================================  ===========================
fit pass starts (after the update)         59 of hop f+3
track 0 (32 steps), fit written            60 to 91, written at 90
track 1 (32 steps), fit written            92 to 123, written at 122
mask latch for frame f-1                   56 of hop f+4
=========================================  ===========================

The fit through frame f is complete at hop cycle 123 of hop f+3, 113 cycles after the last bin. It is
needed at the latch of hop f+4, 174 cycles after the last bin. Both margins are taken by stages that
closure may add in the engine, detector or tracker. The update must end before hop cycle 57 and start
after the previous fit pass, which ends at hop cycle 123, so the tracker holds for an engine latency of 57
to 106 cycles with no gap. At the present latency the update ends at hop cycle 25 and leaves 34 cycles
(26 to 59) before the fit pass runs, and the fit pass leaves 18 (124 to 141) before the next search strobe.
An engine latency increase takes its cycles from the 18.

A fit pass has 32 steps a track. Steps 0 to 15 read the history oldest first, the sums follow with a
skew of three steps, M is issued at step 19, the three numerators are formed at steps 23 to 25 and
issued at steps 24 to 26, and the fit registers of the track are written at step 30.

The fit pass starts at hop cycle MASK_LATCH_CYCLE + 3, when the first history word reaches the gather. The
fit registers therefore change only between latches, and the latch always takes a complete pair of fits,
made through the frame after the one it masks. The mask outputs are registers that change only at the edge
that ends hop cycle MASK_LATCH_CYCLE, and they hold the lines for the inverse pass of frame h-5 from hop
cycle 57 of hop h to hop cycle 56 of hop h+1. Assertions in the tracker check the schedule:

- the mask outputs are stable in every cycle that does not follow the latch cycle
- no fit pass runs at the latch cycle
- the update and the fit pass never use the multiplier together
- every update finds the previous fit pass finished

Chirp boundaries
----------------

The detector and the tracker take the pending configuration at the forward start of a frame with
``new_chirp``, the tracker all fields except ``threshold`` and ``bypass``. A chirp therefore keeps one
configuration for all its frames. The mask width of a fit is taken at the update that feeds the fit,
because the next frame's new chirp may change the active set while the fit pass still runs.

A chirp's tracks close at the update of frame f when a track is open and the frame has ``new_chirp`` or
no ``inside_end``. Then:

- all tracks close, and with ``new_chirp`` the free search of the same frame, fenced by the closing
  tracks' gates, may open the new chirp's first track
- each closing track leaves a held gate for frame f+1 (below)
- the chirp count is incremented, and ``track_status`` shows the count, the valid bits and the slope and
  start of the fits through frame f-1 from the cycle of ``status_request`` until the next close
- at the next fit pass the fits through frame f-1 become the closing lines (lines 2 and 3), which mask
  frame f-1 with L and frame f with L + b, beside the new chirp's lines 0 and 1, and then retire

A held gate is centred on round(x + v), with x the closing track's prediction for frame f and v its
velocity, neither of them corrected by frame f. This is the prediction that the track would have made for
frame f+1 without a measurement from frame f. The held gate has the width of the track's gate in frame f,
which is the closing chirp's gate width even when frame f has ``new_chirp`` and the new chirp's gates are
narrower or wider. A held gate keeps no peak, opens no track and makes no mask line. It only fences the
free search of frame f+1, as an open gate does. The held gates are cleared at the update of frame f+1, or
at its forward start if frame f+1 gets no update (no ``inside_end`` and no open gate), so they act on
frame f+1 alone. A close at frame f+1 replaces them with its own. After a close both held gates carry the
closing width, and at any other time width 0. A held gate that is not open has centre 0. A slot that was not
open at the close leaves no held gate and fences nothing.

Frames f and f+1 are the two that can hold samples of both chirps, and the old chirp's tracks fence the
new chirp's free search in both. This has a cost. A ridge of the new chirp that lies inside the old
chirp's gates in those two frames opens its first track up to two frames later, at frame f+2.

When a close follows at the very next frame (a chirp of under 64 samples), its closing lines replace the
earlier ones before their second latch, so the earlier chirp's closing frame is masked with the later
chirp's line only. A track slot that closed earlier by misses reports valid 0 with zero slope and start. A
chirp that has no open track at its end produces no status and no count. Disabled mask lines have centre 0
and width 0.
Clock gating
------------

Each register of both modules sits behind a ``ric_clock_gate`` and changes only under its enable, so
the gated units hold what ungated ones would.

- The detector's gate opens at every forward start (for the frame flags and the threshold) and from a
  processed frame's start until its search strobe.
- The tracker's main gate opens at every forward start, at the search strobe, during the update, during
  the fit pass, at the mask latch cycle and for the status pulse. The multiplier flushes to zero operands
  before each of these windows ends. The history pointer sits behind this gate and loads only at a
  history write, which falls in the update.

Verification
------------

The frame-level model is ``model/tracker.py`` (class ``RidgeTracker``), bit-exact with the RTL in the
search results, gates, mask lines and status. The unit test in ``tests/unit/tracker`` generates spectra,
runs the model, and simulates both modules with the track multiplier and the frame buffer that holds the
histories in Verilator, the frame buffer's macro by the kit's functional model. The engine output comes in
bit-reversed order, with interleaved inverse frames and random values on the summary outside
``out_start``, and the frame buffer takes a random nonzero sample in every slot, so port A writes in every
slot phase 1. The bench compares every search strobe, the open and held gates at every forward start, the
mask lines after every latch, every status request and every frame point that the frame buffer gathers.
It also keeps a copy of the former shift registers, built from the tracker's state step, and compares it
with the history word at every fit step that reads one. A second bench checks the multiplier against exact
products on 20,000 random and extreme operands. ``make -C tests/unit/tracker`` runs both benches and
directed checks of the model, and writes its vectors and binaries under ``build/tracker/unit``. The tracker
bench is built for engine latencies of 75, 76 (a multiple of 4), 77 and 57 (the write in the prediction
step) and 106.

The generated run has 428 frames in three runs between core resets. The first run has 388 frames:

- a ridge rising 4 bins a frame across the band edge with two missed frames and an equal neighbour, a
  ridge crossing DC beside a second rising ridge, a chirp ending inside a frame, chirps of two and one
  frames in a row, and ties between full-scale bins arriving in either order
- two tracks at 10 and 14 that both see one peak, at equal and then at unequal residuals
- two ridges crossing at one bin a frame each, at DC, across the band edge and at -20, with the stronger
  ridge in slot 0, in slot 1 and at equal strength
- chirp boundaries at which the old chirp's strong ridge is still seen in the two shared frames while
  the new chirp's ridge lies elsewhere, with the old ridge in slot 0 and in slot 1, after a chirp that
  ended inside a frame, with the new ridge inside the old gates, and with a frame outside the chirps
  that drops the held gates

- track 1 opening when track 0 already holds 16 entries and growing beside it for ten frames, so p wraps
  under unequal counts
- each track closing on misses and opening again while the other stays open, and a track that loses its
  ridge to a jump outside its gate and is opened on it again in the update that closes it

Each of the first two runs ends with both tracks open on 16 entries, and the next run's core reset comes
while the fit pass reads them: at hop cycle 70 (track 0's reads) and at hop cycle 95 (track 1's). The third
run is a chirp of two tracks that ends normally.

The generator stops with an error if the runs have no shared peak, no new chirp fenced by open gates, no
search fenced by held gates, or miss one of the history cases above.

The directed checks cover a ridge detected at 20, 24, 28, -32, -28 (slope +4.0, frame 3 masked at -32),
the closing lines at a chirp boundary whose new ridge lies inside the old gates (the new chirp's first
line masks frame 13) and both tie orders. For the two rules they check that a peak between two tracks
goes to the nearer one, and to track 0 at equal residuals, while the other track coasts and closes at its
miss limit, and that after each of the crossings above the two gates lie on two different ridges. At a
boundary they check that the new chirp's first track starts on the new ridge and no track on the old
one, the held gates' centres and width, and the two-frame delay of a new ridge inside the old gates.

Assertions check the rules in every simulation: no peak feeds two open tracks, the free peak lies
outside every open and held gate, a bin is never a free and a gate candidate at once, and a frame
without an update leaves no held gate.

Trial synthesis of each module alone at 7.14 ns, slow corner (1.08 V, 125 C), with 0.2 ns uncertainty,
5% late derate and 1 ns at its ports, before rules C1 and C2 (the whole block's synthesis grew by 533
cells and 46 registers with them, run tracker-01):

=====================  ======  =========  ===========  ============================
module                 cells   registers  area (um2)   worst slack, layout estimate
=====================  ======  =========  ===========  ============================
``ric_ridge_detect``   1177    195        18,303       +0.01 ns
``ric_ridge_tracker``  6347    1206       107,073      +0.11 ns
=====================  ======  =========  ===========  ============================

Synthesis trades spare time for area, so both slacks are small. The same modules met a 5.5 ns clock with
under 1% more area, and a build for speed left 2.4 to 2.7 ns spare, so neither is limited by logic depth.
Timed on the netlist before buffering, without the estimate's repair, the worst paths (the tracker's fit
numerators and the detector's magnitude) miss by 0.75 and 0.71 ns. Of the tracker's registers, 384 held the two
histories and about 200 the multiplier's pipeline. With the histories in the frame buffer (release 2.1) the
whole block's synthesis gives the tracker 924 registers, the history pointer included (*Area recovery*,
Tracker histories in the frame buffer).
