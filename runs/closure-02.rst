closure-02: the layout at 6.25 ns, synthesis at 7.1428 ns
=========================================================

closure-01b met 6.25 ns at sign-off, but drew 1.8 mW more than release 1.4 at 140 MHz and left 0.14 mW to the
140 MHz goal and 0.17 mW to the 160 MHz one. Synthesis had mapped at 6.25 ns, and its own estimate missed that
period by 0.68 ns. The paths behind that miss are the memories' reads (clock to output 5.4 to 5.6 ns at the slow
corner) and the output stream ports. Synthesis times them with ideal clocks; in the layout they meet, because the
memories' clock branch leads the registers' by about 1 ns, and the ports count from the tree's mean arrival.
So synthesis at 6.25 ns spent cells on paths that the layout does not need. This run maps at 7.1428 ns, where
synthesis met its estimate (+0.006 ns), and leaves the layout's repair to close 6.25 ns.

Tree
----

Commit 597cf0c (``SYNTH_CORE_PERIOD`` 7.1428 in the flow settings): ``make synth flow-finish``, DEF SHA-256
595df719. The same DEF came out of a copy of the working tree before that commit with ``make synth
CORE_PERIOD=7.1428`` and the layout flow at 6.25 ns. Sign-off: ``--only power,slack,electrical`` under the 160 MHz
configuration, ``--only power`` under the 140 MHz one.

Result
------

=========================  ==============  ==============  ===============
figure                     closure-01b     closure-02      release 1.4
=========================  ==============  ==============  ===============
synthesis period           6.25 ns         7.1428 ns       7.1428 ns
synthesized cells          37,341          36,973          36,973
setup at 160 MHz, slow     +0.110          +0.120          n/a
hold, fast                 +0.092          +0.059          +0.095 (140)
electrical at 160 MHz      PASS            PASS            n/a
clk_core insertion, slow   1.66 to 1.81    1.18 to 1.32    about 1.5
power at 160 MHz, mW       68.33           65.69           n/a
power at 140 MHz, mW       59.86           57.55           58.05
=========================  ==============  ==============  ===============

The worst setup path at 160 MHz is again the engine's second multiplier, stage 4's result into
``u_multiplier2.tree_sum_re_q[20]`` at +0.120 ns; the first multiplier follows at +0.174 ns, and nothing else lies
under 1.5 ns at the slow corner. The worst hold is the APB write data into the register file at the fast
corner, +0.059 ns (``apb_pwdata[16]`` to ``u_apb_regs.miss_limit[0]``), against the port's minimum delay of 0.

Power by class, at 160 MHz against closure-01b, and at 140 MHz against release 1.4 (``scripts/power_table.py``):

=============  ===========  ==========  ===========  ==========
class (mW)     closure-01b  closure-02  release 1.4  closure-02
               160 MHz      160 MHz     140 MHz      140 MHz
=============  ===========  ==========  ===========  ==========
clock tree     11.00        9.67        8.87         8.48
registers      33.87        33.90       29.93        29.69
logic          18.92        17.58       15.28        15.40
macros         4.54         4.54        3.98         3.98
total          68.33        65.69       58.05        57.55
=============  ===========  ==========  ===========  ==========

By unit, the registers and clock gates of every unit draw what they drew in release 1.4 within 0.2 mW (the FFT
engine 21.68 mW against 21.87 at 140 MHz); combinational cells and tree buffers carry no unit in the flat netlist.
The 2.6 mW that closure-02 saves at 160 MHz lies in the clock tree (1.33 mW, with an insertion delay 0.49 ns
shorter) and in the logic (1.34 mW).

Decision
--------

Synthesis maps at 7.1428 ns for both grades (flow settings, ``SYNTH_CORE_PERIOD``); the layout, its repair and
both sign-offs keep their own periods. This layout was taken to the views and to both configurations' sign-off runs.
