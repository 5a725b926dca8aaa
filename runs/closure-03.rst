closure-03: record runs of both grades, spares held, antennas checked as sign-off checks them
=============================================================================================

closure-02's layout went to the views and to both configurations' whole sign-off runs. The first attempt at a
clean clone then stopped in the project's own checks, and the layout that mended that failed one antenna net at
sign-off. Both faults are mended in the flow; neither touched timing or power beyond the noise of a new layout.

Record runs on closure-02's layout
----------------------------------

Run record-01: at 597cf0c plus the views (DEF SHA-256 595df719), ``signoff run ... --record`` under each
configuration, in the working build; its figures are committed at 147cf3a:

- signoff/sunbird_ric_160.toml: SIGNOFF OPEN, 29 passed, the mutant bar open under the pending row (about
  12 minutes). Setup +0.1196 ns, hold +0.0592 ns, power 65.686 mW, IR drop 0.244%, clock skew 0.178 ns, port
  skew 0.103 ns, clock slew 69.4 ps.
- signoff/sunbird_ric.toml: SIGNOFF OPEN, 29 passed, the mutant bar open. Setup +1.0124 ns, hold +0.0592 ns,
  power 57.548 mW, IR drop 0.214%.

Both draws left the same five survivors over all modules. The control draw caught 14 of 20 at 160 MHz and 15 of
20 at 140 MHz; the difference is mutant 105 (verification notes, Release 2.0: two grades on one layout), which
the control unit bench catches at both periods when planted in a copy of the RTL (run mut-105: the change planted in a copy of 0a29e85, ``make -C tests/unit/control both``, which
stopped at the first failing run at 7.1428 ns, then every run at 6.25 ns with ``make -k``).

The spare cluster that moved
----------------------------

``make signoff`` on a clean clone of 0a29e85 (DEF 595df719) stopped in ``check-final`` after 74 s: one spare of
cluster 10, its first low tie cell, stood 51.4 um from the cluster's centre (limit 50 um). It had been placed
with its cluster and was pushed 32 um east and north by the detailed placement after the clock tree, when the
tree's buffers and moved clock gates arrived beside it. The spares are now held at their sites (status FIRM)
through every detailed placement after the clock tree and after the global-route repairs, and set back to
PLACED after each (flow/spare_hold.tcl, 34ccad9). The floorplan and final checks then pass: every spare within 50
um of its cluster's centre.

The antenna net
---------------

Run record-02, the record runs on the layout with the spares held (DEF d58bff59, the tree of 4932f0f before its
antenna stage), failed the antenna check under both
configurations: net67268, into ``u_spectrogram.u_spectrum_ram1.u_macro/A_ADDR[3]``, on Metal2 at a ratio of
210.1 against 200. The router's own check, in its database, passed the same net: it reads that pin's Metal2
wire as part of a different piece, at a partial ratio of 22 on Metal3 and nothing on Metal2. So a larger repair
margin in the router's own check would not reach it. The flow now checks antennas as sign-off does
(flow/antenna_check.tcl, 4932f0f): OpenROAD reads the detailed routes' DEF with the LEFs and runs its checker,
every violated pin gets a diode beside it on its net, the net is routed again, and the repaired DEF must check
clean, or the stage fails. The check holds the number of nets in its report to the checker's own count.

Seen to fail: on the unrepaired DEF of d58bff59 the check lists exactly that pin (``u_spectrogram.u_spectrum_ram1
.u_macro A_ADDR[3]``). On this layout the stage added one diode (``antenna_signoff_0``), the router finished with
0 violations, and the recheck found none (DEF 2d61ff2a).

Figures
-------

Sign-off at 160 MHz, ``--only antenna,routing,slack,electrical,rebuilt,power`` on DEF 2d61ff2a: all passed;
setup +0.1021 ns, hold +0.0701 ns, power 65.860 mW. The record runs of d58bff59, whose figures runs/signoff.csv
holds, gave:

========================  ==============  ==============
figure                    160 MHz         140 MHz
========================  ==============  ==============
setup, slow               +0.1021         +0.9949
hold, fast                +0.0701         +0.0701
workload power            65.856 mW       57.697 mW
IR drop                   0.264%          0.232%
clock skew                0.182 ns        0.182 ns
port skew                 0.107 ns        0.107 ns
clock slew                68.8 ps         68.8 ps
========================  ==============  ==============

The worst setup path at 160 MHz is still the engine's multipliers. The release run (release-2.0) is the whole
sign-off of DEF 2d61ff2a from a clean clone.
