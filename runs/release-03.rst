release-03: the release bars on releases 1.0, 1.1 and the compact derivative, SIGNOFF PASS
==========================================================================================

``make release`` ran the sign-off command with ``--release`` once for each of
the three configurations in turn: ``release-base`` (release 1.0),
``release-eco`` (release 1.1) and ``release-compact`` (the derivative, release
1.2). It was run with eight threads in the clean clone of commit 717b493 on the
build of run signoff-05, right after that run, with ``runs/signoff.csv`` as
signoff-05's ``--record`` left it (the file committed after that run), so the
record check compared each configuration's figures with those just written.
Nothing was rebuilt. The run took 2,694 s (45 minutes) and ended with exit 0::

   SIGNOFF PASS uvira_lsu: 31 passed; not applicable: frozen, levels, faults
   == release-base passed
   SIGNOFF PASS uvira_lsu_way_disable: 33 passed; not applicable: levels
   == release-eco passed
   SIGNOFF PASS uvira_lsu_compact: 32 passed; not applicable: frozen, levels
   == release-compact passed
   3 passed, 0 failed

==============  ================  ================  ================
check           release 1.0       release 1.1       release 1.2
==============  ================  ================  ================
lock            3 of 3            2 of 2            3 of 3
rebuilt         6 of 6            6 of 6            6 of 6
frozen          not applicable    6 of 6            not applicable
goals           5 of 5            13 of 13          7 of 7
faults          not applicable    1 of 1            1 of 1
record          28 of 28          31 of 31          31 of 31
==============  ================  ================  ================

Every other group passed for each configuration as in run signoff-05. The
release bars are sign-off's own; the project's own checks are not part of this
target, and the derivative's gap-column report, which failed in signoff-05, was
not run again here.
