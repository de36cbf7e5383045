signoff-05: whole sign-off of releases 1.0, 1.1 and the compact derivative from a clean checkout
================================================================================================

A fresh clone of commit 717b493, placed beside the locked limits so that the lock
check compares them, was built and checked with ``make signoff`` on an empty build
folder. The target now runs three parts. Release 1.0 and the way-disable ECO run
as in run signoff-04. Beside them, once the patched copy is synthesized, the
derivative runs its own flow from that synthesis with ``flow/compact.mk``, a first
sign-off pass, its views, its whole sign-off with ``--record`` and the project's
own checks on its layout. The whole of ``make signoff`` took 2,462 s (41 minutes)
with 8 threads a part on a machine of 15 cores, and ended with exit status 2,
because one of the derivative's own checks failed (below).

The final DEFs have these SHA-256 sums, the first two equal to those of the
clean-checkout run of commit 0eae019, the third to that of run compact-03 and of
the working-copy sign-off that followed it:

- release 1.0, ``base/6_final.def``: 7ff0687d4cfebf5c3fd54e213cebcb9ec25aa9564228073811b6faca35eeba2b
- the ECO, ``way_disable/6_final.def``: 35648c4daa2eddd8f50665712184e936bcc3a701671a87681ed7a7b9ef565b4e
- the derivative, ``flow-compact/.../base/6_final.def``: c3f46bcc4519518748691246b8314deda0607076c10509d3aecdbdb3a6876924

Release 1.0::

   SIGNOFF PASS uvira_lsu: 30 passed; not applicable: frozen, levels, faults, record
   PASSED: 0 failing checks                       (floorplan and scan targets, final DEF)
   scan-sim .../base/6_final.v: trace pass, shift pass
   pass +first=core / cfg / both                  (no control output unknown after a reset)
   7 passed, 0 failed                             (make reports)
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

Release 1.1 (the ECO)::

   SIGNOFF PASS uvira_lsu_way_disable: 32 passed; not applicable: levels, record
   PASSED: 0 failing checks
   scan-sim .../way_disable/6_final.v: trace pass, shift pass
   pass +first=core / cfg / both
   7 passed, 0 failed                             (make reports on the ECO's layout)
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

The derivative (release 1.2)::

   SIGNOFF PASS uvira_lsu_compact: 31 passed; not applicable: frozen, levels, record
   PASS  rebuilt      6 of 6 items passed          (views/compact equal to the built ones)
   PASS  goals        7 of 7 items passed          (hit goals with four ways and three)
   PASS  faults       1 of 1 items passed          (way_mask_victim caught by the bench)
   PASS  gatesim      24 of 24 items passed        (memory test on the final netlist)
   PASSED: 0 failing checks                       (floorplan and scan targets: die area
                                                   2,881,113 um2, W/H 1.600, keep-out empty,
                                                   8 chains, 6,130 flops)
   scan-sim .../base/6_final.v: trace pass, shift pass
   pass +first=core / cfg / both
   6 passed, 1 failed                             (make reports: report-gap-column failed)
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

The failed report is the gap column's congestion on the derivative's own global
route: 2 tracks of overflow on 2 horizontal gcell edges at x 1,339 to 1,354 um and
y 245 to 252 um, in channel B at the east column's mouth onto the gap column
(capacity 25, usage 26 on each). The nets there include the capture registers
of way 0 bank 0, which global placement put in channel B. The whole global route
ends with 540 tracks of overflow on 248 gcell edges (``signoff/pending``, row
``compact-global-route-overflow``); the detailed router leaves 0 violations and
sign-off's routing, DRC and LVS groups pass.

Before and after
----------------

Release 1.1 against the derivative, both from this run. Slack, power, IR, clock
and area figures are sign-off's; insertion and skew at the registers come from
``make reports`` (report-clocks, routed layout with its SPEF, slow corner).

======================================  ======================  ======================
figure                                  release 1.1             release 1.2
======================================  ======================  ======================
die, um                                 2,310.72 x 1,443.96     2,147.04 x 1,341.90
die area                                3,336,587 um2           2,881,113 um2 (-13.65%)
utilization (cells and macros / core)   51.1%                   59.4%
cell area (standard cells)              720,623 um2             724,236 um2
setup slack, worst mode and corner      +0.237 ns               +0.090 ns (func, slow)
hold slack, worst mode and corner       +0.027 ns               +0.057 ns (func, fast)
IR drop at 1.25 times, VDD / VSS        5.83 / 6.01 mV          10.56 / 9.84 mV
IR drop at the west port registers      4.66 / 4.77 mV          7.74 / 7.14 mV
global-route overflow, end of the step  19 tracks (1.0's        540 tracks on 248 edges,
                                        layout; 17 in the       2 in the gap column
                                        ECO's own route)
clock arrival core / cfg, slow          2.888 / 2.789 ns        3.421 / 3.437 ns
clock skew (sign-off)                   0.371 ns                0.380 ns
port skew (sign-off)                    0.223 ns                0.106 ns
clk_core insertion, min / mean / max    2.701 / 2.886 /         3.266 / 3.459 /
                                        3.111 ns                3.679 ns
skew at the registers                   0.410 ns                0.413 ns
clock power                             9.78 mW                 11.34 mW
power, power virus window               46.5 mW                 47.8 mW
wire length                             4.43 m                  4.34 m
crossing paths, hold / setup            +0.076 / +1.991 ns      +0.092 / +1.438 ns
Liberty views against flat timing       within 6.7 ps           within 8.8 ps
mutants caught                          28 of 30, control       28 of 30, control
                                        20 of 20                20 of 20
coverage of lines and branches          99.4% / 99.6%           99.4% / 99.6%
======================================  ======================  ======================

The derivative's timing, IR, bench, memory test, scan and reset figures equal
those of the working-copy sign-off of the same layout. Its drop at 1.25 times,
10.56 mV, lies within the specification's estimate of 11.2 mV for the leaner
grid and its target of 12 mV.

Clock insertion
---------------

The specification expected the derivative's insertion to be a little shorter
than release 1.0's, since the die is smaller. It is about 0.55 ns longer. The tree was
traced on the clock tree stage's database of each layout, with placement
parasitics at the slow corner, sink by sink from the clock pin to the root, for
every 25th ``clk_core`` sink (a script outside the flow, not committed):

- the number of tree levels from the root to a sink is 28 to 36 in release 1.0
  (29 to 31 for most) and 35 to 41 in the derivative;
- the latest sink of the derivative is an entry register of the miss table at
  (1,941, 499) um, 40 levels down: 27 levels from the root at (342, 1,244) um to
  the clock gate of miss table entry 0 at (1,374, 533) um, beside the gap column,
  and 12 levels of that gate's gated tree, which spreads 640 um east across the
  central band;
- release 1.0's latest sink is a capture register of way 0 bank 1, 35 levels
  down, behind its gate at (1,498, 994) um;
- the earliest sink of both is the clock pin of the way 1 tag macro, 29 levels
  down in release 1.0 and 34 in the derivative, so the tree builder pads the
  other branches to the deepest one, and the derivative's balancing buffers
  gather in the gap column's band rows (x 1,235 to 1,265 um).

Every branch is thus about five levels deeper, and the clock power is 1.56 mW
higher. Why the builder gives the miss table's gate a deeper path in the smaller
die was not analyzed further. Sign-off's skew is 0.380 ns against 0.371 ns, and
its port skew fell from 0.223 ns to 0.106 ns.

Not run here: the release bars (``make release``, run afterwards on this build
as run release-03), and the kit's extra DRC rules, as in signoff-03.
