routed-06: the memory test and the spare cells, outline and pins held at release 1.0
======================================================================================

This layout adds the memory test (a March engine in each SRAM wrapper, a controller and three APB registers) and
420 spare cells to release 1.1. The outline and every pin stay equal to release 1.0's LEF. The RTL is bit-exact
with release 1.1 in mission mode in all twelve bench runs.

Runs on the way
---------------

Each run below is the flow to GDS and then ``signoff run --only power,slack,electrical,clocks`` (the first one
a whole ``--release`` run). Apart from memtest-early, which ran on a clean clone of its commit, each ran on the
working tree of the commit named as base with the change of its row uncommitted, and the SHA-256 of that diff was
not recorded, so these trees can't be named exactly. The next commit holds each change, possibly with later
edits. Power is the sign-off command's workload power.

=============  =======  ===========================================  =========  =======  ========  ================
run            base     change                                       setup ns   hold ns  power mW  other
=============  =======  ===========================================  =========  =======  ========  ================
memtest-early  53a81ac  first layout with the test logic, whole      +0.265     +0.084   60.55     bench, mutants,
                        ``--release`` run                                                          rtl, structure,
                                                                                                   slew failed
check-b        e8882a9  buffer trees on every load of the test       +0.108     +0.073   60.43     slew, rtl failed
                        ports
check-c        b4b43b4  spare cells in                               +0.238     +0.046   60.47     slew failed
check-d        8eeab85  engine registers beside their macros         +0.648     +0.062   58.70     one net at 0.705
                                                                                                   ns
check-h        a359c66  test trees kept from repair, nets over       +0.318     +0.069   58.74     passed
                        800 um buffered by length
check-i        a359c66  the same, over 1,200 um                      +0.224     +0.067   60.65     passed
check-b/c (2)  e2220fc  placement density 0.66 and 0.63              +0.572,    +0.074,  58.54,    passed
                                                                     +0.389     +0.078   58.96
=============  =======  ===========================================  =========  =======  ========  ================

- memtest-early. The test logic took synthesis from 34,193 to 37,000 cells and the start utilization from 55.2%
  to 57.7%. Setup fell to +0.265 ns and power rose to 60.55 mW. The rest were faults of the first layout: the
  bench's ``apb`` run still took 0x030 for unmapped, ``scan_en`` drove ten loads with no tree (1.03 ns of slew),
  three unread ``apb_pwdata`` bits were still allowed, and the rtl check read the output register as different.
- check-b, check-c. The slew moved to the inverter that holds the macros idle in shift (``!scan_en`` to five
  wrappers), which repair leaves alone as a constant. The power stayed high: 861 more repair buffers than at
  release 1.1 drew 1.8 mW. The March engines' registers had been drawn into the middle of the band by the
  controller's broadcast, and the multiplier logic of the FFT engine stood up to 475 um east of its register
  columns (median of its drivers, against 160 um at release 1.1).
- check-d. With each engine's registers slotted beside its macro, power fell to 58.70 mW and setup rose to
  +0.648 ns. One net remained at 0.705 ns: the enable of the engine's output gate, one buffer driving 1.4 mm from
  the gate's flush counter in the engine's first column.
- check-h, check-i. Repeaters by length at global route mended that net, but at 800 um they also cost the engine's
  gate enables 0.3 ns, and buffering constant nets by length resized the test trees down to buf_1 until the
  trees were kept from repair. At 1,200 um a new synthesis (commit a359c66) spread the multiplier logic again
  (60.65 mW).
- check-b/c (2). A placement density of 0.66 keeps the multiplier logic beside its columns (median 290 um from
  multiplier 1's registers, 19 um from multiplier 2's), and 0.63 a little less. 0.66 was taken.

This run
--------

