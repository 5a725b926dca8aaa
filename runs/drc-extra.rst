drc-extra-01 to drc-extra-03: DRC with the kit's extra rules
============================================================

The sign-off configuration runs the kit's main DRC rules only (``[decks] extra_rules = false``), as a release of
over 10,000 cells does, so the extra rules had never run on this layout. ``make drc-extra`` runs the sign-off
command's drc check alone under a second configuration, ``signoff/sunbird_ric_extra.toml``, which includes the
same locked limits and leaves the extra rules in. The signed-off configuration is unchanged.

=============  ======================  ===========  ================  =========
run            layout                  rules run    markers           time
=============  ======================  ===========  ================  =========
drc-extra-01   routed-01's, e09618f    862          0                 1,705 s
drc-extra-02   routed-02's, c27fb87    862          0                 2,212 s
drc-extra-03   routed-06's, 7bfe585    862          0                 2,152 s
=============  ======================  ===========  ================  =========

::

    PASS  drc          3 of 3 items passed, 2152 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Each run first held the GDS to the database (no shape missing, no cell different) and then ran the 862 rules
of the main and extra decks, with four processes; the extra decks take most of the time. No marker was found, so
nothing needed a fix or a reason. The second and third runs shared the machine with a whole sign-off run, which
accounts for their longer times. The release 1.1 layout (routed-05) had no such run; drc-extra-03 covers release
1.2's layout, DEF SHA-256 ``86594889``.

Not checked: the density rules, because the block carries no metal fill (the SoC fills the die), and the inside
of the SRAM macros, which the kit supplies.
