Sunbird-RIC specification
=========================

Sunbird-RIC removes interference from one receive channel of an automotive FMCW radar. It takes chirps of
12-bit I/Q beat samples, one sample every four ``clk_core`` cycles (35 MSPS at 140 MHz, 40 MSPS at 160 MHz), and cuts them into
overlapping frames. Each frame is transformed, the interference ridge is found in the spectrogram and fitted
with a line, and the bins along that line are transformed back to time. The rebuilt interference is subtracted
from the raw sample, which has waited 256 sample periods (1024 cycles). The output is 16-bit I and Q at the input
rate, and the SoC carries four instances, one for each receive channel.

The block is hardened flat in IHP SG13G2 at 140 MHz, with five SRAM macros and about 31,000 standard cells as
planned (34,972 in the first synthesis, run synth-01). From release 2.0 it comes in two speed grades on one
layout: 160 MHz for an ADC at 40 MSPS, and 140 MHz for the SoCs of release 1.x (Speed grades, below). APB registers in the ``pclk`` domain set the threshold, the
tracker gains, the gate and mask widths and a bypass, and report the fitted tracks of every chirp.

Units
-----

=================  ===========================  ==============================================================
unit               module                       function
=================  ===========================  ==============================================================
input              ``ric_stream_in``            beat capture onto the slot grid, chirp flags, overflow status
frame buffer       ``ric_frame_buffer``         ring of the last 128 samples, 64 points a hop to the window,
                                                and the tracker's position histories
window             ``ric_window``               periodic sqrt-Hann analysis window, frame summary
FFT engine         ``ric_fft_engine``           64-point radix-2\ :sup:`2` delay-feedback pipeline, forward
                                                and inverse frames back to back
ridge detection    ``ric_ridge_detect``         magnitude, threshold, compare-and-hold for each gate and a free
                                                search
ridge tracker      ``ric_ridge_tracker``        two alpha-beta tracks, least-squares line fit, mask lines,
                                                chirp status
spectrogram        ``ric_spectrogram``          eight frames in two banks, bin mask for the inverse pass
overlap-add        ``ric_overlap_add``          four inverse frames, sqrt-Hann synthesis window at the read,
                                                sum of two frames a sample
raw delay          ``ric_raw_delay``            256-slot delay of the raw sample with its flags and phase
subtractor         ``ric_subtract``             raw minus estimate, saturation, bypass, output register
sequencer          ``ric_sequencer``            slot, hop and frame counters, engine slot select
registers          ``ric_apb_regs``             APB3 register file
crossing           ``ric_config_sync``          four-phase handshake for configuration and status
memory test        ``ric_memory_test_*``:       one March sequence for the five macros, a test slice in each SRAM
                   control, sequencer and       wrapper, and the controller that starts the test over APB and
                   slice                        holds the pipeline during it
wrappers           ``ric_sram_2p``,             SRAM macros, clock gate cell, synchronizers
                   ``ric_sram_1p``,
                   ``ric_clock_gate``,
                   ``ric_sync``,
                   ``ric_reset_sync``
=================  ===========================  ==============================================================

The engine is the only transform in the block and is busy in every cycle. Forward frames come from the window
in the first half of each hop, and masked frames come from the spectrogram in the second half.

Function and arithmetic
-----------------------

Formats:

=========================  ==================================================================
quantity                   format
=========================  ==================================================================
input sample               12-bit two's complement I and Q, placed as sample x 16 in 16 bits
window, twiddle            Q1.15 from ROM, with the 3X multiple stored beside each value
engine input and output    16-bit I and Q
spectrogram word           {Q[15:0], I[15:0]}, 32 bits
synthesized point          16-bit I and Q
estimate                   17-bit I and Q (sum of two synthesized points)
output sample              16-bit I and Q
bins                       signed, -32 to 31, distances modulo 64
=========================  ==================================================================

The window is the periodic sqrt-Hann, win[n] = min(32767, round(32768 sin(pi n / 64))) for n = 0 to 63, rounded
half away from zero. Analysis and synthesis use the same ROM table. The tracker's formats (positions in Q6.6, gains
in Q0.8, slopes and starts in Q7.8) are listed in the tracker note (*Ridge detector and tracker*, Formats).

Rounding and saturation:

- Window product: round half up of x16 win[n] / 2\ :sup:`15`.
- Forward butterflies compute (a + b + 1) >> 1 and (a - b + 1) >> 1, so each forward stage scales by one half.
  Inverse butterflies compute a + b and a - b, unscaled.
- Each complex product sums its two real products in one carry-save tree and rounds once,
  (p1 + p2 + 2\ :sup:`14`) >> 15. The -j rotations are exact.
- The inverse is computed as swap(FFT(swap(x))), with I and Q exchanged at the engine's input and output.
- The engine output saturates to [-32768, 32767] at ``ENGINE_WIDTH`` 16 and above. Below 16 it saturates to the
  engine word and is then shifted up, so it lies in [-32768, 32768 - 2\ :sup:`16 - ENGINE_WIDTH`]
  ([-32768, 32764] at 14).