The flow to GDS, the project's checks and the views on commit 7bfe585's layout (DEF SHA-256 ``86594889``), then
``signoff run signoff/sunbird_ric.toml -j 10 --record`` in 17 minutes::

    PASS  slack        39 of 39 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 651 s
    OPEN  mutants      1 of 2 items passed, 979 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    figures: ... power_mw=58.535 period_ns=7.1428 setup_slack_ns=0.57187 hold_slack_ns=0.073829 ...
    SIGNOFF OPEN sunbird_ric (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

=====================================  ===============================  ===============================
figure                                 routed-05 (release 1.1)          routed-06
=====================================  ===============================  ===============================
setup slack                            +0.566 ns                        +0.572 ns (func, slow)
hold slack                             +0.077 ns                        +0.074 ns (shift, fast)
clk_core insertion, skew (slow, flow)  1.522 ns, 0.179 ns               1.498 ns, 0.218 ns
memory clocks (slow, flow report)      0.350 to 0.726 ns                0.378 to 0.750 ns
memory clock lead over mean register   0.81 to 1.18 ns                  0.75 to 1.12 ns
port skew, clock slew (typical)        0.109 ns, 87 ps                  0.136 ns, 90 ps
router violations, DRC, LVS            0, clean, clean                  0, clean, clean
static IR drop, worse rail             0.13% (1.5 mV)                   0.24% (2.8 mV)
power on the workload                  59.3 mW                          58.5 mW (clock 8.9, macros 4.0)
registers behind a clock gate          5,915 of 6,057 (97.7%)           6,289 of 6,443 (97.6%)
synthesized, placed cells              34,193, 42,507                   37,000, 46,208 (420 spares)
starting utilization                   55.2%                            57.7%
cell area                              733,014 um2                      789,970 um2
wire length, vias                      2.96 m, 333,605                  3.27 m, 365,003
coverage, lines and branches           99.9%, 99.4%                     99.8%, 99.2%
mutants, all and control               25 of 30, 17 of 20               25 of 30, 15 of 20
timing exceptions                      12                               16
=====================================  ===============================  ===============================

Release 1.1's power figures were measured again on a rebuild of its commit af2ce16 in a second work tree, whose
DEF matched routed-05's bit for bit (SHA-256 ``622dba04``), to give the tables below by class and unit. The
memory test's line holds only its named registers. Its logic, like all logic of the flat netlist, has no unit
name and counts under other.

Workload, the sign-off run's power check::

    class           release-1.1  release-1.2   (mW)
    clock tree             9.70         8.89
    registers             29.87        29.82
    logic                 15.73        15.84
    macros                 3.99         3.99
    total                 59.29        58.53

    unit                         clock            regs           logic          macros           total
    memory test           0.00    0.01    0.00    0.06    0.00    0.00    0.00    0.00    0.00    0.07
    other                 9.50    8.68    0.00    0.00   15.73   15.84    0.00    0.00   25.23   24.52
    u_apb_regs            0.01    0.01    0.03    0.03    0.00    0.00    0.00    0.00    0.03    0.04
    u_apb_reset_sync      0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00
    u_config_sync         0.01    0.01    0.02    0.02    0.00    0.00    0.00    0.00    0.03    0.03
    u_core_reset_sync     0.00    0.00    0.01    0.01    0.00    0.00    0.00    0.00    0.01    0.01
    u_fft_engine          0.05    0.05   21.87   21.82    0.00    0.00    0.00    0.00   21.92   21.87
    u_frame_buffer        0.02    0.02    0.31    0.32    0.00    0.00    0.91    0.91    1.24    1.26
    u_overlap_add         0.02    0.02    0.99    0.97    0.00    0.00    1.40    1.40    2.42    2.40
    u_raw_delay           0.02    0.02    0.25    0.25    0.00    0.00    0.82    0.82    1.09    1.09
    u_ridge_detect        0.00    0.00    0.56    0.55    0.00    0.00    0.00    0.00    0.56    0.56
    u_ridge_tracker       0.01    0.01    2.52    2.52    0.00    0.00    0.00    0.00    2.53    2.53
    u_sequencer           0.00    0.00    0.09    0.09    0.00    0.00    0.00    0.00    0.09    0.09
    u_spectrogram         0.03    0.03    0.65    0.60    0.00    0.00    0.85    0.85    1.53    1.48
    u_stream_in           0.01    0.01    0.21    0.21    0.00    0.00    0.00    0.00    0.22    0.22
    u_subtract            0.01    0.00    0.48    0.49    0.00    0.00    0.00    0.00    0.49    0.49
    u_synthesis           0.00    0.00    0.93    0.91    0.00    0.00    0.00    0.00    0.93    0.92
    u_test_reset_sync     0.00    0.00    0.00    0.01    0.00    0.00    0.00    0.00    0.00    0.01
    u_window              0.01    0.01    0.95    0.95    0.00    0.00    0.00    0.00    0.96    0.96

Idle, ``make power-idle`` (the ``idle_gap`` run from 66,200 to 71,400 ns, as in power-idle-02)::

    class           release-1.1  release-1.2   (mW)
    clock tree             1.92         2.05
    registers              1.55         1.62
    logic                  1.78         1.78
    macros                 0.00         0.00
    total                  5.25         5.45

    unit                         clock            regs           logic          macros           total
    memory test           0.00    0.01    0.00    0.05    0.00    0.00    0.00    0.00    0.00    0.06
    other                 1.81    1.93    0.00    0.00    1.78    1.78    0.00    0.00    3.59    3.71
    u_apb_regs            0.01    0.01    0.03    0.03    0.00    0.00    0.00    0.00    0.03    0.04
    u_apb_reset_sync      0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00
    u_config_sync         0.01    0.01    0.02    0.02    0.00    0.00    0.00    0.00    0.03    0.03
    u_core_reset_sync     0.00    0.00    0.01    0.01    0.00    0.00    0.00    0.00    0.01    0.01
    u_fft_engine          0.02    0.02    0.83    0.82    0.00    0.00    0.00    0.00    0.85    0.84
    u_frame_buffer        0.01    0.01    0.05    0.05    0.00    0.00    0.00    0.00    0.06    0.07
    u_overlap_add         0.01    0.01    0.11    0.12    0.00    0.00    0.00    0.00    0.12    0.13
    u_raw_delay           0.01    0.01    0.06    0.06    0.00    0.00    0.00    0.00    0.07    0.07
    u_ridge_detect        0.00    0.00    0.01    0.01    0.00    0.00    0.00    0.00    0.01    0.01
    u_ridge_tracker       0.01    0.01    0.09    0.09    0.00    0.00    0.00    0.00    0.10    0.10
    u_sequencer           0.00    0.00    0.09    0.09    0.00    0.00    0.00    0.00    0.09    0.09
    u_spectrogram         0.02    0.02    0.10    0.10    0.00    0.00    0.00    0.00    0.11    0.11
    u_stream_in           0.01    0.01    0.11    0.10    0.00    0.00    0.00    0.00    0.11    0.11
    u_subtract            0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00    0.00
    u_synthesis           0.00    0.00    0.01    0.01    0.00    0.00    0.00    0.00    0.02    0.02
    u_test_reset_sync     0.00    0.00    0.00    0.01    0.00    0.00    0.00    0.00    0.00    0.01
    u_window              0.01    0.01    0.03    0.04    0.00    0.00    0.00    0.00    0.04    0.04

What moved, and why
-------------------

- Setup is 6 ps better and hold 3 ps worse, within the spread of layouts seen above. The worst hold path is a
  scan link (``Q`` to ``SCD``) at the fast corner.
- The memory clocks arrive 24 to 28 ps later than at release 1.1. Each two-port macro now has four clock pins on
  its branch, the BIST clock pins beside the functional ones, and the branch's repeaters were legalized at other
  sites in the denser placement. The DOUT capture and the macro input paths are inside the slack above.
- The IR drop rose from 0.13% to 0.24%, with more cells and a denser placement; it stays far under the 3% limit
  and the block's own margin of 1.5%.
- Exceptions went from 12 to 16: a maximum delay and a cut hold check from the memory test's selection to
  ``clk_core`` and from its result to ``pclk``, with their reasons in the SDC. Port skew, wire length, cell area,
  cell counts and endpoints grew with the test logic, the spares and the repair buffers.
- runs/signoff.csv was recorded again by this run for each of these figures.

Not run or unmet
----------------

- The mutant bar over all modules stays open on the same five survivors as release 1.1 (signoff/pending).
- DRC with the kit's extra rules ran on this layout as run drc-extra-03 and passed (runs/drc-extra.rst);
  density was not checked, and the block has no metal fill.
