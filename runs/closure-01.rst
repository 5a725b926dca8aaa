closure-01: the first layout at 6.25 ns, synthesis at 6.25 ns
==============================================================

The first layout of release 2.0: the whole flow at a ``clk_core`` period of 6.25 ns, from a synthesis at
6.25 ns, in release 1.4's floorplan, outline and pins. Sign-off timed it with the 160 MHz configuration
(``--only slack,electrical,clocks``) and measured its workload power under both configurations
(``--only power``). Two layouts were made; the second mends the first one's only fault.

Trees
-----

- closure-01a: 86e5e0e with the flow's ``CORE_PERIOD`` set to 6.25 ns and the 160 MHz configuration of 597cf0c,
  uncommitted; ``make synth flow-finish``. DEF SHA-256 2cfb4f90.
- closure-01b: the same with the test pin trees of c1d1011. It is rebuilt at 597cf0c by
  ``make synth flow-finish SYNTH_CORE_PERIOD=6.25``. DEF SHA-256 0438598c.

Why trial-160-01 read the wrong netlist
---------------------------------------

``make trial-160`` (release 1.4) ran synthesis at 6.25 ns into build/synth_160, but its layout flow read the
netlist named by the parent make's exported ``NETLIST``, which was build/synth/, the 140 MHz synthesis. On a fresh
build folder the same target stopped, because that file was missing. So trial-160-01's layout was the 7.1428 ns
netlist repaired at 6.25 ns, not the 6.25 ns synthesis that its record names. Its figures stand for that netlist.
The target left the Makefile with release 2.0, whose default flow runs at 6.25 ns.

closure-01a
-----------

At global route the flow's own timing (flow/report_paths.tcl, slow corner) had no failing endpoint. The 21
endpoints under 0.3 ns were all the FFT engine's multiplier trees; the worst was +0.139 ns, from stage 4's result
into ``u_multiplier2.tree_sum_im_q[16]``. After detailed route the flow read +0.296 ns.

Sign-off at 160 MHz (t160_base, ``--only slack,electrical,clocks``):

- slack PASS: setup +0.180 ns (slow corner), hold +0.037 ns (fast corner), in both modes at every corner;
- clocks PASS: clock skew 0.285 ns, port skew 0.102 ns, clock slew 96.1 ps;
- electrical **FAIL**: 11 pins over the slew limit of 0.625 ns at the slow corner, the worst 1.363 ns.

The eleven pins are the loads of the inverted ``scan_en`` copy: the nine gates beside the memory test engines
that hold the macros' BIST enables, on both macro rows. The test pin tree builder clustered them by count alone,
so eight loads up to 2 mm apart hung on one ``sg13g2_buf_2``. At 140 MHz the same net had met 0.7 ns on release
1.4's placement by chance. The fix (c1d1011): no leaf buffer of a test pin tree takes loads that spread over
more than the tree's reach of 600 um (half the perimeter of their box). The inverted copy now has 14 buffers
instead of a few, and no other tree changed its shape beyond its clusters.

closure-01b
-----------

Sign-off at 160 MHz (t160_b):

======================  ===========  ===========
figure                  closure-01a  closure-01b
======================  ===========  ===========
setup, slow             +0.180       +0.110
hold, fast              +0.037       +0.092
electrical              FAIL (11)    PASS
clocks                  PASS         PASS
======================  ===========  ===========

The worst setup paths are the complex multipliers' partial products and trees, from the stage results:
``u_stage2.result_re_q[14]`` to ``u_multiplier1.tree_sum_im_q[16]`` at +0.110 ns and stage 4 into
``u_multiplier2`` from +0.138 ns. Nothing else lies under +0.84 ns at the slow corner (the next are the core
reset's release into the engine's first stage). The memory test's address counter, the worst path at 140 MHz in
release 1.4, is not among them.

Power (p160_b and p140_b, ``--only power``), against release 1.4's layout rebuilt at ee5eafd (58.054 mW, equal
to its release run):

=============  ===========  ====================  ====================
class (mW)     release 1.4  closure-01b, 140 MHz  closure-01b, 160 MHz
=============  ===========  ====================  ====================
clock tree     8.87         9.65                  11.00
registers      29.93        29.66                 33.87
logic          15.28        16.58                 18.92
macros         3.98         3.98                  4.54
total          58.05        59.86                 68.33
=============  ===========  ====================  ====================

Both goals were met, by 0.14 mW at 140 MHz and 0.17 mW at 160 MHz: too little to keep. The 1.8 mW over release
1.4 at 140 MHz lies in the logic (+1.30 mW: the cells that synthesis at 6.25 ns and repair added) and the clock
tree (+0.78 mW); registers and macros are unchanged. The tree's insertion delay came out at 1.66 to 1.81 ns
(mean 1.74 ns) at the slow corner, against about 1.5 ns for release 1.4. closure-02 takes the synthesis period
back to 7.1428 ns.