- Synthesis: round half up of e16 win[n] / 2\ :sup:`15`, with e16 the saturated inverse output.
- Estimate of sample 32g + m (m = 0 to 31): syn(g, m) + syn(g - 1, m + 32), 17 bits, no rounding.
- Output: sat16(raw x 16 - estimate). With bypass the output is raw x 16.
- From release 1.3 (an ECO), a clipped output beat, one whose raw x 16 - estimate lies outside [-32768, 32767]
  in either component, sets the sticky flag STATUS.out_saturated through a handshake of its own. Its latency,
  clear and reset rules are in the register note (*Registers and configuration handshake*, Saturation flag).
  With bypass nothing can set it, since raw x 16 always fits.

Inside the engine the base word is ``ENGINE_WIDTH`` (legal 14 to 18). We set it to 14, the width whose placed
cell count comes nearest the planned 31,000 (39,623 placed cells at 14, 41,649 at 16 and 43,993 at 18, run
width-01). The price is precision. Over a stated set of full-scale inputs that includes steady tones (run
round-trip-01), the window, transform, inverse and overlap-add chain restores the input within 77 units of the
16-bit output (4.8 input steps) at 14 bits, against 22 at 16 bits and 16 at 18. These are the worst over
that set, not a bound for every input. Each of the six
butterfly stages adds one bit and the first twiddle multiplier adds one more, so the words run from
``ENGINE_WIDTH`` at the input to ``ENGINE_WIDTH + 7`` after the last stage. The second multiplier adds none,
because a written bound shows that the stage 4 word already holds its product. No input can make any stage wrap
in either direction. The width table, its bounds and the check that enforces them are in the engine note
(*FFT engine*, Word widths).

Hop schedule
------------

Processing is driven by time, not by input beats. ``ric_sequencer`` counts from the release of the core reset:
``slot_phase`` (0 to 3) is the cycle within a slot, ``slot`` (0 to 31) the slot within a hop, ``hop_cycle`` is
{slot, slot_phase} (0 to 127), and ``hop_count`` counts hops. Cycle 0 is the first cycle after the core reset
is released, and it shows slot 0, phase 0 of hop 0. The sample in slot s of hop h is sample n = 32h + s.

A beat in cycle c lies in slot floor(c / 4) with phase c mod 4 and enters the grid as sample floor(c / 4) + 1.
Its phase travels with it, and its output beat leaves in cycle c + 1024 (``LATENCY_CYCLES``). The interface
note (*Sunbird-RIC interface*, Stream protocol) gives the port-level rules.

Frame f holds samples 32f to 32f + 63 and is complete at the end of hop f + 1. The engine takes frame f forward
at hop cycles 0 to 63 of hop f + 2 and inverse at hop cycles 64 to 127 of hop f + 5. A frame leaves the engine
in 64 consecutive cycles from ``ENGINE_LATENCY`` = 75 cycles after its first input point, in bit-reversed order,
with ``out_index`` giving the natural index of each point.

=============  ===========================================================================
hop            work on frame f
=============  ===========================================================================
f, f+1         samples written into the frame buffer (ring hops f and f+1, modulo 4)
f+2            window and forward pass (hop cycles 0 to 63)
f+2, f+3       spectrum written to the spectrogram, peaks searched as the bins stream out
f+3            Kalman update, history write, gates for frame f+1, fit pass through frame f with
               its history reads
f+4            fit through frame f+1
f+5            frame f read back, masked with the fit through frame f+1, inverse pass
f+6            inverse output written to the overlap buffer
f+7 to f+9     synthesis window and overlap-add at the read, subtraction from the delayed raw sample, output
               (first beat in hop f+7)
=============  ===========================================================================

Two cycle budgets follow from this table. A stage added in the engine, detector, tracker or spectrogram read comes
out of the tracker budget, and a stage after the engine output comes out of the reconstruction slack.

Tracker chain
~~~~~~~~~~~~~

The chain counts from the last bin of frame f on the engine output, at hop cycle 10 of hop f + 3 with the
present engine latency. The steps are those of the tracker note (*Ridge detector and tracker*, Schedule).

==============================================  =====================  ===============
step                                            cycles after last bin  hop cycle
==============================================  =====================  ===============
magnitude, candidates, compare-and-hold         1 to 3                 11 to 13
search strobe ``peak_done``                     4                      14
residuals and four Kalman products              5 to 12                15 to 22
state update, chirp close, history write        13                     23
``status_request``, prediction                  14                     24
gates for frame f+1 valid                       16                     26
history reads of track 0, steps 0 to 15         47 to 62               57 to 72
fit pass starts                                 49                     59
fit of track 0 written                          80                     90
history reads of track 1, steps 0 to 15         79 to 94               89 to 104
fit of track 1 written, pass complete           112 to 113             122 to 123
mask latch that uses the fit (hop f+4)          174                    56
==============================================  =====================  ===============

The gates are ready 16 cycles after the last bin against a budget of 50, and the next forward frame starts
65 cycles after the last bin. The fit is complete 113 cycles after the last bin and is needed at the latch,
174 cycles after it, so 61 cycles remain. The update must end before hop cycle 57 and start after the previous
fit pass, which holds for an engine latency of 57 to 106 cycles with no gap. The history write falls in the
state step, or in the prediction step where the state step would meet a sample write in slot phase 1 (engine
latencies of 4k + 1), as the tracker note gives (*Ridge detector and tracker*, Histories). The spectrogram's
assertion allows 64 to 124 cycles, so the engine latency may grow from 75 to 106 cycles before the schedule has
to change.

