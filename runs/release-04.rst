release-04: the release bars on the 150 MHz grade
=================================================

``make release-fast`` (``signoff run signoff/uvira_lsu_fast.toml --release``)
in the clean clone of commit 765ca9b, on the build that run signoff-08 left,
run beside CI. It ran 17 minutes (05:30 to 05:48) and gave::

    SIGNOFF PASS uvira_lsu_fast: 32 passed; not applicable: frozen, levels

The record check, not applicable in run signoff-08 because runs/signoff.csv
held no row of the grade before it, passes against the rows that run wrote.
The bars of the other three configurations were not run on this build; their
final DEFs keep the sums of their earlier releases.
