signoff-09: make signoff with the 32 KB derivative
==================================================

``make signoff`` from a clean clone of commit 712e0a4 beside the locked files,
threads pinned at 8, 10:38 to 12:11 (93 minutes). Exit 2, from the own checks
listed below.

::

    SIGNOFF PASS uvira_lsu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS uvira_lsu_way_disable: 32 passed; not applicable: levels, record
    SIGNOFF PASS uvira_lsu_compact: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS uvira_lsu_fast: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS uvira_lsu_32k: 31 passed; not applicable: frozen, levels, record

Final DEFs (SHA-256): release 1.0 7ff0687d..., release 1.1 35648c4d...,
release 1.4 374bef95..., release 1.5 c6367a92..., all unchanged, and release
1.6 c1f65af065c211de..., the layout of run 32k-09.

The project's own checks pass on releases 1.0, 1.1 and 1.5. On the compact
derivative only its listed report-gap-column fails. On the 32 KB derivative the
floorplan check, scan shift, four-state reset and six of the seven reports pass;
report-gap-column fails on 3 tracks in the gap column and check-views on the
AXI4-Lite inputs' setup at the slow corner (43.5 ps), both listed in
signoff/pending. The derivative's figures equal run 32k-09's: setup +0.274 ns,
hold +0.061 ns, 50.53 mW, 8.50 and 9.68 mV at 1.25 times.

Not run: ``make release`` on this build.
