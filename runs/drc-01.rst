drc-01: the kit's extra design rules on release 1.5's GDS
=========================================================

``signoff/uvira_lsu_fast_drc.toml``: release 1.5's sign-off configuration with
the kit's extra rules on (``[decks] extra_rules = true``) and a patience of 12,
run once with ``--only drc`` and 4 jobs on the GDS of run signoff-08 (final DEF
c6367a92...), beside the layout work of the 32 KB derivative. Release 1.5's
layout did not change. That configuration is no longer in the tree: ``make
drc-extra-1.5.2`` runs the same check on release 1.5.2's GDS from a copy of the
grade's configuration with the extra rules on and a patience of 12 (run
drc-02).

Result::

    PASS  drc          3 of 3 items passed, 6762 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Every part ended, and none left a marker on the block's own layout:

==============  ========  ======  =======
Part            Started   Ended   Markers
==============  ========  ======  =======
main, front     07:43     07:48   0
main, back      07:46     07:52   0
main, wells     07:41     07:46   0 on the block (the report's 1,034 lie
                                  inside the macros, which are not checked)
extra 0         07:26     08:30   0
extra 1         07:26     07:37   0
extra 2         07:26     07:35   0
extra 3         07:35     07:43   0
extra 4         07:26     09:15   0
extra 5         07:37     07:41   0
==============  ========  ======  =======

Parts 0 and 4 took 64 and 109 minutes on one core each, which is why a run at
a patience of 2 had not ended them after 90 minutes. No row goes into
signoff/pending. Density was not checked, since no fill is drawn.
