lp-02: the low-power part's first layout and its power
======================================================

The part's first layout, from commit 940c1a5's plan: release 1.1's patched
sources with the RTL patch of ``lp/``, synthesized with clock gates from the
registers' enables (``constraints/lp/synth.sdc``), and laid out with release
1.5's settings at 133 MHz. A first synthesis with the flow's own constraints
gated 32 bits in 7 gates; synthesis gates no enable whose registers' clear
comes from an input under a path exception (the resets' release bounds) or one
timed on both clocks (``test_mode``), so the part's synthesis reads constraints
without both. It then gave 243 gates for 1,133 bits, 29,915 instances against
release 1.1's 32,801.

The layout's scan step first joined every gate's test enable to ``scan_en``,
also those of the RTL's gates, which synthesis drives from a buffer tree of
``scan_en``; it now joins only test enables that a tie cell drives (243).

Sign-off's power, slack and drop groups on this layout (``--only
parasitics,power,ir,slack``)::

    PASS  slack        60 of 60 items passed, 139 s
    PASS  power        4 of 4 items passed, 253 s
    PASS  ir           2 of 2 items passed, 419 s
    figures: power_mw=36.2 period_ns=7.518 setup_slack_ns=0.50244 hold_slack_ns=0.098359

.. list-table:: Power by class (power trace of this run against run lp-01)
   :header-rows: 1

   * - Class
     - Release 1.1 (lp-01)
     - Plan
     - lp-02
   * - registers
     - 19.04 mW
     - 10.6 mW
     - 10.87 mW
   * - clock tree
     - 9.62 mW in 1,819 cells
     - 6.1 mW
     - 7.55 mW in 1,812 cells
   * - clock gates
     - 0.16 mW in 57
     - 0.9 mW
     - 0.84 mW in 320
   * - macros
     - 12.59 mW
     - 12.6 mW
     - 12.56 mW
   * - combinational
     - 5.06 mW
     - 4.8 mW
     - 4.38 mW
   * - total
     - 46.48 mW
     - 35.5 mW
     - 36.20 mW

The registers behind a gate rose from 3,248 to 5,064; ``u_csr`` fell from 4.06
to 0.17 mW, ``u_refill`` from 2.36 to 0.60 mW and ``u_thread_switch`` from 1.58
to 0.67 mW. The tree above the gates fell from 8.97 to 6.85 mW, less than
planned, and the tree below them stayed at 0.69 mW. The clock gates' own 0.84
mW is as planned.

Global route: 2 tracks of overflow in the full route and 6 tracks on 5 gcell
edges after the last repair, all at x 1,216 to 1,231 um, y 302 to 352 um, in
the channel between the rows of ways 2 and 3 at the west column's east end.
That is the place of the west column's last strap pair (x 1,222.8 and 1,227.0
um, 93 um from the gap column), whose stacked vias take tracks of the channel's
horizontal edges (capacity 22 to 23 against 25). The gap column had none, so
report-gap-column passed. Next: the straps clear of the mouth (run lp-03).
