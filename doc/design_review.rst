Design review
=============

The plan was reviewed before any design work by readers who had no part in it. They worked concrete cases
through it and reported only faults they could show. Rows D1 to D10 and the two minor points m1 and m2 come from
that review. Rows S1 to S6 come from a second review of the fixed plan, which looked at the fixes themselves, and rows P1
onwards from the project's own runs. Rows G1 to G4 come from the project's own runs and unit benches of the
clock gating added after release 1.0, and rows M1 to M4 from those of the memory test added after release 1.1;
no separate review of the memory test plan was held. Rows E1 to E7 come from the project's own runs and benches
of the saturation flag that release 1.3 adds as a metal-only ECO; its plan had no separate review either. Rows
R1 to R5 and R-m1 to R-m5 come from the review of the release 2.0 plan: R1, R3, R4, R-m1 and R-m2 for the
findings that release 1.4 covers, and R2, R5 and R-m3 to R-m5 for those of release 2.0, the second configuration,
the stage budget, the closure gap, the power margin and the equivalence entries. Rows A1 to A3 and A-m1 to A-m5
come from the review of the release 2.1 plan for area recovery, and rows F1 to F3 and F-m from a second review
of the same plan, held on the plan as written in the area note (*Area recovery*) before its RTL, by a reader with
no part in it. Rows K1 to K4 and K-m come from the review of the release 2.2 plan for the register clock tree.
Rows C1 and C2 come from a review of the frozen design, which worked cases
through the tracker rules, and they are the reason for the tracker's change after the RTL freeze.
Every fix is in the specification, and each row names the check that covers it: a testbench run by its ``+test``
name, a unit test by its make target, or the model check (``make model-check``).

