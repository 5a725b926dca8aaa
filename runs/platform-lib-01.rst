platform-lib-01: routed-05 timed on the platform's copy of the standard-cell Liberty
====================================================================================

Release 1.1 is implemented, signed off and modelled on the kit's standard-cell Liberty, revision 0.1.4, which
synthesis and the layout flow have always used (``[[corner]]`` entries in signoff/sunbird_ric.toml). The
sign-off command otherwise reads the platform's copy, revision 0.1.3, which release 1.0 was signed off on. The
two differ in pin capacitances and in their tables. We kept the kit's revision because the flow optimizes with
it, and an earlier trial that implemented the block on 0.1.3 instead lost 0.34 ns of setup.

As a cross-check, the timing group of the sign-off command ran again on the layout of routed-05 (DEF SHA-256
``622dba04``) with ``cell_liberty`` set to the platform's copy, as ``make signoff-platform-lib`` does::

    PASS  slack        39 of 39 items passed
    figures: period_ns=7.1428 setup_slack_ns=0.74337 hold_slack_ns=0.10545 ...

========================  ======================  ======================
Liberty                   setup, func, slow       hold, fast
========================  ======================  ======================
kit, 0.1.4 (sign-off)     +0.566 ns               +0.077 ns
platform, 0.1.3           +0.743 ns               +0.105 ns
========================  ======================  ======================

The older revision reads 0.18 ns more setup slack and 28 ps more hold slack on the same layout, as it did on
release 1.0's layout (+0.682 against +0.524 ns, +0.091 against +0.071 ns). Both revisions meet every limit.