The fit registers are double-buffered. The mask lines are latched at hop cycle ``MASK_LATCH_CYCLE`` (56) and
hold from hop cycle 57 of hop h to hop cycle 56 of hop h + 1, so the inverse pass of frame h - 5 never sees two
lines. Assertions in the tracker check this in every simulation.

Reconstruction chain
~~~~~~~~~~~~~~~~~~~~

The inverse pass of frame f runs in hop f + 5, and the reconstruction of sample n = 32g + m ends in its output
beat. The stages are those of the schedule note (*Hop schedule*, Inverse pass and Reconstruction), for bin or
point k and sample n.

==========================================  ===============================================
stage                                       cycle
==========================================  ===============================================
mask lines latched                          edge that ends hop cycle 56 of hop f + 5
spectrogram read, macro data, capture,      hop cycles 60 + k to 63 + k
gather
mask register, engine input                 hop cycle 64 + k
engine output of point k                    hop cycle 11 + k of hop f + 6
overlap write register, macro write         hop cycle 12 + k, the last write at hop cycle 75
raw delay read, capture, gather             slot n + 252, phase 1, to slot n + 253
overlap reads of x(g, m), x(g-1, m+32)      slot n + 252, phases 0 and 2
window operands, tree and product of the    slot n + 252, phase 3, to slot n + 254, phase 1
four real products
estimate registers, head loaded and tail    slot n + 253, phase 2, to slot n + 254, phase 1
added
difference register                         end of phase 2 of slot n + 254
output register, output beat                slot n + 255, in the phase of the input beat
==========================================  ===============================================

The last overlap write of frame g is at hop cycle 75 of hop g + 6, and the first read of it (the head of sample
32g) is at hop cycle 112 of hop g + 7. That sample leaves at hop cycles 124 to 127 of hop g + 7, 177 cycles after
the last write, of which the read side uses 12. The reconstruction slack is therefore 165 cycles (167 while the
window stood before the overlap write, up to release 2.0).

Every stage added inside the engine moves both budgets by one cycle.

Chirps, tracks and configuration
--------------------------------

Each sample carries flags through the pipeline: ``valid``, ``last`` (its beat had tlast), ``start`` (the first
valid beat after the core reset or after a beat with tlast) and ``inside`` (from a start sample up to and
including the next last sample, empty slots included). The raw delay also keeps the beat phase. Samples and
frames with a negative index do not exist and read as zero with all flags cleared.

While it reads frame f, the window forms a frame summary: ``any_valid``, ``new_chirp`` (a start sample among
positions 32 to 63, the samples that no earlier frame held, and among all 64 positions of frame 0, since frame -1
does not exist) and ``inside_end`` (the inside flag of position 63). The summary travels with the forward
frame to the detector and the tracker.

Detection and tracking:

- Frame f is searched only if ``inside_end`` is set. A bin is a candidate if its magnitude
  max(\|I\|, \|Q\|) + (min(\|I\|, \|Q\|) >> 1) is at least the threshold.
- Each open track's gate keeps its largest candidate, and the free search keeps the largest candidate outside all
  open and held gates. Ties go to the lower signed bin, whatever the arrival order.
- A peak feeds one track at most. When both gates hold a peak at the same bin, the track with the smaller
  residual magnitude takes it (track 0 on equal magnitudes), and the other track is handled as if its gate had
  held no peak.
- A track coasts on a miss and closes after ``miss_limit`` consecutive misses. The free search may open one track
  a frame in a free slot that ``track_enable`` allows.
- Positions and velocities are in Q6.6 bins. The residual is wrap64(z - predicted), the gains alpha and beta are
  Q0.8, and products round half up. The gate for frame f + 1 is centred on round(x + v) mod 64.
- Each track keeps its last 16 positions at most. They are unwrapped by consecutive modulo-64 steps and fitted
  by least squares with a reciprocal table, and the line is reduced modulo 64 only for the mask. A ridge that
  wraps from bin 31 to -32 therefore keeps its slope.
- Frame f is masked with the fits through frame f + 1 of the tracks still open after that frame's update and
  with the closing lines. Bin k
  passes if its folded distance from any enabled line's centre is at most that line's width.

Chirp boundaries:

- A chirp's tracks close at the update of frame f when a track is open and the frame has ``new_chirp`` or not
  ``inside_end``. With ``new_chirp``, tracking starts afresh from that frame.
- Frames f and f + 1 can both hold samples of the closing chirp. In frame f the closing tracks' gates keep no
  peak but still fence the free search, and each closing track leaves a held gate on its prediction for frame
  f + 1 that fences the free search of that frame only. A ridge of the new chirp inside those gates therefore
  opens its first track up to two frames later.
- The final fits of the closed tracks become the closing lines. They mask frame f - 1 and frame f beside the new
  chirp's lines, each line with the width of its set, and then retire. A frame that spans two chirps is therefore
  masked along both ridges.
- A second close before the closing lines retire replaces them. This limits chirps to 64 samples or more.
- Each close sends a chirp status (chirp count since the core reset, a valid bit, slope and start for each track)
  to the registers. A chirp with no open track at its end sends none.

Configuration:

- The APB registers hold one set and a COMMIT bit. The core holds one pending set, which only a configuration
  handshake loads.
