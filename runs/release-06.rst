release-06: the release bars on release 1.7
===========================================

``signoff run signoff/uvira_lsu_lp.toml --release`` (the recipe of ``make
release-lp``) in the working checkout at commit 0091347, on the build that run
lp-03s left, with 4 threads beside run signoff-10. Its final DEF is run lp-03's
(c079ab3b...), which run signoff-10 rebuilt from a clean checkout. It ran
about 50 minutes and gave::

    PASS  rebuilt      ... (views/lp against the build)
    PASS  faults       ... (seven narrowed enables, each failing the bench)
    PASS  record       ... (against the rows that run lp-03s wrote to runs/signoff.csv)
    SIGNOFF PASS uvira_lsu_lp: 32 passed; not applicable: frozen, levels

Every check of the release bars passed: lock, rebuilt, size, design, structure,
antenna, crossings, grid, routing, LVS, placement, RTL, equivalence, coverage,
macros, electrical, parasitics, slack, corners, power, bench, IR, DRC,
exceptions, clocks, constrained, SDC, gate simulation, mutants, goals, faults
and record. The kit's extra design rules were not run, as in every release run.
