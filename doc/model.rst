Reference model
===============

The reference model runs the whole block at sample and frame level, with no cycle-by-cycle state. It
captures the input beats into the slot grid, windows and transforms every frame, runs detection and tracking,
masks and inverts each frame, synthesizes, overlap-adds and subtracts, and places every output beat at its
cycle. It is bit-exact with the RTL at the engine output, the line fit, the mask lines, the status and the
output stream, so the testbench can compare every output word.

The arithmetic of each unit comes from that unit's own Python function, which its designer keeps bit-exact
with the RTL:

* ``model/fft.py`` holds the engine (``fft_frame``), the window ROM and the ROM multiplier.
* ``model/datapath.py`` holds analysis window, bin mask, synthesis, overlap-add and subtraction.
* ``model/tracker.py`` holds detector and tracker as one class, called once a forward frame.

``model/ric_model.py`` adds what lies between the units: beat capture and the per-sample flags, the frame
summary, the configuration handshakes and the switch point of every unit, the status records and the output
timing. ``simulate()`` takes the beats, the APB writes, the cycles of any APB reset and, after a core reset,
the register state, and returns the output beats, the status records and every intermediate frame.

We run it with Python 3 and NumPy only:

* ``make vectors`` regenerates the test cases in ``tests/cases/``.
* ``make model-check`` runs the checks in ``tests/unit/model/``.

Conventions
-----------

Time is counted in core cycles from cycle 0, the first cycle after the core reset is released, in which the
sequencer shows slot 0, phase 0, hop 0.

* A beat in cycle ``c`` lies in slot ``c // 4`` with phase ``c % 4`` and becomes grid sample ``n = c // 4 + 1``.
  A second beat in the same slot is dropped and sets the sticky overflow. Beats before cycle 0 are ignored.
* The start flag marks the first accepted beat after reset or after an accepted beat with tlast. A dropped
  beat changes no flag, even if it carries tlast.
* The inside flag is set from a start sample up to and including the next last sample. Empty slots within a
  chirp are inside, so they count for ``inside_end``.
* Frame ``f`` holds samples ``32f`` to ``32f + 63``. Samples and frames with negative index are zero and carry no
  flags.
* The frame summary has ``new_chirp`` for a start sample at positions 32 to 63 and ``inside_end`` from
  position 63. Each start sample is flagged in exactly one frame.
* The tracker sees the forward frames in order. Frame ``f`` is masked with the lines that the tracker gives
  once it has seen frame ``f + 1``.
* The estimate of sample ``32g + m`` is ``syn(g, m) + syn(g - 1, m + 32)``, and the output beat of a sample whose
  beat came in cycle ``c`` is placed in cycle ``c + 1024`` with the same tlast. Slots without a beat give no
  output beat.
* Every rounding is half up, done as an add of half an LSB and an arithmetic right shift. The engine output
  and the subtractor saturate to 16 bits.
* Bins are signed from -32 to 31 wherever the tracker or the mask uses them.

Configuration and its timing
----------------------------

The model keeps the APB register file and replays the writes in cycle order. A configuration handshake is
requested at cycle 0 (core reset exit) and in the cycle in which a start sample enters the grid, if the
previous start sample entered at least 256 slots earlier. A chirp start that comes sooner keeps the previous
chirp's set, and the hold is measured from every start, including the starts that requested nothing. A
handshake loads the register fields into the pending set only while COMMIT is set. An APB reset puts the
registers to their defaults, so COMMIT is then 0.

Each unit takes the pending set at its own point:

* Detector and tracker take it with the forward frame that has ``new_chirp``, at that frame's engine
  ``out_start``, in cycle ``128(f + 2) + ENGINE_LATENCY`` (75 in the package at present).
* Each mask line keeps the width of the set that made its fit.
* The subtractor takes it when the start sample leaves the raw delay, 255 slots after it entered the grid.

Before the first start every unit holds the package defaults, which the model reads from the package file.