- A configuration handshake runs at core reset exit and at a chirp start (the start flag entering the grid) if
  the previous chirp start was at least ``CONFIG_HOLD_SLOTS`` (256) slots earlier. The first chirp start after a
  core reset always qualifies. A chirp that starts sooner requests nothing and keeps the previous chirp's set.
- A handshake loads nothing while COMMIT is 0. The status handshake at a track close never loads a set.
- Each unit keeps an active copy and takes the pending set when the first sample of a new chirp reaches it.
  The detector (threshold) and the tracker (all other tracking fields) take it at the forward output of the
  frame with ``new_chirp``. Each mask line carries the mask width of the set that made its fit. The subtractor
  takes ``bypass`` when the start sample leaves the raw delay.
- Each chirp is therefore processed with one set, and samples of a chirp still in flight finish with the set they
  started with.

The pending set must be loaded before a unit can take it. The tightest case is a start sample in the last slot
of hop f + 1, which enters the grid 79 cycles (``ENGINE_LATENCY`` + 4) before the forward output of frame f. The
register note (*Registers and configuration handshake*, Handshake times) bounds the load of the pending set at 41
core cycles from the request at 140 MHz and 47 at 160 MHz, both with ``pclk`` at 50 MHz, even behind a running
handshake.

Resets
------

The two domains are reset independently. Both resets are asserted asynchronously, and each is released through
a two-flop synchronizer (``ric_reset_sync``) at the second rising edge of the domain's clock at which the port
is sampled high. With ``test_mode`` = 1 the ports drive the logic directly.

Core reset alone (``rst_core_n``):

- The whole core pipeline is cleared and the sequencer restarts at hop 0, cycle 0.
- Beats are ignored while the reset is asserted and until cycle 0, the first cycle after the synchronized
  release.
- ``m_axis_tvalid`` stays low until valid samples have passed the 256-slot delay again.
- The pending set returns to the defaults until the reset-exit handshake loads the set committed on the APB
  side. The chirp count restarts, and the core half of the handshake returns to idle.
- The APB registers are not touched, and a status in flight reaches them whole once the APB side has sampled the
  request.
- A running memory test stops, and the core answers its request with an aborted result (see Memory test).

Every ring word is used only if the sample or frame it holds was written after the reset. Each ring judges this
from the age of the word against ``hops_since_reset``, which counts hops since the reset and saturates at 15. A
word older than the reset reads as zero with its flags cleared, and the first chirp after a reset is processed
like any other. The same rule covers leaving scan shift, provided the core reset is asserted after it.

A memory test resets the core pipeline in the same way, through the same synchronizer, from the cycle after it
starts until it ends. The memory test's own controller, sequencer and slices take a second synchronizer of
``rst_core_n``, which only the port resets.

APB reset alone (``presetn``):

- The registers return to their reset values with COMMIT = 0, and the status registers read 0 until the next
  status arrives.
- ``apb_pready`` is 0 until one ``pclk`` edge after the synchronized release, and no transfer completes before
  then.
- The APB half of the handshake returns to idle. The core keeps its pending set and keeps running. A handshake
  requested meanwhile completes after the release and finds COMMIT = 0, so it loads nothing.
- The memory test registers return to their reset values, and a running test stops (see Memory test).

The transfer registers of the handshake are loaded only by the handshake and cleared by neither reset, so a reset
of one side during a capture can't mix old and new bits. The register note lists the outcome of each reset in
each phase of a handshake (*Registers and configuration handshake*, Resets).

Speed grades
------------

One layout is signed off at two ``clk_core`` periods. Everything else is the same at both grades: one sample
every four cycles, the latency of 256 sample periods (1,024 cycles), the port budgets in nanoseconds (3.2 ns in,
3.6 ns out, 8 ns APB), ``pclk`` at 50 MHz, scan shift at 25 MHz on both clocks, the 200 ps setup and 50 ps hold
uncertainty and the 5% derates.

=====================  ==============================  ==============================
figure                 160 MHz grade (release 2.0)     140 MHz grade (release 1.x)
=====================  ==============================  ==============================
``clk_core`` period    6.25 ns                         7.1428 ns
sample rate            40 MSPS                         35 MSPS
slew limit             0.625 ns                        0.7 ns
workload power         68.5 mW or less                 60.0 mW or less
idle power             10 mW or less                   10 mW or less
memory test            22.4 us                         25.6 us
=====================  ==============================  ==============================

The 160 MHz grade's workload power holds release 1.x's 60 mW at 35 MSPS as energy per sample (1.71 nJ). The
handshake bounds of both grades are in the register note (*Registers and configuration handshake*, Handshake
times).

Clocking
--------

- ``clk_core`` runs at 140 MHz or, in the 160 MHz grade, at 160 MHz, and ``pclk`` at 50 MHz, with no phase
  relation between them. The only paths
  between the domains are the handshake of ``ric_config_sync`` and that of the memory test. Each request,
  acknowledge and done passes a two-flop ``ric_sync``, and the data beside them is held while it is read.
- Clock gates are ``sg13g2_slgcp_1`` cells behind ``ric_clock_gate``, with ``scan_en`` on their scan-enable pin.
  Clock gating covers the whole block (see Clock gating below).