.. list-table::
   :header-rows: 1
   :widths: 26 7 27 26 14

   * - case
     - severity
     - fix
     - covered by
     - result
   * - D1. After a core reset the rings return words never written since the reset, so random valid bits from
       the raw delay pulse ``m_axis_tvalid`` (and the same after scan shift)
     - high
     - a word older than the reset reads as zero with its flags cleared (made per word by S2)
     - ``+test=reset_core``, four-state check ``make bench_xcheck``
     - pass
   * - D2. The tracker had far less time than its two hops: the gates of frame f+1 are due 65 cycles after the
       last bin of frame f
     - high
     - gates within 50 cycles, fit by hop cycle 56 of hop f+5, both budgets counted, fit double-buffered and
       latched at each inverse slot
     - tracker schedule assertions in every simulation, ``make -C tests/unit/tracker``, bit-exact output in every
       bench run
     - pass, gates at 16 of 50 cycles, fit 63 cycles before the latch
   * - D3. A set committed between close chirps reaches the previous chirp's samples still in flight (bypass
       applied to samples 298 to 511)
     - high
     - one pending set, and each unit switches at the first sample of the new chirp
     - ``+test=chirps``, model check
     - pass
   * - D4. A chirp on a new beat phase within 256 slots of the last one was lost
     - medium
     - free-running slot grid, each beat's phase kept to the output, 1024 cycles for every beat
     - ``+test=chirps`` (phases 0, 2, 3, 1, 0, 2), ``+test=stream``, latency figures of ``+test=workload``
     - pass, latency 256.00 samples minimum and maximum
   * - D5. A reset of one side during a handshake capture mixes old and new bits
     - medium
     - transfer registers loaded only by the handshake and cleared by neither reset
     - ``make -C tests/unit/control run-core_reset run-apb_reset run-random``, ``+test=reset_core``,
       ``+test=reset_apb``
     - pass
   * - D6. Track status is lost for close chirps and for the last chirp of a burst
     - medium
     - a status handshake at every track close, with a chirp count
     - ``+test=workload``, ``+test=chirps``, ``make -C tests/unit/control run-status``
     - pass
   * - D7. A ridge crossing DC (55, 58, 61, 0) misses its gate and fits to -16 bins a frame
     - medium
     - signed bins from -32 to 31, distances modulo 64
     - ``make -C tests/unit/tracker``, ``+test=workload``, model check
     - pass
   * - D8. One guard bit a stage is too few in the unscaled inverse
     - medium
     - stage widths from a written bound, ``ENGINE_WIDTH`` + 1 to + 7
     - ``python3 model/widths.py``, model check, ``tests/unit/engine/run_engine.sh``, no-wrap assertions in
       every bench run, ``+test=saturation``
     - pass
   * - D9. The south macro row barely fits the expected core
     - medium
     - outline recomputed (about 1,950 x 975 um), halo on the pin edge only, 5 um between macros, a fallback
       place for ``u_delay_ram``
     - floorplan check in CI, ``make check-floorplan``
     - pass on the placed layout
   * - D10. DOUT capture at the pins conflicts with the bit-slice slots, and the DOUT window is 1.04 ns
     - medium
     - capture registers slotted at their pins, the next stage gathers the bits into the bands
     - ``make slot-report`` on the routed layout, and sign-off slack at every corner
     - pass, 144 capture registers on their slots, every macro read and write path met at every corner (run
       routed-01)
   * - m1. A symmetric window ripples by 2.5% after overlap-add
     - low
     - periodic sqrt-Hann window
     - model check (overlap-add within 2\ :sup:`-14` of unity)
     - pass
   * - m2. Peak ties depend on the bit-reversed arrival order
     - low
     - ties go to the lower signed bin
     - ``make -C tests/unit/tracker``
     - pass
   * - S1. The line fit breaks when a ridge wraps from bin 31 to -32
     - medium
     - positions unwrapped by their modulo-64 steps before the fit, reduced modulo 64 only for the mask
     - ``make -C tests/unit/tracker`` (fit of 20, 24, 28, -32, -28 gives +4.0), the +4 bins a frame ridge of
       ``+test=workload``, model check
     - pass
   * - S2. The rule that a ring is used only once filled discards valid data after every core reset
     - high
     - each word is valid by its age against the hops since the reset
     - ``+test=first_slot`` (core reset in mid-traffic, then beats from cycle 0 with a ridge from the first
       sample, frames 0 to 5 masked, bit-exact), ``+test=reset_core``, ``make -C tests/unit/stream top``,
       ``make bench_xcheck``
     - pass
   * - S3. The status handshake at a track close replaces the configuration in the middle of a chirp
     - high
     - a set is loaded only by the chirp-start and reset-exit handshakes, so each chirp has one set, and a chirp
       starting under 256 slots after the previous one keeps the previous set
     - ``+test=config_change`` (sets written in mid-chirp with COMMIT cleared, written and set, a 245-slot
       chirp, the next chirp keeping its set through two status handshakes, bit-exact), ``+test=chirps``,
       model check
     - pass
   * - S4. A frame spanning two chirps is masked with one chirp's lines only
     - medium
     - closing lines: the old chirp's final fits mask its last two frames beside the new chirp's lines, each
       line with its own width
     - ``make -C tests/unit/tracker``, ``+test=chirps``, model check
     - pass
   * - S5. Clock gating leaves old samples in the rings, which a unit reads when it wakes
     - high
     - memory clocks are never gated and every ring is overwritten on its schedule; since release 1.1 a write
       is skipped only where the word in place is the zero being written, and a read only where the ring hop
       holds zeros alone (row G3)
     - ``+test=idle_gap`` (gaps of 735 and 900 slots in which the gates close, then chirps on other phases,
       bit-exact, no extra beat), every bench run on the gated RTL, ``make -C tests/unit/stream top`` (gated
       instance and one with its activity gates open compared in every cycle)
     - pass, unit bench at seeds 1 to 30
   * - S6. An APB reset alone leaves the default set in the registers, which the next chirp would load
     - medium
     - ``presetn`` clears COMMIT, and a handshake takes no set while COMMIT is 0
     - ``+test=reset_apb`` (``presetn`` alone inside chirp 1 while a set is committed, COMMIT 0 after it, the
       next chirp and every later one keep the set, bit-exact), ``make -C tests/unit/control run-apb_reset
       run-commit``, model check
     - pass
   * - P1. A chirp whose start lies in the first half of frame 0 (the first hop after a core reset) had no frame
       with ``new_chirp``, because frame -1 does not exist, so the detector and tracker ran that whole chirp on
       the package defaults while the subtractor used the committed set
     - medium
     - frame 0 counts a chirp start at any of its 64 positions
     - ``+test=first_slot`` and ``+test=reset_core`` with the committed set differing from the defaults,
       model check
     - pass
   * - C1. Two ridges of different slope cross inside a chirp. In the crossing frames both gates hold the
       stronger peak and both tracks take it, so afterwards both follow the stronger ridge, the weaker one lies
       outside every open gate while both slots stay open, and its interference stays for the rest of the chirp
     - high
     - a ridge feeds one track at most: when both gates report peaks at one bin or at neighbouring bins, the
       track with the smaller residual keeps its peak and the other coasts and counts a miss
     - ``+test=tracking`` (four crossings, near DC and away from it, equal and unequal strength, stronger
       ridge in either slot), its mask-line property check in ``make vectors``, ``make -C tests/unit/tracker``
     - pass, both ridges masked again from the frame after each crossing; before the fix the weaker ridge was
       on no mask line from three frames after every crossing (run tracker-01)
   * - C2. A chirp's strong ridge ends inside the frame that starts the next chirp. The gates were ignored in a
       ``new_chirp`` frame, so the free search opened the new chirp's first track on the old ridge, which then
       masked the new chirp's first frames at the old position until it missed out
     - medium
     - the closing tracks' gates fence the free search in the ``new_chirp`` frame, and their predictions for
       the next frame (held gates) fence that frame's free search too
     - ``+test=tracking`` (four chirp pairs meeting inside a frame, old ridge in either slot, one or two new
       ridges), its property check in ``make vectors``, ``make -C tests/unit/tracker``
     - pass, no line on the old ridge and no full frame of the new chirp unmasked; a new ridge inside the old
       gates opens its track up to two frames late (listed limitation)
   * - G1. A closed engine stage keeps a stale mode in its select registers, and the engine's output mode came
       from them, so the detector and spectrogram would misread an idle frame's mode
     - high
     - frame modes and start marks follow the frames on the free clock, the output mode, start and index come
       from them, and the selects load at the start of every active frame
     - ``tests/unit/engine/run_gating.sh`` (gated engine against an ungated one in every cycle, idle stretches,
       one-sided activity, resets), ``make -C tests/unit/stream top``
     - pass, seeds 1 to 20 at widths 14, 16 and 18
   * - G2. After a reset the multiplier tree registers of a closed segment hold zero, not the pattern that zero
       data loads, so a register-for-register hold check fails at the first closed cycle
     - low
     - both give a zero product; the closed-gate assertion holds the input, the product and the product of the
       tree registers at zero instead
     - closed-gate assertions in every bench run
     - pass
   * - G3. A ring access skipped in idle could leave a word that a later read takes
     - high
     - a flag for each ring hop, set by the reset and renewed at the end of each write pass: only a zero word
       into an all-zero hop is not written, and only an all-zero hop is not read; spectrum and overlap writes
       are skipped only for frames that no read uses
     - assertions of each skip in every bench run, ``+test=idle_gap``, ``+test=reset_core``
     - pass
   * - G4. The frame buffer reported frame -1 active in the second hop after a reset, though the window sends
       it as zeros
     - low
     - a frame counts as active only from frame 0 on
     - assertion that the frame buffer's activity equals the window's summary of the same frame
     - pass
   * - M1. A core reset during a memory test left the request high, and the controller started a second full
       test instead of answering with an aborted result, because its request synchronizer resets to 0
     - medium
     - the controller judges the request only once its synchronizer has settled after a reset
     - ``make -C tests/unit/memtest`` case ``abort``, ``+test=reset_core``
     - pass
   * - M2. An aborted engine dropped ``BIST_EN`` right after its last access, against the macro's idle cycle
     - low
     - one idle cycle before ``BIST_EN`` falls; at a core reset and with ``test_mode`` the change may meet an
       access, as the specification states
     - unit bench cases ``test_mode`` and ``abort``
     - pass
   * - M3. A start while ``scan_en`` is 1 was specified as answered with aborted, but ``scan_en`` opens every gate
       and reloads the registers of the handshake
     - low
     - the test and its registers are undefined under ``scan_en``, the macros are held idle, both resets follow
     - unit bench cases ``shift`` and ``shift_start``, ``+test=bypass``
     - pass
   * - M4. Left to the placer, the March engines followed the controller's broadcast into the band and pushed the
       FFT engine's multiplier logic up to 475 um from its columns (60.5 mW, setup +0.27 ns)
     - medium
     - engine registers slotted beside their macros, placement density 0.66
     - the slot report, run routed-06
     - pass, 58.5 mW, setup +0.572 ns
   * - E1. A clipped beat in the tail of a burst's last chirp, after that chirp's status handshake (about 200
       beats before its last beat), would wait for the next burst if the flag rode on the status handshake as
       beat_overflow does
     - medium
     - a clipped beat raises a saturation request of its own, and the bit is set within 9 ``clk_core`` plus 13
       ``pclk`` periods of the beat, behind a running handshake included
     - the patched bench's reads after the stream stops (*Verification*, Release 1.3), the register note's
       bound
     - pass
   * - E2. A tapped reset leaf at eight loads: the new request flop's reset on the core reset leaf
       ``reset_1044_449`` would give it nine loads, over the limit of 8 of the Liberty and the SDC, to which the
       flow packs the reset trees (RESET_TREE_FANOUT)
     - medium
     - a spare buffer of the same cluster takes one of the leaf's loads and also drives the new reset pin; the
       flag's APB reset taps a net of four loads
     - sign-off electrical (fanout), ``make eco-checks``, run eco-03
     - pass
   * - E3. New flops on a gated branch see only the edges at which their gate is open, so a set or clear at a
       closed edge would be lost
     - high
     - each flop takes its clock from the gate that is open at every edge that sets or clears it: the request
       from the control gate, whose enable now includes the clipped beat, the mark from the status transfer gate
       (every start), the flag from the status flags gate (every capture and STATUS write)
     - assertions ``control_closed_holds`` and ``flags_closed_holds`` of the patched RTL in every bench run,
       the equivalence proof of the patched layout, sign-off equiv and rtl
     - pass
   * - E4. ``[frozen]`` layers against the Metal1 pins and rails: every standard-cell pin and the grid's rails
       are on Metal1, so a held Metal1 or Via1 would fail on the first new connection
     - low
     - the layers hold only TopVia1 and TopMetal1, which the patch avoids; ``base_layers`` holds every layer
       below Metal1 and the cells' places, and the grid's special wiring is compared with release 1.2's
     - sign-off frozen, ``scripts/compare_grid.py`` in ``make eco-checks``
     - pass
   * - E5. An ECO made by editing rtl/, flow/ or the release 1.2 configuration would leave release 1.2 neither
       rebuildable nor judged by its own configuration
     - medium
     - every change is a patch in eco/ that make applies to a copy, the ECO script works on a copy of the
       routed database, and signoff/sunbird_ric_eco.toml includes the locked limits with its own ``[frozen]``
       table and goals
     - ``make signoff`` on a clean clone rebuilds release 1.2 bit for bit and runs both configurations (run
       release-1.3)
     - pass
   * - E6. The first patch took the new flops' clocks at the clock gate outputs and put the flag flop 450 um
       from its gate: the status flags gate's output then drove 66.6 fF with 0.42 ns of slew, STATUS's own
       flops were clocked 0.38 ns late (hold -0.064 ns), and a NOR2 drove the STATUS write decode 440 um
       (slew 1.14 ns)
     - medium
     - the flops take clocks from tree nets of spare fanout beside them, the APB logic sits in the cluster by the
       status flags gate, and long nets get spare repeaters
     - runs eco-01 to eco-03
     - pass
   * - E7. A leaf of the status transfer tree that also clocked the new mark flop 208 um away cost its sinks 18
       ps of hold (+0.0655 ns at the fast corner against +0.0738 ns)
     - low
     - the mark flop takes a branch net of the tree, driven by a buffer of eight times the drive
     - run eco-03: hold +0.0714 ns
     - pass
   * - R1. The bench to be locked failed at 6.25 ns: ``stream`` found no write phase for its mid-stream memory
       test, because five ``pclk`` periods are sixteen core cycles and the starting write reaches few phases
     - high
     - the run plans the write phase from both clocks' edge times and lays out the fourth chirp's beat pairs to
       it; every bound that adds ``clk_core`` and ``pclk`` periods is computed from both periods
     - the twelve runs at 7.1428 and 6.25 ns: ``make bench_sim_periods`` and sign-off's bench under both
       configurations in CI, ``make bench_periods`` in ``make signoff``; ``+test=stream``
     - pass
   * - R3. The idle power window was fixed at 66,200 to 71,400 ns, which falls inside chirp 3 at 6.25 ns
     - high
     - ``+test=idle_gap`` prints its idle window as ``idle_start_ns`` and ``idle_end_ns``, checks that no beat and
       no APB transfer falls in it, and the idle power run names the figures
     - ``make power-idle-160`` and ``make power-idle-140``, ``+test=idle_gap`` at both periods
     - pass
   * - R2. Both grades would read one functional SDC with a fixed period and compare the same views, so the
       140 MHz workload would be measured at 160 MHz (about 66.9 mW against 60.0 mW) and one grade's views
       would fail
     - high
     - the core period is ``CORE_PERIOD``, set among each mode's vars; signoff/sunbird_ric_160.toml signs off the
       160 MHz grade on the same layout with its own design file (``clk_core`` at 6.25 ns), goals and views,
       and signoff/sunbird_ric.toml the 140 MHz grade; each grade's power, idle power and timing views are its
       own (views/release-2.0/160/ and views/release-2.0/140/)
     - both configurations' sign-off runs on one layout (run release-2.0), each with ``rebuilt`` on its own
       views and its power at its own period; lock, design and bench of both in CI
     - pass
   * - R5. "No stage is added" was stricter than the specification's schedule, which holds for an engine
       latency of 75 to 106 cycles with the block's latency unchanged
     - medium
     - a stage may be added within that budget, with the schedule derived again; none was needed, since the
       multiplier paths met 6.25 ns at sign-off with the engine as it was (run closure-02), so the engine
       latency and the schedule are unchanged
     - the locked bench's latency figures, 256 sample periods for every sample, in sign-off's bench at both
       grades; setup at 160 MHz in run release-2.0
     - pass
   * - R-m3. The closure gap could exceed routed-06's 0.32 ns, since earlier layouts ranged from +0.11 to
       +0.75 ns at 140 MHz
     - low
     - the layout is built at 6.25 ns and judged by sign-off at 160 MHz before the release; trial-160-01's
       estimate came from the 140 MHz netlist (its record's correction)
     - runs closure-01 (+0.110 ns) and closure-02 (+0.120 ns), setup at 160 MHz in run release-2.0
     - pass
   * - R-m4. The power margin is about 1.6 mW at each grade, and sizing for 160 MHz costs power at both
     - low
     - each grade's workload and idle power are measured on the one layout at its own period, tabled by class
       and unit against release 1.4; synthesis maps at 7.1428 ns, which gave back 2.6 mW at 160 MHz and 2.3 mW
       at 140 MHz against a synthesis at 6.25 ns
     - runs closure-01 (68.33 and 59.86 mW, margins of 0.17 and 0.14 mW) and closure-02 (65.69 and 57.55 mW);
       both configurations' ``goals`` in run release-2.0
     - pass
   * - R-m5. Registers duplicated in the RTL for fan-out need their equivalence entries
     - low
     - no register was duplicated: the RTL is release 1.4's, and the one ``[[retimed]]`` entry (the output swap
       select's copies) stands in both configurations
     - ``rtl`` and ``equiv`` in both configurations' sign-off runs (run release-2.0)
     - pass
   * - R4. A fold of only rtl/, flow/, model/ and tb/ would miss the model's unit tests and the regenerated
       cases, which release 1.3 built only in its patched copy
     - medium
     - every file that the patches name is folded, and tests/cases/ is regenerated and committed
     - ``make fold-check`` (run fold-01), the equivalence proof of the folded design against release 1.3's
       patched RTL, ``make model-check``
     - pass
   * - R-m1. The control unit bench's hard bound of 48 cycles lies below the review's 160 MHz estimate of 57
       cycles for a set loaded behind a running handshake, and the bench had no saturation request
     - low
     - each bound is derived for both grades by a phase-stepping script (41 and 47 cycles in silicon against
       the 79-cycle deadline), the bench runs at both ratios with the derived bounds, and it drives the
       saturation request and reads the flag
     - ``make -C tests/unit/control both`` (each bound reached at the worst phase, and a bound one period
       shorter fails)
     - pass
   * - R-m2. A new layout moves the clock insertion and the register arrivals, so an SoC timed against release
       1.3's views would be wrong
     - low
     - release 1.4 ships its own views (views/release-1.4/), and the integration notes ask the SoC to retime
       the block with them; release 2.0 ships both grades' views (views/release-2.0/) and asks the same
     - ``make check-views``, ``make check-top-timing``, sign-off ``rebuilt``
     - pass
   * - A1. The candidates first named for release 2.1 give only about 28,000 to 32,000 um2 against the 48,199
       um2 that 55% needs and the 68,008 um2 that 54% needs, since none touches bulk register storage
     - high
     - the area table by unit comes first (run area-01), and the plan moves the tracker's 384 history registers
       into unused words of the frame buffer's macro and removes registers in bulk elsewhere
     - ``make area-table`` and the floorplan check's starting figure (runs area-01 and area-02)
     - pass, 53.33% at the start (81,247 um2 recovered)
   * - A2. Three real products a complex multiply would need a carry-propagate pre-adder ahead of the Booth
       recoder on the worst path at 6.25 ns and wider twiddle multiples, so they save nothing
     - medium
     - dropped: the engine keeps four real products
     - no run; the engine's RTL is unchanged, and its multiplier tree still ends the worst path (run area-02)
     - not built
   * - A3. The tracker has about 20 spare cycles after the fit pass and about 30 after the update, not a hop
     - medium
     - the plan states both windows; the history reads move the fit pass two cycles later, leaving 34 cycles
       after the update and 18 after the fit
     - the tracker's schedule assertions in every simulation; ``make -C tests/unit/tracker`` at engine latencies
       75, 76, 77, 57 and 106
     - pass
   * - A-m1. With one synthesis multiplier the overlap and raw delay reads must move earlier
     - low
     - the overlap reads move five cycles earlier inside the reconstruction slack (167 to 165 cycles); the raw
       delay keeps its slot, and each overlap read is enabled by a frame-live flag instead of the sample's valid
       bit
     - the overlap-add unit bench against the model, bit-exact; the locked bench's latency of 256 sample periods
       at both periods
     - pass
   * - A-m2. The locked bench fixes the memory test's edges 3, 3,592 and 3,594
     - low
     - the shared sequence drives the BIST pins with no register on the way, so no edge moves
     - ``make -C tests/unit/memtest both``; the locked bench's memory test runs at both periods
     - pass
   * - A-m3. A floorplan check that holds 55% would fail every landing until the area has landed
     - low
     - the miss stood in signoff/pending under ``starting_utilization`` while the changes landed, and the row
       went when the figure was met
     - the floorplan check, seen to fail on release 2.0's netlist without the row (run area-01)
     - pass
   * - A-m4. Repair at 6.25 ns added about 11,000 um2 of placed area at release 2.0
     - low
     - the area table gives the routed layout's area beside each unit's starting area
     - ``make area-table`` (runs area-01 and area-02)
     - pass, 712,698 um2 placed against 797,955
   * - A-m5. The spare flops are sg13g2_dfrbp_1, not scan twins
     - low
     - the starting figure counts the spare cells at their own area, from the flow's settings
     - the floorplan check and ``make area-table``
     - pass
   * - F1. The history write lands at hop cycle (L + 77) mod 128, which is a sample write (slot phase 1) for
       every engine latency L that is a multiple of 4 (76, 80, ... 104), and the later fit pass fails the
       update check at L = 56
     - medium
     - the write step is chosen at elaboration between the state step and the prediction step, whichever is
       not in phase 1, and the tracker's range is 57 to 106 with no gaps; an elaboration check stops any other
       build
     - ``make -C tests/unit/tracker`` at engine latencies 75, 76, 77, 57 and 106, and the elaboration check
       seen to fail at 56 and 107 and with the write forced into phase 1
     - pass
   * - F2. 36 of the 210 registers counted for the fourth change were already removed in release 2.0's
       netlist or counted twice
     - medium
     - every candidate is counted against release 2.0's register record; the change claims 135 registers
     - synthesis of the change alone (run area-02, 11,001 um2)
     - pass
   * - F3. The memory test broadcast adds endpoints that the plan did not time: the inject match into the
       failure records, and the capture and record gate enables
     - low
     - the inject match is registered beside the compared address in the sequencer (one register, no edge
       moves), and those endpoints are read at global route
     - the memory test bench at both periods; setup at 160 MHz in run release-2.1
     - pass
   * - F-m. Minor points: figures of the plan (48,199 um2 for 55%, the register totals, the overlap gap of 167
       and 165 cycles), the new ROM operand's constant bits, the frame buffer's read assertions for history
       reads, and the history read address among the timing paths
     - low
     - each taken in the area note and the RTL
     - the area note; the frame buffer's restated assertions in every simulation
     - pass
   * - K1. The memory lead window had the wrong upper end: a larger lead helps the memories' input hold as
       much as the read capture, and A_ADDR hold of 0.85 to 0.94 ns at the slow corner against a clock-to-Q of
       0.30 ns needs about 0.7 ns of lead, so a register mean of 1.25 ns leaves ``u_delay_ram`` short on every
       driven input
     - high
     - both low ends come from input hold (with the flow's 0.15 ns memory margin) and read capture at both
       corners, measured against each port's own launch and capture registers; the high end from input setup
       and the capture's hold; the fixed insertion target is dropped and the insertion derived from the window
       (*Floorplan*, Clock tree)
     - ``make check-clock`` at both corners; run cts-06 and the release runs
     - pass for the windows; the insertion, 1.807 ns against the derived 1.60, is open
   * - K2. The workload target restated the tree target, and the tree target was looser than release 2.0's:
       66.732 − (10.73 − 9.0) = 65.002 mW misses 65.0, and 9.0 mW is 1.60 uW a register
     - medium
     - tree power at most 8.5 mW (1.50 uW a register at 5,624 registers), and the 65.0 mW workload target
       written as a budget with lines for the tree, the hold delay cells and repair
     - sign-off's goals ``clock_power_mw`` and ``power_mw``; the budget in *Floorplan*, Clock tree
     - workload pass (64.70 mW); tree open at 8.90 mW
   * - K3. A trunk south and then east skews its taps by 0.37 to 0.55 ns, while paths join both ends, and
       padding the west taps adds 0.2 to 0.4 ns above the gates
     - medium
     - a trunk to the band's centre and an H of equal arms and stages to taps at the four column groups and the
       control area; the skew between taps and the delay in front of them budgeted in the floorplan note
     - the clock tree stage's tap figures; sign-off's clock skew
     - taps within 0.04 ns at the tree stage; sign-off skew 0.215 ns against 0.144 is open
   * - K4. The clock check's stage rule fails the planned tree: a tap beside the root puts a gated register at
       stage 4 and an ungated one at stage 3, while ``u_delay_ram``'s branch has 4
     - medium
     - the stage and eight-load rules replaced by derived limits (eight loads and 0.40 ns of slow-corner slew a
       net) and each memory port's timed lead inside its window at both corners
     - ``make check-clock``, and ``make check-clock-fails`` on a DEF and reports doctored past each limit
     - pass
   * - K-m. Minor points: the 140 MHz idle target (4.95 mW, not 4.9); skew and insertion as sign-off's figures;
       the gates' enable paths with a gate at its tap; the read capture's low end at today's leaf slew; the
       lead printed for ``clk_core`` alone
     - low
     - each taken: the goals of both idle configurations; the goals read sign-off's figures; delay behind a gate
       only where its enable keeps 0.3 ns, and the enable slacks in the clock check's gate table; the leaf slew
       aim of 0.15 ns, with the capture setup slack of 0.91 ns or more at the slow corner; ``pclk`` clocks no
       memory
     - ``make power-idle``; ``make check-clock``; the release runs
     - idle power open at both grades; the rest pass

The stream unit bench of S5 first compared the design with an instance whose ``scan_en`` was 1, which also
opened the gates that serve as load enables, so it failed at some seeds for a reason in the test. Its
reference now opens only the activity gates (Verification, Stream unit bench).

One point is open. No control unit test runs a status-only handshake with a newly committed set, so S3 rests on
the ``config_change`` and ``chirps`` cases. The static IR drop of the block, measured by the sign-off run from its
TopMetal1 pins, is 0.09% a rail (run routed-02).