release-02: the release bars on release 1.0 and the way-disable ECO, SIGNOFF PASS
===================================================================================

``make release`` now runs the sign-off command with ``--release`` once for each
configuration, as its own target: ``release-base`` on
``signoff/uvira_lsu.toml`` into ``build/signoff-release``, then ``release-eco``
on ``signoff/uvira_lsu_way_disable.toml`` into ``build/eco/signoff-release``.
Every target runs whatever the one before it gave, and the last line counts
them. It was run with four threads in a clean clone of commit 6f77f68, beside
the locked limits, on the build of run signoff-04 (``make signoff`` from a clean
checkout of commit ec760ce). The commits between the two add the locked limits
of the compact derivative, split the release target and reword a reason in the
ECO's configuration, and change no design input, so nothing was rebuilt.
``runs/signoff.csv`` was as signoff-04 left it. The run took 104 minutes, about 52
for each configuration, and ended with exit 0::

   SIGNOFF PASS uvira_lsu: 31 passed; not applicable: frozen, levels, faults
   == release-base passed
   SIGNOFF PASS uvira_lsu_way_disable: 33 passed; not applicable: levels
   == release-eco passed
   2 passed, 0 failed

==============  ======================  ======================
check           release 1.0             release 1.1 (ECO)
==============  ======================  ======================
lock            3 of 3                  2 of 2
rebuilt         6 of 6                  6 of 6
frozen          not applicable          6 of 6
equiv           6 of 6                  6 of 6
rtl             6 of 6                  6 of 6
slack           60 of 60                60 of 60
gatesim         24 of 24                24 of 24
mutants         2 of 2                  2 of 2
drc             3 of 3                  3 of 3
lvs             11 of 11                11 of 11
goals           5 of 5                  13 of 13
faults          not applicable          1 of 1
record          28 of 28                31 of 31
==============  ======================  ======================

The figures equal those of signoff-04: setup slack +0.237 ns and hold slack
+0.027 ns in both, power 46.4 mW and 46.5 mW, 32,167 and 32,801 synthesized
cells, and mutants 8 and 18 the only survivors in both. The pending list is
empty. Not applicable: frozen (release 1.0's configuration freezes nothing),
levels (no macro is a hardened block of the project) and faults (release 1.0
lists no fault of its own).

Left out, as in release-01 and signoff-04: the kit's extra design rules and
density (``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). The ECO's faults check ran the bench on copies of the project
that lack 113 built files of over 1 MB, as its note says, and the fault still
failed the bench. The commits after 6f77f68 change the outputs that the ECO
session keeps of its global route and the layout reports (run way-disable-02),
and the release bars were not run on them. The ECO's final DEF is byte-identical
across those commits.