- Two modes are timed. In the functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both clocks run
  at 25 MHz with ``scan_en`` = 1, which opens every clock gate, and ``test_mode`` = 1. Every register is undefined
  in shift and capture and until both resets follow, which are asserted no later than ``test_mode`` falls. The
  RTL's assertions therefore rest while ``scan_en`` or ``test_mode`` is 1.
- Every flip-flop of the RTL is a scan flop, the transfer registers included. Eight chains are stitched in layout,
  seven on ``clk_core`` and one on ``pclk``, and none ends on a synchronizer's first stage. In the RTL ``scan_out``
  is tied low and ``scan_in`` is unread.

Constraints by mode and interface are in the constraints note (*Constraints*).

Clock gating
------------

At least 90% of the block's registers must sit behind a clock gate, counted on the routed netlist by
``make check-clock``. A closed gate must be invisible at every port in every cycle, so each gate is one of two
kinds:

- A load-enable gate clocks its registers only in the cycles in which they load: the register file, the pending
  set, the status and transfer registers, the stream input at each slot end or beat,
  the ring addresses and write data at their access, the overlap buffer's live flags at each hop end, each SRAM
  wrapper's DOUT capture in the cycle after a read and its gather when it takes or clears a word.
- An activity gate is open while a nonzero value can pass its registers, and long enough afterwards that every
  register has loaded the zero that follows, so that a closed unit holds what a free clock would load. Invalid
  samples carry zero data and frames without a valid sample have all-zero spectra. The window, detector, tracker,
  spectrogram mask, overlap-add and subtractor each have one. The engine has nine, one for each of
  its six stages, its two multipliers and its output register (*FFT engine*, Clock gates).

Every gate is also open during the core reset, and ``scan_en`` opens every gate. Assertions in the RTL check, in
every simulation, that a closed activity gate holds only zeros or the value it would load.

These registers stay on the free clocks, 156 of the 5,624 in synthesis:

==========================================  =====  ===========================================================
registers                                   count  reason
==========================================  =====  ===========================================================
reset synchronizers                         6      release the resets, and must see every edge
``ric_sync`` stages of the two handshakes   8      synchronizer stages
memory test controller state (run, done,    6      the enable state of the controller's and the sequencer's gates,
armed, start, two settling stages)                 and the pipeline hold, which must drive a reset
sequencer counters, and the overlap-add's   21     the slot grid runs freely from the core reset
copies of the slot phase and window
position
engine frame control (position counter,     35     the engine output reports the mode, start mark and index of
frame modes and start marks, output                every frame, idle frames included, and the detector, tracker
mode, start and index)                             and spectrogram follow them in every hop
engine segment marks and flush counters     38     the enable state of the engine's gates
flush counters of window and overlap-add    7      the enable state of those gates
SRAM wrapper strobe pipelines               20     the enable state of the capture and gather gates
memory access strobes                       14     the macros' own enables (MEN, WEN, REN), one-cycle pulses
APB select register                         1      the enable state of the APB response gate
==========================================  =====  ===========================================================

The macro clock pins are not gated. Their Liberty gives no clock-pin power in a cycle with MEN, WEN and REN low,
and MEN is low in every cycle without an access, so a gate would save nothing and would delay the early clock
branch of the memories. The rings skip accesses whose result is known instead (*Hop schedule*, Memories).

Memories
--------

All five memories are IHP SG13G2 macros behind a wrapper, with ``A_DLY`` and ``B_DLY`` tied high. Their BIST
inputs belong to the memory test (see Memory test).

======================  ===================================  =============================================  =========================================
instance                macro                                content                                        access
======================  ===================================  =============================================  =========================================
``u_frame_ram``         ``RM_IHPSG13_2P_256x32_c2_bm_bist``  128 input samples with valid, start, inside,   A writes one sample a slot and one history
                                                             16 words of tracker histories                  word an update, B reads 64 points and up
                                                                                                            to 32 history words a hop
``u_spectrum_ram0``     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  spectrogram frames with even index             A writes the forward output, B reads the
                                                                                                            inverse input
``u_spectrum_ram1``     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  spectrogram frames with odd index              as bank 0
``u_overlap_ram``       ``RM_IHPSG13_2P_256x32_c2_bm_bist``  four inverse frames in natural order           A writes 64 a hop, B reads two words a
                                                                                                            slot
``u_delay_ram``         ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256 raw samples with valid, last, start and    one write and one read a slot
                                                             phase
======================  ===================================  =============================================  =========================================

- Sample n goes to frame buffer word n mod 128, so the ring holds four hops: hop h writes one, frame h - 2 is
  read from the next two older ones, and the oldest is spare. Words 128 to 143 hold the tracker's histories
  (*Ridge detector and tracker*, Histories), and words 144 to 255 are unused. Port A writes samples only in
  slot phase 1 and history words in another phase, and port B reads history words only in hop cycles 57 to
  104, which frame reads never use. Assertions in the frame buffer check both.
- Frame f's spectrum goes to bank f mod 2 at address {f[2:1], bin}. The overlap buffer keeps the saturated
  inverse output x(f, n) of frame f at {f[1:0], n}, and the synthesis window is applied as it is read.
- No port reads an address that is written in the same cycle, because the macros have no conflict handling. The
  schedule keeps them apart (*Hop schedule*, Memories), and an assertion in each wrapper checks it in every
  simulation.
