signoff-11: make signoff for releases 1.0.1 to 1.7.1
====================================================

``make signoff`` in a clean clone of commit e6f12b5 beside the locked limits,
with its build in a new folder, threads pinned at 8, from 07:28 to 08:51 UTC
(82 minutes), with CI running beside it in another clone. The six
configurations ran in two chains side by side: releases 1.0.1 and 1.1.1 and the
low-power part, and the compact derivative, the 150 MHz grade and the 32 KB
derivative. The run exited 2 because own checks of five configurations failed,
each listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Configuration
     - Sign-off
     - Own checks
   * - release 1.0.1
     - SIGNOFF PASS, 31 passed
     - all pass (reports 7 of 7, scan, reset, floorplan, views within 15.2 ps)
   * - release 1.1.1
     - SIGNOFF PASS, 31 passed
     - pins against release 1.0.1's, scan, reset and floorplan pass; reports 6 of
       7 (report-gap-column, 1 track); check-views-sdc fails in all three modes
       (worst hold 0.3337 against 0.3307 ns), so check-views-timing did not run
       in the chain; run apart on the same build it found every interface
       within 11.2 ps
   * - release 1.4.1, compact
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (21 tracks), views within 5.1 ps
   * - release 1.5.1, 150 MHz
     - SIGNOFF PASS, 31 passed
     - pins against release 1.1.1's pass; report-gap-column (3 tracks) and
       report-strip-density (73.6%) fail; check-views fails on the execute
       inputs' hold at the slow corner (21.5 ps)
   * - release 1.6.2, 32 KB
     - SIGNOFF PASS, 31 passed
     - all pass but report-strip-density (62.4%), views within 10.3 ps
   * - release 1.7.1, low power
     - SIGNOFF PASS, 31 passed
     - all pass but report-gap-column (2 tracks): pins against release 1.1.1's,
       gating proof and proof against release 1.1.1's RTL (both EQUIVALENT),
       narrowed gate caught by the bench, power trace against release 1.1.1's,
       views within 11.3 ps

Final DEF sums (SHA-256, first 16 digits)::

    release 1.0.1  base         fa85a856ed2b20eb
    release 1.1.1  way_disable  b51e7025610a7b45
    release 1.4.1  compact      e084b9144451fd5d
    release 1.5.1  fast         9fb7d3078c5aa6ee
    release 1.6.2  32k          4b277426b29583a0
    release 1.7.1  lp           c1dd9b681c021229

Every committed view equalled the one built (the rebuilt check passed in all
six), so the layouts equal those of the working checkout that the views came
from. The ready-early fault failed the bench of releases 1.0.1 and 1.1.1, as
the faults check requires. The low-power part draws 36.04 mW against the bound
of 39.5 mW and release 1.1.1's 44.63 mW, at the same work per cycle (0.6676).
Its power trace gives registers 11.01 mW, the tree 7.22 mW, 314 gates at 0.84
mW, the macros 12.56 mW and the logic 4.41 mW; release 1.1.1's gives 19.19,
8.44, 0.15 (57 gates), 12.56 and 4.29 mW. The figures of each configuration
are in the README's table.

A first clean run on commit 0fb5bf3 was stopped after 30 minutes, because CI on
that commit failed its narrowed-gate step: with the mended netlist the first
inferred gate in file order clocks the memory test's element registers, which
the directed run never loads, so narrowing it changed nothing that the run saw
(``narrowed clockgate$_1: GATE = _06708_ and ex_req_wdata[0]``, then
``lp-equiv-narrowed: the directed run passes with a narrowed enable``). The
check now narrows the first gate that clocks store-buffer registers (commit
e6f12b5), and the run above fails on it::

   narrowed clockgate$_113: GATE = _04401_ and ex_req_wdata[0]
   FAIL cycle 461: thread 0 load data c49440ba, expected c49408ba for pc 000000b4 load addr 3006f410 size 2 signed 0 wdata 00000000 accepted at 456

CI passed 31 of 31 steps on commit e6f12b5 in 20.1 minutes with an empty HOME.
Not run: the release bars, and the kit's extra design rules.
