drc-02: the kit's extra design rules on every release's GDS
===========================================================

The design-rule check of ``make signoff`` leaves the kit's extra rules out
(``[decks] extra_rules = false``), and releases 1.6 to 1.6.3 broke one of them,
Slt.c.TM1, along their 34.53 um TopMetal1 trunks. This run checks release
1.6.4's 30 um trunks (run 32k-12) and every other release against the main and
extra rules. Layouts: those of commit 7195f33, laid out on this
machine with threads pinned at 8; the five releases other than 1.6.4 give the
DEFs with blockages of run signoff-13 byte for byte.

Windows of release 1.6.4's GDS
------------------------------

A first look, by hand and outside the project's targets: four windows over the
full height of release 1.6.4's GDS, one around each trunk pair (x 400 to 512,
1,310 to 1,426, 2,225 to 2,335 and 2,700 to 2,806.56 um), cut with KLayout's
clip and run through the kit's ``run_drc.py`` with its main deck and
``sg13g2_maximal.drc`` (density off, 9 to 22 minutes a window), and a copy of
the first window with its VDD trunk widened to 34.53 um (x 419.515 to 454.045
um, release 1.6.3's width and place)::

    window 1 (x 400 to 512)     markers 5129  rules 26  TopMetal1, TopVia and slit rules: none
    window 2 (x 1310 to 1426)   markers 7954  rules 52  TopMetal1, TopVia and slit rules: none
    window 3 (x 2225 to 2335)   markers 3994  rules 50  TopMetal1, TopVia and slit rules: none
    window 4 (x 2700 to 2806)   markers 1238  rules 41  TopMetal1, TopVia and slit rules: none
    window 1 widened            markers 5130  rules 27  Slt.c.TM1: 1

The widened copy gives exactly one marker more than the same window of release
1.6.4, on Slt.c.TM1, so the rule is run and sees a 34.53 um trunk. The windows'
other markers, on front-end, Metal1 to Metal5 and via rules, were not sorted:
the windows cut through cells and macros, which leaves shapes that the full
layout does not have. The whole-die runs below judge the layouts.

make drc-extra
--------------

``make drc-extra-RELEASE`` for each release (commit b3d0e99): sign-off's drc
check (``--only drc``, 4 jobs) on a copy of the release's configuration with
``extra_rules = true`` and a patience of 12. All six were started together at
10:27 UTC; that took the machine's memory to 42 of 47 GB within five minutes,
so the runs of releases 1.1.2, 1.4.2 and 1.7.2 were stopped and started again
later, one at a time as memory allowed (11:00, 11:36 and 13:00), beside the
first three, the views' first passes and run 32k-12.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Release
     - Started, ended (UTC)
     - Check time
     - Result
   * - 1.0.2
     - 10:27, 12:52
     - 145 minutes
     - PASS, 0 markers
   * - 1.1.2
     - 11:00, 13:08
     - 128 minutes
     - PASS, 0 markers
   * - 1.4.2
     - 11:36, 12:55
     - 79 minutes
     - PASS, 0 markers
   * - 1.5.2
     - 10:27, 12:36
     - 130 minutes
     - PASS, 0 markers
   * - 1.6.4
     - 10:27, 14:01
     - 214 minutes
     - PASS, 0 markers; Slt.c.TM1 0 errors in the extra rules' part 5
   * - 1.7.2
     - 13:00, 15:51
     - 171 minutes
     - PASS, 0 markers

Every run reports ``ran 862 KLayout rules``, 0 shapes of the database missing
from the GDS and 0 cells that differ. The main rules' wells part finds 1,034
markers of NW.b1 in the copy of each layout with 256-deep macros (releases
1.0.2 to 1.5.2 and 1.7.2), every one inside a macro's outline (checked by
hand against the macros' places in the DEF), which sign-off treats as black
boxes and does not count, as in runs drc-01 and real-10; release 1.6.4's
512-deep macros give none. The extra rules' latch-up part (part 4) ended
last in every run. Density was not checked, since no fill is drawn.

The recipe's guard was tried on a bad input: on a copy of the 32 KB
configuration without its ``extra_rules = false`` line, the edited copy lacks
``extra_rules = true`` and ``grep -qx`` exits 1, which stops the target before
sign-off runs.