- The read data arrives 5.2 to 5.6 ns after the clock at the slow corner, so each DOUT bit is captured by a
  register at its pin with no logic in front. A second register gathers the bits, and read data is ready three
  cycles after the read is issued.

Memory test
-----------

Each of the five macros is tested at speed by a March test that the SoC starts over APB. The test reaches the
arrays through the macros' own BIST ports, so the functional address, data and enable paths are unchanged and
keep their timing. A test overwrites every word of the macros it runs on, so the core pipeline is held in reset
while it runs and starts afresh afterwards.

Algorithm
~~~~~~~~~

The test is March C- followed by three elements for the write bit mask, 14 operations a word. Every element
runs over all 256 words, in increasing address order (up) or decreasing order (down). In an element with two
operations, each word is read in one cycle and written in the next, before the next word is read.

=======  =====  ===============================  ====================  ====================
element  order  operations                       write data            write mask (``A_BM``)
=======  =====  ===============================  ====================  ====================
M0       up     write 0                          0x00000000            0xFFFFFFFF
M1       up     read 0, write 1                  0xFFFFFFFF            0xFFFFFFFF
M2       up     read 1, write 0                  0x00000000            0xFFFFFFFF
M3       down   read 0, write 1                  0xFFFFFFFF            0xFFFFFFFF
M4       down   read 1, write 0                  0x00000000            0xFFFFFFFF
M5       up     read 0                           --                    --
M6       up     masked write                     0xFFFFFFFF            0x55555555
M7       up     read 0x55555555, masked write    0xAAAAAAAA            0xAAAAAAAA
M8       up     read 0xFFFFFFFF                  --                    --
=======  =====  ===============================  ====================  ====================

M0 to M5 are March C- with solid data. In M6 the even bits are written and the odd bits must keep their 0
against written data of 1. In M7 the odd bits are written and the even bits must keep their 1 against written
data of 0. So every mask bit is seen both enabled and disabled with data that differs from the stored bit.

On a two-port macro the test writes through port A and reads through port B, the ports that the block uses. On
the single-port macro it writes and reads through its one port. Port A's read path, port B's write path and
``B_BM`` of the two-port macros are never used by the block and are not tested.

A read is compared with the expected word at the DOUT capture register of the wrapper, the register that the
block's own reads use, two cycles after the read. The test reports the first failing read of each macro with
its address and the lowest failing bit.

The test detects these faults of every word and bit:

===========================  ===================================================================================
fault class                  detected by
===========================  ===================================================================================
stuck-at 0 and 1             M1 and M2 read both values in every cell
transition, up and down      M1 writes 1 over 0 and M2 reads it, M2 writes 0 over 1 and M3 reads it
address decoder              the up and down read-write elements of March C- (no access, several cells at one
                             address, one cell at several addresses)
coupling between words       March C- detects inversion, idempotent and state coupling between any two words,
                             in either address order, so also between neighbouring rows and columns of a bit
write bit mask               M6 to M8, each bit of ``A_BM`` stuck enabled or stuck disabled
read path                    every read goes through DOUT and the capture register at 140 MHz
===========================  ===================================================================================

Coupling between two bits of one word is not claimed, because every element but M6 and M7 writes whole words
with solid data.

Hardware
~~~~~~~~

Each wrapper (``ric_sram_2p``, ``ric_sram_1p``) holds a test slice (``ric_memory_test_slice``) that drives the
macro's ``A_BIST_*`` and ``B_BIST_*`` ports. ``A_BIST_CLK`` and ``B_BIST_CLK`` are joined to the macro's
functional clock pins, on the early memory branch of the ``clk_core`` tree, so the test's address, data and
enables are timed against that clock at 140 MHz and the functional pins see no extra load or logic. ``BIST_EN``
switches the macro between its two sets of pins. It has no timing arc, and it changes only while the macro is
idle, one cycle before the first test access and after the last, except at the two events that Mode changes
names.

A mux in the wrapper in front of the functional pins was not chosen. The write address and data paths into the
macros are among the block's tighter paths, and a mux would add a cell delay to every one of them, while the
BIST pins cost nothing on those paths.

The macros stand at both long edges of the core, about 2 mm apart. One sequencer
(``ric_memory_test_sequencer``) holds the March state, element, address and read pipeline and sends each
operation to the slices of all five macros at once. It stands beside the controller
(``ric_memory_test_control``), which starts it, holds the pipeline, collects the failure records and talks to
the APB side. Nothing is registered between the sequencer and the BIST pins, so every pin sees an operation in
the cycle in which the sequencer issues it, and the broadcast has most of a ``clk_core`` period to cross the
die. The fields that need a decode at the macro are sent as short codes:

====================  =====  ===================================================================================
field                 bits   meaning
====================  =====  ===================================================================================
select                1      ``BIST_EN`` of a selected macro, from the start to one idle cycle after the last
                             access
write, read           2      the access of this cycle: port A writes and port B reads on a two-port macro, the
                             one port does both on the single-port macro
capture               1      the read of the last cycle is captured at the DOUT capture register
compare               1      the capture register holds a read to compare
start                 1      clears the failure records of the selected macros
address               8      ``BIST_ADDR`` of both ports
data, mask code       4      ``BIST_DIN`` and ``BIST_BM`` pattern: 0x00000000, 0xFFFFFFFF, 0x55555555 or
                             0xAAAAAAAA
