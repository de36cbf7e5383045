signoff-10: make signoff for releases 1.6.1 and 1.7
===================================================

``make signoff`` in a clean clone of commit d860c13 beside the locked limits,
with its build in a new folder, threads pinned at 8, from 19:42 to 21:27 UTC
(105 minutes). The six configurations ran in two chains side by side: release
1.0, release 1.1 and the low-power part, and the compact derivative, the 150
MHz grade and the 32 KB derivative. The run exited 2 because the own checks of
the compact derivative and of release 1.7 failed their gap-column reports,
which signoff/pending lists.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Configuration
     - Sign-off
     - Own checks
   * - release 1.0
     - SIGNOFF PASS, 30 passed
     - all pass (reports 7 of 7, scan, reset, floorplan, views)
   * - release 1.1
     - SIGNOFF PASS, 32 passed
     - all pass
   * - release 1.4, compact
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (6 of 7)
   * - release 1.5, 150 MHz
     - SIGNOFF PASS, 31 passed
     - all pass, pins against release 1.1's
   * - release 1.6.1, 32 KB
     - SIGNOFF PASS, 31 passed
     - all pass, views within 20 ps on every interface
   * - release 1.7, low power
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (6 of 7): pins against release 1.1's,
       gating proof and proof against release 1.1's RTL (both EQUIVALENT),
       narrowed gate caught by the bench, power trace against release 1.1's

Final DEF sums (SHA-256, first 16 digits)::

    release 1.0   base         7ff0687d4cfebf5c   unchanged
    release 1.1   way_disable  35648c4daa2eddd8   unchanged
    release 1.4   compact      374bef95249f238b   unchanged
    release 1.5   fast         c6367a922c3fa855   unchanged
    release 1.6.1 32k          61c7f9a371efba4e   as run 32k-11
    release 1.7   lp           c079ab3b8e443f78   as run lp-03

Release 1.7's figures equal run lp-03s's: 35.516 mW, setup +0.363 ns, hold
+0.062 ns, drop 6.73 and 7.27 mV at 1.25 times, and the power trace gives
registers 10.88 mW, the tree 6.77 mW, the gates 0.84 mW, the macros 12.56 mW
and the logic 4.46 mW. Release 1.6.1's equal run 32k-11's. The release bars
were run for release 1.6.1 (run release-05) and release 1.7 (run release-06),
and for no other configuration on this build. The kit's extra design rules
were not run.
