routed-05: the gated block, pins held at release 1.0, on one Liberty revision
=============================================================================

Four changes separate this layout from release 1.0 (routed-02): clock gating throughout the block with the
skipped memory accesses, the pins fixed from the table of release 1.0's LEF, sign-off and views on the kit's
standard-cell Liberty (revision 0.1.4), and two closure fixes that the runs below called for. The RTL is
bit-exact with release 1.0 in all twelve bench runs.

Runs on the way
---------------

- gated-01, the early ``signoff run --release`` on the first layout with gates (the engine only, commit
  ca480cb). All of timing, routing, DRC, LVS, IR and power passed (setup +0.577 ns, 61.1 mW). It failed on the
  slew of two nets at the slow corner (0.7397 ns at ``u_ridge_tracker.history[1].positions[46]`` SCD, against
  0.7), on mutants (25 of 30) and on record. Sign-off extracts the slow corner with the rules' capacitance times
  1.12, so the global-route repair margin went from 10% to 20% (commit 6116300).
- routed-03, ``make signoff`` with ``--record`` on a clean clone of commit 573998c, the whole gating. Every
  check passed but mutants (setup +0.687 ns, hold +0.089 ns, 59.3 mW). The flow's reports showed the memory
  clocks 0.10 ns later than at release 1.0. The tree builder had put the register tree's root 600 um from the
  port, so the port's outside driver charged 70 fF of wire (slew 0.17 ns at the memory root buffer, against
  0.08 ns). The root buffers now stand beside the port (commit 9dfabf7).
- routed-04, a clean clone of commit ba153f7. Electrical failed on one multiplier tree net, 0.703 ns at
  ``u_fft_engine.u_multiplier2.tree_sum_im_q[13]``, and the run was stopped there. The margin went to 30%
  (commit f736701), and on the same layout the electrical and slack groups then passed.

This run
--------

``make signoff``'s steps ran on a clean clone of commit 4912962, with the sign-off command given ``--record``
in place of the plain run: the flow to GDS, the project's checks, the views, sign-off in 15 minutes with 12
threads, then ``make check-top-timing`` against it. The layout's DEF SHA-256 starts ``622dba04``::

    OPEN  mutants      1 of 2 items passed, 724 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=59.287 period_ns=7.1428 setup_slack_ns=0.56563 hold_slack_ns=0.077037 ...
    SIGNOFF OPEN sunbird_ric (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

=====================================  ===============================  ===============================
figure                                 routed-02 (release 1.0)          routed-05
=====================================  ===============================  ===============================
setup slack, kit's Liberty 0.1.4       +0.524 ns                        +0.566 ns (func, slow)
hold slack, kit's Liberty 0.1.4        +0.071 ns                        +0.077 ns (func and shift, fast)
setup, hold on the platform's 0.1.3    +0.682 ns, +0.091 ns             +0.743 ns, +0.105 ns
clk_core insertion, skew (slow)        1.610 ns, 0.128 ns               1.522 ns, 0.179 ns
memory clocks (slow, flow report)      0.365 to 0.725 ns                0.350 to 0.726 ns
port skew, clock slew (typical)        0.103 ns, 86 ps                  0.109 ns, 87 ps
router violations, DRC, LVS            0, clean, clean                  0, clean, clean
static IR drop, worse rail             0.09% (1.1 mV)                   0.13% (1.5 mV)
power on the workload                  63.1 mW                          59.3 mW (clock 9.7, macros 4.0)
registers behind a clock gate          2,478 of 5,985 (41.4%)           5,915 of 6,057 (97.7%), 53 gates
synthesized, placed cells              33,942, 41,880                   34,193, 42,507
cell area, utilization                 718,394 um2, 58.2%               733,014 um2, 58.9%
wire length, vias                      2.91 m, 328,236                  2.96 m, 333,605
coverage, lines and branches           99.8%, 99.4%                     99.9%, 99.4%
mutants, all and control               27 of 30, 16 of 20               25 of 30, 17 of 20
=====================================  ===============================  ===============================

The routed-02 figures on the kit's Liberty are from the same layout timed again under the new corners; its
own run gave those on the platform's copy. The platform's figures for routed-05 are run platform-lib-01, the
timing group alone with ``cell_liberty`` set to the platform's copy, on the same layout.

Figures that moved against the record of release 1.0, each recorded again by this run:

- cell_area_um2, 718,394 to 733,014: 72 registers, 35 clock gates and their enable logic, and 79 more clock
  buffers below the new gates.
- synth_cells, 33,942 to 34,193, and timed_endpoints, 36,148 to 36,650: the same new registers and gates.
- excepted_endpoints, 12,292 to 12,506: the new registers and gates each add their excepted test pins.
- wire_length_um, 2.907 to 2.957 m: the new cells and the trees below the gates.
- setup_slack_ns, +0.682 to +0.566 ns, and hold_slack_ns, +0.091 to +0.077 ns: the Liberty revision. On one
  revision both improved (table above).
- power_mw, 63.085 to 59.287 mW: the clock gating (run power-idle-02).

Project checks on the same layout:

- clock check: 5,915 of 6,057 registers (97.7%) behind a gate, against the specification's 90%; ``clk_core``
  1,010 buffers and inverters, 44 gates, 5,834 registers; ``pclk`` 50, 9 and 223; leaves of eight at most;
  the worst gate enable slack +1.13 ns at the slow corner; the memory clocks 0.81 to 1.18 ns ahead of the mean
  register at the slow corner (0.86 to 1.22 ns at release 1.0, because the register tree now arrives 53 ps
  earlier) and 0.33 to 0.51 ns at the fast one;
- slot report: every one of 3,822 slotted registers at 0.000 um from its slot, the 3,710 of the five paths
  among them;
- floorplan and pin check: the outline equals the frozen ``DIE_SIZE``, 55.2% utilization at the start, every
  signal pin fixed;
- scan shift: all eight chains shift (833 or 834 flops on ``clk_core``, 223 on ``pclk``);
- four-state check: no control output unknown after reset, on the RTL and on the routed netlist;
- views: ``make check-views`` passed, the LEF's outline and 173 pins equal release 1.0's; ``make
  check-top-timing`` passed, the models within 6.9 ps of flat timing (held at 10 ps) and flat timing equal to
  this run's port figures at every corner.

Not run here: DRC with the kit's extra rules, and density, which was not checked. Idle power is run
power-idle-02.
