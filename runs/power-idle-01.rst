power-idle-01: power with both clocks running and no sample in flight
======================================================================

The sign-off run gives power on the workload. For the SoC's budget we also measured the block idle, on the
layout of routed-02 (commit c27fb87), with ``make power-idle``. It runs the sign-off command's power check under
the second configuration (``signoff/sunbird_ric_extra.toml``), which counts activity only from 66,200 to
71,400 ns of the ``idle_gap`` bench run. That window starts 700 slots after the last sample of the run's second
chirp, when every unit has flushed and closed its clock gate, and ends before the third chirp's first beat.
``clk_core`` runs at 140 MHz and ``pclk`` at 50 MHz, and no APB access falls in the window.

::

    PASS  power        4 of 4 items passed, 175 s
            note: activity is counted from 66200 to 71400 ns of the run's 87283.3
    figures: power_mw=37.052

======================  ==============  ==============
component               idle (mW)       workload (mW)
======================  ==============  ==============
total                   37.05           63.08
clock network           7.18            8.72
sequential              21.47           33.58
combinational           4.49            15.65
macros                  3.91            5.14
leakage                 0.01            0.01
======================  ==============  ==============

Both are at the typical corner (1.2 V, 25 C), from a simulation without cell delays, so glitches are left out.
The workload column is routed-02's. Idle power stays at 59% of the workload's because the rings that feed the
fixed latency are written every slot and the memory clocks are never gated (design review S5), and the clock
trees run to every gate. Idle was not a target of the specification, so this is a figure for the SoC's budget,
not a miss.
