release-05: the release bars on release 1.6.1
=============================================

``make release-32k`` (``signoff run signoff/uvira_lsu_32k.toml --release``) in
the worktree at commit 9682f36, on the build that run 32k-11 left, threads
pinned at 8. It ran 24 minutes (19:15 to 19:40 UTC) and gave::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1163 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS uvira_lsu_32k: 32 passed; not applicable: frozen, levels

The record check, not applicable in run 32k-11, which wrote the rows, passes
against the figures that run committed to runs/signoff.csv. The layout is run
32k-11's (final DEF 61c7f9a3...). The bars of the other four configurations
were not run on this build; their final DEFs keep the sums of their releases
(run 32k-10). The kit's extra design rules were not run.