expect code           2      pattern of the read being compared
compare address       8      address of the read being compared
inject now            1      INJECT is set and the compared read is at its address, from a register of the
                             sequencer
inject bit            5      bit that INJECT inverts, from the controller
====================  =====  ===================================================================================

Each slice keeps what must stay at its macro. It gates select, write, read and capture with the macro's bit of
the selection, decodes the codes into 32-bit words, compares the capture register with the expected word and
keeps the first failure in its record (failed, address and lowest bit). The 32-bit read data and the BIST pins
stay local, and only the record of each macro and one busy bit go back to the controller.

=====  ====================================  ========================================
macro  instance                              content
=====  ====================================  ========================================
0      ``u_frame_buffer.u_frame_ram``        frame buffer
1      ``u_spectrogram.u_spectrum_ram0``     spectrogram, even frames
2      ``u_spectrogram.u_spectrum_ram1``     spectrogram, odd frames
3      ``u_overlap_add.u_overlap_ram``       overlap buffer
4      ``u_raw_delay.u_delay_ram``           raw delay (single port)
=====  ====================================  ========================================

Run time
~~~~~~~~

One sequence serves every selected macro, so one macro and all five take the same time. The sequence spends
one cycle on ``BIST_EN`` alone, 3,584 cycles on the 14 operations of each of the 256 words, and two cycles until
the last read is compared. The controller holds the pipeline in reset for 3,589 ``clk_core`` cycles (25.6 us
at 140 MHz, 22.4 us at 160 MHz) from the start of the sequence to the end of the test. The
request and the result each cross a two-flop synchronizer, so BUSY reads 1 for about 25.8 us (22.6 us at
160 MHz) after the write that starts the test.

Cycle by cycle, with edge 1 the first rising edge of ``clk_core`` after the ``pclk`` edge that ends the access
phase of the starting write, at which the first stage of the request synchronizer samples the request:

==========  ========================================================================================
edge        event
==========  ========================================================================================
3           the controller enters its run state and holds the pipeline, which is in reset from then on
4           the sequencer takes the start and sets ``BIST_EN`` of the selected macros
6 to 3589   the macros take the 3,584 test operations, one at each edge
3591        the last read is compared, and the sequence ends
3592        the controller ends the test and drops the hold
3594        the pipeline leaves reset: this edge begins its cycle 0 in the sense of the interface
            specification (Stream protocol)
==========  ========================================================================================

Registers
~~~~~~~~~

Three APB registers start the test and return its result (*Registers and configuration handshake*, Register
map). MTEST_CTRL selects the macros, one bit each, and its START bit starts a test. MTEST_STATUS gives BUSY,
DONE and ABORTED and a PASS and a FAIL bit for each macro. MTEST_RESULT gives the first failing macro, address
and bit. The first failing macro is the one whose failing read came first. Since every macro sees the same
sequence, macros that fail in the same cycle are reported by the lowest number.

MTEST_CTRL also has an INJECT bit with an address and a bit number. With INJECT set, each slice inverts that
bit of the expected word in every read of that address, so every selected macro fails there. Software can
check the compare and result path with it, and the testbench uses it to reach the failure path.

Start and result cross between the clocks by a four-phase handshake of their own:

- The APB side raises a request when MTEST_CTRL is written with START = 1 while BUSY is 0. The selection and the
  inject fields are held while the request is high, and the core takes them when the request has passed its
  ``ric_sync``.
- The core raises done when the test ends. The result registers of the controller are held while done is high,
  and the APB side loads them into MTEST_STATUS and MTEST_RESULT when done has passed its ``ric_sync``, and
  lowers the request.
- The core lowers done when it sees the request low, and only then accepts the next request.

BUSY is 1 from the write that starts a test until done is low again on the APB side, so a start is never lost
between two tests. The result is loaded a few ``pclk`` cycles before BUSY falls, so a read in that time shows
BUSY, DONE and the result together. Software waits for BUSY = 0 and then reads the result.

Core pipeline during and after a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the controller runs a test it holds the first stage of the core reset synchronizer clear, so the core
pipeline is reset exactly as by ``rst_core_n``. The controller, the sequencer, the slices and the DOUT capture
registers are reset by a second synchronizer of ``rst_core_n`` that the test does not touch. During the test:

