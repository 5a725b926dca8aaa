power-idle-02: power of the gated block, idle and on the workload, against release 1.0
======================================================================================

Release 1.1 puts 97.7% of the registers behind a clock gate and skips every memory access whose result is known
(*Sunbird-RIC specification*, Clock gating). We measured both power figures on its layout, the one of run
routed-05 (DEF SHA-256 ``622dba04``), with the same checks, corner, bench runs and window as release 1.0:

- idle: ``make power-idle``, the power check of the second configuration, which counts activity from 66,200 to
  71,400 ns of the ``idle_gap`` run. The slot grid and the latency are unchanged, so the window is the same
  stretch as in power-idle-01: 700 slots after the second chirp's last sample, before the third chirp's first
  beat, with no APB access;
- workload: the sign-off run's own power check, over the ``workload`` run.

Both are at the typical corner (1.20 V, 25 C) with activity from a zero-delay simulation, so glitches are left
out. The release 1.0 figures were measured again on a clean clone of commit 06eb520 and equal those of
power-idle-01 and routed-02 (37.052 and 63.085 mW).

::

    PASS  power        4 of 4 items passed
            note: activity is counted from 66200 to 71400 ns of the run's 87283.3
    figures: power_mw=5.2513

    PASS  power        4 of 4 items passed
    figures: power_mw=59.287

=================  ==========  ==========  ==========  ==========
class of cell      idle 1.0    idle 1.1    work 1.0    work 1.1
=================  ==========  ==========  ==========  ==========
clock tree         7.18        1.92        8.72        9.70
registers          21.47       1.55        33.58       29.87
logic              4.49        1.78        15.65       15.73
macros             3.91        0.00        5.14        3.99
total              37.05       5.25        63.08       59.29
=================  ==========  ==========  ==========  ==========

All figures in mW, from the power check's instance report, summed by ``scripts/power_table.py``. The clock
tree counts the tree's buffers and the clock gates, registers the scan flops. Logic cells carry no unit name
after synthesis, so the units below show registers and macros only:

=====================  =================  =================  ==============  ==============
unit                   registers, idle    registers, work    macros, idle    macros, work
=====================  =================  =================  ==============  ==============
``u_fft_engine``       17.70 to 0.83      23.86 to 21.87     n/a             n/a
``u_spectrogram``      1.07 to 0.10       1.25 to 0.65       0.65 to 0.00    1.18 to 0.85
``u_overlap_add``      0.90 to 0.11       1.35 to 0.99       1.16 to 0.00    1.81 to 1.40
``u_frame_buffer``     0.46 to 0.05       0.50 to 0.31       1.14 to 0.00    1.23 to 0.91
``u_raw_delay``        0.47 to 0.06       0.46 to 0.25       0.97 to 0.00    0.92 to 0.82
``u_stream_in``        0.42 to 0.11       0.39 to 0.21       n/a             n/a
``u_ridge_tracker``    0.10 to 0.09       2.52 to 2.52       n/a             n/a
other units            0.35 to 0.20       3.24 to 3.07       n/a             n/a
=====================  =================  =================  ==============  ==============

Idle power fell from 37.05 to 5.25 mW (target 10 mW or less) and workload power from 63.08 to 59.29 mW (target
60.0 mW or less). Idle, the engine's segment gates are closed, no ring is read or written, and the remaining
power is the clock tree down to the gates (1.9 mW), the 142 free registers and the gates' latches, and the
logic that the free registers drive. On the workload the engine is fully occupied inside each chirp, as the
specification asks, so its registers still draw 22 mW, and the saving comes from the slot-rate units, the
skipped ring accesses and the engine's gaps between chirps. The clock tree draws 1.0 mW more on the workload,
because the 35 new gates and the trees below them add 79 buffers and the gates' own latches to a tree that runs
almost all the time.

Not measured: glitch power, and power at the slow or fast corner.
