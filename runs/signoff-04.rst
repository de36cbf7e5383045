signoff-04: whole sign-off of release 1.0 and of the way-disable ECO from a clean checkout
=========================================================================================

A fresh clone of commit ec760ce, placed beside the locked limits so that the lock
check compares them, was built and checked with ``make signoff``. The target now
runs two parts. The first is that of run signoff-03 for release 1.0: synthesis and
layout of the release's RTL, a first sign-off pass, the views, the whole sign-off
with ``--record`` and the project's own checks. The release's RTL, constraints
and layout scripts are those of signoff-03, and its bench has the checks that
catch mutant 101. The second part applies the ECO's patches to a copy of the
sources, synthesizes the copy, runs the ECO on the release's routed database,
and repeats the first pass, views, whole sign-off and own checks with the ECO's
configuration. The whole of ``make signoff`` took 93 minutes on eight cores.

Release 1.0::

   SIGNOFF PASS uvira_lsu: 30 passed; not applicable: frozen, levels, faults, record
   PASSED: 0 failing checks                       (floorplan and scan targets, final DEF)
   scan-sim .../base/6_final.v: trace pass, shift pass
   pass +first=core / cfg / both                  (no control output unknown after a reset)
   7 passed, 0 failed                             (make reports)
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

Release 1.1 (the ECO)::

   SIGNOFF PASS uvira_lsu_way_disable: 32 passed; not applicable: levels, record
   PASS  frozen       6 of 6 items passed          (pins, pin order, outline, placement,
                                                   clock tree; 12 clock-tree changes allowed)
   PASS  equiv        6 of 6 items passed          (against the patched RTL's synthesis)
   PASS  rtl          6 of 6 items passed          (against the patched RTL)
   PASS  faults       1 of 1 items passed          (way_mask_victim caught by the bench)
   PASS  goals        13 of 13 items passed        (91 cells added, 280 nets rerouted)
   PASSED: 0 failing checks                       (floorplan and scan targets, 6,130 flops,
                                                   chain 1 872, chain 7 60)
   scan-sim .../way_disable/6_final.v: trace pass, shift pass
   pass +first=core / cfg / both
   7 passed, 0 failed                             (make reports on the ECO's layout)
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

===================================  ==========================  ==========================
figure                               release 1.0                 release 1.1
===================================  ==========================  ==========================
setup slack, worst mode and corner   +0.237 ns                   +0.237 ns
hold slack, worst mode and corner    +0.027 ns                   +0.027 ns
power, power virus window            46.4 mW                     46.5 mW
IR drop at 1.25 times the power      5.82 / 6.00 mV              5.83 / 6.01 mV
mutants caught                       28 of 30, control 20 of 20  28 of 30, control 20 of 20
coverage of lines and branches       99.4% / 99.5%               99.4% / 99.6%
memory test from a quiet block       5,137 to mbist_done,        5,137 to mbist_done,
                                     5,394 to ready              5,394 to ready
patch                                                            91 cells, 280 nets
===================================  ==========================  ==========================

The figures of release 1.0 equal those of signoff-03 but for the control
mutants, where the bench's new checks catch mutant 101. The ECO's figures equal
those of run way-disable-01, which ran on the working copy of the same design,
and its final DEF has the same SHA-256 sum there and here. The rebuilt check
found the committed views of both releases equal to the built ones, and the
recorded figures in runs/signoff.csv came out unchanged. The run's layout
picture of release 1.1 is doc/img/layout_way_disable.png; at its scale the 91
cells of the patch, in lsu_csr's corner and beside the S3 registers of
lsu_pipe, cannot be told from the cells around them.

Not run: the release bars (``make release``) on this checkout, and the kit's
extra DRC rules, as in signoff-03.