- input beats are ignored and ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` are 0,
- samples and frames in flight are lost, and a chirp in progress is cut off,
- the configuration handshake's core half returns to idle, as after a core reset.

When the test ends, the pipeline leaves reset at the second rising edge after the hold falls, and behaves as
after a core reset. The test has overwritten every word of the macros it ran on, but each ring's
written-since-reset count restarts, so no test pattern is used. ``m_axis_tvalid`` stays low until valid samples
have passed the 256-slot delay again, the reset-exit handshake loads the set committed on the APB side, and
the chirp count restarts at 0. The APB registers keep their values.

The SoC therefore stops the input stream before a test (beats sent during it are dropped), reads the status of
the last chirp first if it needs it, starts the test, polls MTEST_STATUS until BUSY is 0, and reads the result.
No reset is needed afterwards. The next chirp starts whenever the SoC sends it and is processed like the first
chirp after a core reset.

Mode changes
~~~~~~~~~~~~

======================================  ===========================================================================
event                                   outcome
======================================  ===========================================================================
start while the stream runs             accepted, with the pipeline reset as above from the start of the sequence
start while BUSY is 1                   the whole MTEST_CTRL write is ignored without an error, and the running
                                        test goes on with its own selection
APB read during a test                  MTEST_STATUS reads BUSY = 1 and every other bit 0, MTEST_RESULT reads 0,
                                        and the other registers read as usual. Reads do not disturb the test
APB write of another register during    takes effect as usual. A new set with COMMIT = 1 is loaded by the
a test                                  handshake when the pipeline leaves reset
core reset during a test                the sequence stops and the macros return to their functional pins at
                                        once. After the reset the core answers the request that is still high
                                        with DONE = 1, ABORTED = 1, no PASS and no FAIL bit, 32 cycles after
                                        the release
core reset after the test has ended     MTEST_STATUS and MTEST_RESULT give the test's result, or the aborted
                                        answer above if the APB side had not yet loaded it
start with select = 0                   the test ends at edge 5 with DONE = 1 and no PASS, FAIL or ABORTED bit.
                                        The pipeline is held from edge 3 and begins its cycle 0 at edge 7, as
                                        after a core reset
APB reset during a test                 the APB registers take their reset values. The core sees the request
                                        fall and stops the test and the hold within four ``clk_core`` cycles of
                                        the fall reaching it. No result is kept
``scan_en`` = 1 at any time             ``BIST_EN`` of every macro is 1 and its ``BIST_MEN``, ``BIST_WEN`` and
                                        ``BIST_REN`` are 0 while ``scan_en`` is 1, so no array is written or read.
                                        ``scan_en`` also opens every clock gate and the chains shift through the
                                        test's registers, so a test that it meets and the memory test registers
                                        are left undefined. The SoC asserts both resets, as after any scan
                                        operation, before it reads a result or starts a test
``test_mode`` = 1 during a test         the test ends at the next edge with DONE = 1, ABORTED = 1, no PASS and
                                        no FAIL bit. ``test_mode`` bypasses the reset synchronizers, and with
                                        them the hold
start while ``test_mode`` is 1          answered at once with DONE = 1 and ABORTED = 1
======================================  ===========================================================================

An aborted test has no PASS and no FAIL bit, and MTEST_RESULT reads 0. When a test ends early, the sequence
keeps ``BIST_EN`` for one idle cycle after its last access. A core reset returns the macros to their functional
pins at once, and ``test_mode`` releases the pipeline at once, so in these two cases a functional access can
meet the change of ``BIST_EN``. The macros then hold a partial pattern, and the pipeline starts afresh as after a
complete test.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

The sequencer sits behind its own clock gate, which opens with the start and closes after the last compare.
The failure record of each slice sits behind a gate that opens only at a start and at a compare of its macro,
so it holds its result while the block runs. The controller's selection and result registers sit
behind a gate that is open only while a test runs or a request is taken. The controller's state, its hold
register and the two synchronizers stay on the free clock (see Clock gating). The DOUT capture gate of each
wrapper also opens in the cycle after a test read.

Every new flip-flop is a scan flop on the chains of its clock. While ``scan_en`` is 1, ``BIST_EN`` of every
macro is 1 and its ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN`` are 0, so each macro ignores its functional pins
and does nothing, whatever the chains shift through the registers that drive those pins.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, at 54% starting utilization. The macros stand in two rows
along the long edges with their pins facing the bit-slice band between them. The registers of the window,
engine, synthesis, overlap-add and subtract paths are placed by script in columns from west to east, each bit in
one row band, and the slot report checks after routing that none lies more than 10 um from its slot. Input
pins are on the west edge, output pins on the east edge and all others on the north edge. The grid uses Metal1
rails, Metal5 straps and TopMetal1 straps as the supply pins, and signals stay on Metal1 to Metal5.

The outline was sized at the RTL freeze and is held since: the die is 2010.96 x 1005.48 um and the core
2000.16 x 990.36 um, at 54.1% for the netlist of the freeze and 54.8% for that of run routed-02. The south row
(``u_frame_ram``, ``u_spectrum_ram0``, ``u_delay_ram``) fits with 148 um to spare, and the fallback that would
stand ``u_delay_ram`` in the band is not used. The derivation, the macro positions, the bands and the grid
are in the floorplan note (*Floorplan*).

Area
----

The outline was sized at 54% starting utilization, and later releases moved the figure to 57.43% (run area-01)
in the same outline. Release 2.1 recovers the area by four changes that keep every port's cycle behaviour: the
tracker's histories move into unused words of the frame buffer's macro, the synthesis window moves to the
overlap buffer's read side with one multiplier, the five memory test engines share one sequence, and registers
that hold no information of their own go. The measure, the area table, each change with its schedule, saving
and risks, and the changes left out are in the area note (*Area recovery*).

Verification
------------

The reference model (*Reference model*) is bit-exact with the RTL at the engine output, the line fit, the mask
lines, the status and the output stream, and writes the test cases. The self-checking testbench runs those cases
and two directed runs that need no model (``stream`` and ``apb``). The engine, the detector and tracker, the
register file and handshake, and the input, window, spectrogram, overlap-add and subtractor also have unit benches.
The design review table (*Design review*) lists each hazard found in the plan with the run that covers it.