The model loads a handshake's set in the cycle in which the handshake is requested. This assumes that the
handshake completes before any unit takes the pending set. The tightest case is a start sample in the last
slot of hop ``f + 1``. It enters the grid at cycle ``128(f + 1) + 124``, and the detector and tracker take the
set at ``128(f + 2) + ENGINE_LATENCY``, so the whole handshake must complete within ``ENGINE_LATENCY + 4`` core
cycles (79 at present). This includes a status handshake that may still be running. The subtractor's switch point is always earlier than the next
handshake that can load a set, because that needs a start at least 256 slots later. The cases also keep
every APB write out of the window from 64 cycles before to 192 cycles after each handshake request, so the
exact capture cycle on the APB side does not matter.

Status
------

A status record is made at the update of the forward frame ``f`` that closes a chirp's tracks. It holds the
chirp count, the valid bit of each track and the TRACK0 and TRACK1 register values (start in bits 31 to 16,
slope in bits 15 to 0, both signed Q7.8). A chirp that has no open track when it ends makes no record and
does not advance the count. The tracker raises its status request at cycle ``128(f + 3) + 24``. A dropped
beat is counted into the record when it occurs in that cycle or earlier: with no other handshake running, the
status handshake starts in the next cycle and carries every beat dropped before its start. A beat dropped
later reaches STATUS through its own overflow request within the bound of the register note (*Registers and
configuration handshake*, Overflow flag), and the cases drop no beat within 128 cycles after a status request,
where another handshake could delay the status and let it carry that beat.

Saturation flag
---------------

From release 1.3 the model also marks every output beat whose subtraction clipped, in either component, and
gives the cycle of each such beat. The flag itself is not a cycle-exact part of the model: STATUS.out_saturated
must read 1 once the latency bound of the register note (*Registers and configuration handshake*, Saturation
flag) has passed after a marked beat, and must read 0 while no marked beat has occurred since it was last
cleared. A clipped beat also requests a handshake, which the model lists beside the configuration and status
handshakes. The release 1.3 model, bench and cases are applied as the ECO's patch (see the integration notes).

The patched generator writes ``saturated.hex`` into every case, one beat word (as in ``expect.hex``) for each
clipped output beat, and ``count.hex`` gets a sixth count for it. Only the ``saturation`` case clips. It gains a
third chirp of 384 samples, 85 slots after chirp 2, which clips 30 beats from cycle 11682 to its last output beat
at cycle 12306, after its status request at about cycle 11552, so the flag of the burst's tail must arrive with
the stream stopped. Chirps 1 and 2 give the same output and statuses as before, and the case now has 2432 beats
and three statuses. One clipped beat of chirp 2 comes 6 cycles after chirp 3's configuration request, behind a
running handshake. The generator checks that ``workload`` clips no beat, so the testbench also sees the bit stay
0 for a whole run.

The write margins of the cases count configuration handshakes only, as before: the core uses a captured set
only from a handshake that a configuration request started, and a saturation handshake that runs when such a
request arrives delays it by at most one handshake, which the margin of 192 cycles after the request covers. The
clearances of ``apb_reset`` count saturation requests like status requests, because a reset near one can deliver
or lose the mark; that case clips no beat, so this changes nothing today.

Test cases
----------

Every file in ``tests/cases/<case>/`` is generated by ``model/vectors.py``, which builds the stimulus, runs the
model and writes the results. The files carry no header because ``$readmemh`` reads them, so they must never be
edited by hand. ``make model-check`` fails when the committed files differ from what the generator writes.

The files follow the interface specification. Three bits of the status words, unused there, carry extra
information for the testbench:

.. list-table::
   :header-rows: 1

   * - file
     - bits
     - content
   * - ``beats.hex``, ``expect.hex``
     - [63:36], [32], [31:0]
     - cycle, tlast, tdata (``expect.hex`` lists every beat with tvalid high)
   * - ``apb.hex``
     - [63:44], [43:32], [31:0]
     - cycle at which the write starts, paddr, pwdata
   * - ``status.hex``, ``status1.hex``
     - [63:48], [47:46], [31:0]
     - chirp_count, track_valid, TRACK0 (``status.hex``) or TRACK1 (``status1.hex``)
   * - ``status.hex``, ``status1.hex``
     - [45]
     - STATUS.beat_overflow after this status arrives, if software has not cleared it since cycle 0
   * - ``status.hex``, ``status1.hex``
     - [44:32]
     - the frame ``f`` whose update closed the chirp
   * - ``count.hex``
     - [63:0]
     - line counts of the five files above, in that order

The input samples are complex beat signals: a few constant target tones, Gaussian noise of a few LSB and
interference ridges, which are tones whose frequency moves linearly by a set number of bins a frame. Some
ridges have a gap of two or three frames, which the tracker coasts through. Every case starts its first
chirp at cycle 1024 or later (except ``core_reset`` and ``first_slot``), writes a set in the order CTRL with
COMMIT clear, THRESHOLD, WIDTHS, GAINS, CTRL with COMMIT set, and keeps writes at least 16 cycles apart.

.. list-table::
   :header-rows: 1

   * - case
     - beats
     - output beats
     - statuses
     - last output cycle
     - content
   * - ``workload``
     - 2048
     - 2048
     - 4
     - 10717
     - four chirps of 512 samples on phase 1 with gaps of 24, 40 and 56 slots, one beat every four cycles;
       a ridge across DC at 1.5 bins a frame and a ridge rising 4 bins a frame across the band edge
   * - ``chirps``
     - 2113
     - 2112
     - 6
     - 11278
     - six chirps on phases 0, 2, 3, 1, 0, 2; empty slots inside chirps; a second beat in one slot; every
       field of the set changed between chirps; one chirp starting 236 slots after the one before
   * - ``saturation``
     - 2048
     - 2048
     - 2
     - 10430
     - clipped full-scale ridges and +2047/-2048 patterns with mask width 31, then mask width 4 on a ridge
       with inverted samples
   * - ``bypass``
     - 512
     - 512
     - 1
     - 4095
     - one chirp with bypass set, so every output is the input times 16, while the chirp still reports a track
   * - ``apb_reset``
     - 2304
     - 2304
     - 9
     - 16973
     - nine chirps of 256 samples with gaps of about 150 slots; APB resets at cycles 2400 and 4000, inside
       chirps 1 and 2, then writes of THRESHOLD and WIDTHS that no handshake may take
   * - ``core_reset``
     - 2048
     - 2048
     - 4
     - 10110
     - the stream after a core reset in mid-traffic, on the new time base, with COMMIT cleared at cycle 256
   * - ``first_slot``
     - 768
     - 768
     - 2
     - 4214
     - the stream after a core reset at workload cycle 3000, its first beat in cycle 0 and a ridge from that
       sample
   * - ``config_change``
     - 1150
     - 1150
     - 4
     - 6862
     - four chirps; sets written in mid-chirp; a chirp of 245 slots, so the next chirp keeps its set; two
       chirps 10 slots apart with other mask widths
   * - ``idle_gap``
     - 876
     - 876
     - 3
     - 12086
     - three chirps on phases 1, 3, 2 after gaps of 735 and 900 slots, one starting in the last slot of a
       hop, with a new set

In the ``chirps`` case, chirp 3 starts 236 slots after chirp 2, so it keeps chirp 2's set (bypass) although a new
set was committed before it. Chirp 4 takes that set. Each set changes every field against the set in use
before it (the last one keeps bypass clear), and the generator checks each change: with that field put back,
the output or a status must differ. It does the same for ``config_change`` and ``idle_gap``. In the ``saturation`` case, mask width 31 makes the inverse
engine output saturate, but with so wide a mask the estimate follows the raw sample too closely for the
subtractor to saturate. The second chirp therefore uses mask width 4 on a ridge whose every sixteenth sample is
inverted, and there the estimate opposes the raw sample.

