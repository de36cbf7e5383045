signoff-13: make signoff for releases 1.0.2 to 1.7.2 with the bench's added checks
=====================================================================================

``make signoff`` in a clean clone of commit 01e0dac beside the locked limits,
with its build in a new, empty folder, threads pinned at 8, from 15:22 to 16:45
UTC (83 minutes). The design inputs are those of commit 3273149 (run
signoff-12); the bench has the added checks of ``bench_checks/`` (run bench-01),
and the low-power configuration plants ``lp/faults/counter_high_clear.patch``.
The six configurations ran in two chains side by side: releases 1.0.2 and 1.1.2
and the low-power part, and the 32 KB derivative, the compact derivative and
the 150 MHz grade. Beside it, on another clone, sign-off's bench check of
release 1.0.2 and its bench and faults checks of the low-power part ran in its
first 20 minutes, with short simulator runs. The run exited 2, on the own
checks listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Sign-off
     - Own checks
   * - release 1.0.2
     - SIGNOFF PASS, 31 passed
     - all pass (reports 7 of 7, scan, reset, floorplan, views)
   * - release 1.1.2
     - SIGNOFF PASS, 31 passed
     - pins against release 1.0.2's, scan, reset, floorplan and views pass;
       reports 6 of 7 (report-gap-column, 1 track)
   * - release 1.4.2, compact
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (78 tracks)
   * - release 1.5.2, 150 MHz
     - SIGNOFF PASS, 31 passed
     - pins against release 1.1.2's pass; report-gap-column (45 tracks) and
       report-strip-density (83.9%) fail; check-views fails on the execute
       inputs' setup at the slow corner (33.3 ps)
   * - release 1.6.3, 32 KB
     - SIGNOFF PASS, 31 passed
     - scan, reset, floorplan and views pass; reports 6 of 7
       (report-gap-column, 1 track)
   * - release 1.7.2, low power
     - SIGNOFF PASS, 31 passed
     - reports 7 of 7, pins against release 1.1.2's, gating proof and proof
       against release 1.1.2's RTL (both EQUIVALENT), narrowed gate caught by
       the bench, power trace against release 1.1.2's pass; check-views fails on
       the register port's inputs' setup (34.5, 29.4 and 23.4 ps)

Every final DEF (``results/.../6_final.def``) is byte for byte the one of run
signoff-12's build, so every layout figure, view and report equals that run's;
the DEFs with blockages (``final/uvira_lsu.def``) have the sums that run
signoff-12 gives. Every committed view equalled the one built, and
``runs/signoff.csv`` is unchanged by the run's records.

The mutant draws of every configuration catch 28 of 30 and all 20 control
mutants. The survivors are mutants 8 (a miss table line register without reset)
and the join flag stuck at 1 (18 in release 1.0.2, 19 in releases 1.1.2, 1.4.2
and 1.5.2, 20 in the low-power part, 21 in the 32 KB derivative)::

   PASS  mutants      2 of 2 items passed, 793 s
           note: survivor 8 (all): .../lp/src/rtl/lsu_miss_table.sv:99: u_miss_table.g_entry[0].entry_line is never reset
           note: survivor 20 (all): .../lp/src/rtl/lsu_pipe.sv:972: u_pipe.joined stuck at 1 in 'end else if (joined) begin', in the logic of u_pipe.switch_join

Coverage is 99.4% of lines and 99.5% of branches for release 1.0.2, 99.4% and
99.6% for the other releases but the low-power part, 99.3% and 99.6% for it.
The low-power part's faults check passed nine of nine, the upper-byte clear
fault among them::

   PASS  faults       9 of 9 items passed, 316 s

CI passed 36 of 36 steps in a clean clone of commit beb938f (this record's
commit) in 14.0 minutes with an empty HOME, after the run.
Not run: the release bars, and the kit's extra design rules.
