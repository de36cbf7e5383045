signoff-12: make signoff for releases 1.0.2 to 1.7.2
====================================================

``make signoff`` in a clean clone of commit 3273149 beside the locked limits,
with its build in a new folder, threads pinned at 8, from 11:48 to 13:18 UTC
(90 minutes), with CI running beside it in another clone for its first 20
minutes. The six configurations ran in two chains side by side: releases 1.0.2
and 1.1.2 and the low-power part, and the compact derivative, the 150 MHz grade
and the 32 KB derivative. The run exited 2.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Sign-off
     - Own checks
   * - release 1.0.2
     - SIGNOFF PASS, 31 passed
     - all pass (reports 7 of 7, scan, reset, floorplan, views within 18.4 ps)
   * - release 1.1.2
     - SIGNOFF FAIL, 30 passed, rebuilt failed; second whole run: SIGNOFF PASS, 31 passed
     - pins against release 1.0.2's, scan, reset, floorplan and views (within
       15.2 ps, the constraint check of the views passing) pass; reports 6 of 7
       (report-gap-column, 1 track)
   * - release 1.4.2, compact
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (78 tracks), views within 19.3 ps
   * - release 1.5.2, 150 MHz
     - SIGNOFF PASS, 31 passed
     - pins against release 1.1.2's pass; report-gap-column (45 tracks) and
       report-strip-density (83.9%) fail; check-views fails on the execute
       inputs' setup at the slow corner (33.3 ps)
   * - release 1.6.3, 32 KB
     - stopped (the machine's memory limit); second whole run: SIGNOFF PASS, 31 passed
     - scan, reset and floorplan pass; after the second run: reports 6 of
       7 (report-gap-column, 1 track), views within 11.7 ps
   * - release 1.7.2, low power
     - SIGNOFF PASS, 31 passed
     - reports 7 of 7, pins against release 1.1.2's, gating proof and proof
       against release 1.1.2's RTL (both EQUIVALENT), narrowed gate caught by
       the bench, power trace against release 1.1.2's pass; check-views fails on
       the register port's inputs' setup (34.5, 29.4 and 23.4 ps)

Final DEF sums (SHA-256, first 16 digits)::

    release 1.0.2  base         bb6ced6c3f4cb366
    release 1.1.2  way_disable  0617a276017b6388
    release 1.4.2  compact      183c0bfa3b6410c4
    release 1.5.2  fast         da641ef827ac3c32
    release 1.6.3  32k          426dad42ac00b0ab
    release 1.7.2  lp           f151691aa69a44f1

Release 1.1.2's rebuilt check failed on its Liberty views::

   fail views/way_disable/uvira_lsu_slow.lib: 5 entries differ from build/eco/views/uvira_lsu_slow.lib: uvira_lsu/m_axi_rlast/capacitance (0.0903 against 0.0858), ...

Release 1.1.2 includes the 150 MHz grade's settings (``flow/way_disable.mk``),
so the route ECO's options that were added for the grade (run fast-13) reached
its layout, after its views had been committed from the working copy's layout
without them. Its abstract, tap map and IR summary were equal. The views built
in this run were committed (commit b2ed31b, which changes no design input).

Release 1.6.3's whole sign-off was killed by the kernel's out-of-memory killer
(``Killed process ... (python3) ... anon-rss:7390096kB``) while the low-power
part's ran beside it, as it had been in the working copy's run; its layout,
views and first pass had ended, and its own reports that need the whole run's
files (IR result, crossings) failed for want of them.

After the clean run, the clone was brought to commit b2ed31b, and two whole
runs were made on the same build, one at a time: release 1.6.3's (``signoff
run signoff/uvira_lsu_32k.toml --record``, then its reports and view checks)
from 13:22 to 13:48 UTC, and release 1.1.2's (``signoff run signoff/uvira_lsu_way_disable.toml
--record``) from 13:48 to 14:03 UTC. Both gave SIGNOFF PASS with 31 checks, every committed view
equal to the one built. Release 1.6.3's reports then passed 6 of 7
(report-gap-column failing on 1 track) and its views were within 11.7 ps.

Every other committed view equalled the one built. The commit_early and
ready_early faults failed the bench of releases 1.0.2 and 1.1.2, as the faults
check requires. The low-power part draws 36.03 mW against the bound of 39.5 mW
and release 1.1.2's 44.90 mW. The mutant draws left control mutants 108 and 109
of ``lsu_pipe`` alive (18 of 20 caught, bound 70%), release 1.6.3's only the
parity backlog's crowding term (19 of 20). The figures of
each configuration are in the README's table.

CI passed 36 of 36 steps on commit 3273149 in 19.6 minutes with an empty HOME.
Not run: the release bars, and the kit's extra design rules.