The ``apb_reset`` case expects the same output as without the resets and without the later writes. The reset
at cycle 2400 clears COMMIT while the workload's set is committed, so chirp 2's handshake must load nothing.
Its long gaps keep every status request at least 300 cycles from every handshake request and the resets clear
of both, so the testbench can add resets at set offsets after each handshake request from chirp 3 on. The
generator checks these distances. The ``core_reset`` case starts after the testbench has run ``workload`` up to cycle 6000 and reset the core there.
The APB registers then still hold workload's committed set, which only the reset-exit handshake can load,
because the write at cycle 256 clears COMMIT before the first chirp start.

The ``first_slot`` case starts after the testbench has run ``workload`` up to cycle 3000 and reset the core
there, so the registers hold workload's committed set. Its first beat is in cycle 0, so the start sample (1)
lies in frame -1, which does not exist. Detector and tracker therefore keep their defaults for the first
chirp, while the subtractor takes the set loaded at reset exit. The generator checks that frames 0 to 5 carry
mask lines and that every sample of the first hop has an estimate.

In ``config_change`` chirp A takes set 1, and set 2 is written in its middle. Chirp B starts 10 slots after A
ends, at position 48 of frame 17, and takes set 2, so A's last fits are made while B's new chirp switches
the tracker. Set 3 is written in the middle of B, and chirp C starts 249 slots after B, so it keeps set 2.
Chirp D takes set 3. The generator checks which handshakes load which set, that both writes lie inside a
chirp, and that A and B meet in frame 17 with A's tracks open.

In ``idle_gap`` the gaps exceed 700 slots, which the generator checks, and chirp 2 starts in slot 31 of hop 40,
the tightest case for the handshake above.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - result
   * - pass-through
     - tones and noise below the threshold give no track, and every output equals the input times 16
     - exact
   * - bypass
     - every output of the ``bypass`` case equals the input times 16
     - exact
   * - cancellation, ridge across DC
     - lone ridge at -1.5 bins a frame, amplitude 800, mask width 4: output power at least 25 dB below input
     - 28.6 dB
   * - cancellation, ridge across the band edge
     - lone ridge at +4 bins a frame, amplitude 800, mask width 6
     - 29.7 dB
   * - window overlap-add
     - ``w[n]^2 + w[n + 32]^2`` within ``2^-14`` of unity
     - ``6.1e-5`` (the symmetric window is rejected at 2.5%)
   * - all-pass round trip
     - window, forward, inverse, synthesis and overlap-add restore full-scale random input within 16 LSB
     - 52 LSB on the check's random input at ``ENGINE_WIDTH`` 14, a listed miss run as an expected failure;
       over the full-scale set of run round-trip-01, 77 LSB at 14, 22 at 16 and 16 at 18
   * - engine width
     - no stage of any frame of any case differs from a 48-bit engine
     - no wrap
   * - saturation case
     - the inverse engine output and the subtractor both saturate
     - yes
   * - configuration
     - handshake rules, the switch points and the width of each chirp's mask lines
     - pass
   * - case sensitivity
     - the ``apb_reset`` output changes if COMMIT survives the reset, and every ``core_reset`` output beat
       changes with the default set
     - pass
   * - replay after a core reset
     - ``workload`` with its committed set already in the registers at reset exit gives its own expected
       output and status
     - pass
   * - committed cases
     - the files in ``tests/cases/`` equal a fresh run of the generator, counts and cycle order hold
     - pass

In the ``workload`` case the tracked ridges lose 17.7 to 19.2 dB of power, measured as the output minus the
clean part against the ridges alone. This figure includes the targets removed where a ridge crosses them.

Known limits
------------

* A ridge of a new chirp that lies inside the closing chirp's gates in the two frames after the boundary opens
  its first track up to two frames later, because those gates fence the free search there.
* Where two ridges cross, the track that loses a shared peak gets no second choice from its gate. A weak ridge
  that crosses a strong one slowly can miss ``miss_limit`` frames in a row, so its track closes and the free
  search opens it again once the ridges have parted.
* Chirps shorter than 64 samples can close twice before the closing lines retire. The cases avoid them.
