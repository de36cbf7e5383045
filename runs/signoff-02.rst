signoff-02: whole sign-off from a clean checkout, SIGNOFF PASS
==============================================================

A fresh clone of commit a54dec4 was built with ``make gds`` and checked with
``make signoff``, which runs the whole sign-off command in every mode
(``func``, ``mbist``, ``shift``) at the slow, typical and fast corners with
``--record``, and then the project's own checks on the routed layout. The RTL is
that of signoff-01; the testbench gained the parity backlog tests, which catch
the two mutants that survived there. The run took 25 minutes on eight cores.
``make signoff`` ended with exit 0. The verdict line::

   SIGNOFF PASS uvira_lsu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clone that stands apart from the
locked limits; in the working copy it passes (2 of 2 items). Excerpts::

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
           of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed

The project's own checks on the same layout::

   PASSED: 0 failing checks                       (floorplan and scan targets)
   scan-sim .../6_final.v: trace pass, shift pass (7 chains of 866 or 867 flops, one of 53)
   pass +first=core / cfg / both                  (no control output unknown after a reset)
   5 passed, 0 failed                             (make reports: gap column, tag strips,
                                                   port IR, clocks, picture)

===================================  ==============================================
figure                               value
===================================  ==============================================
setup slack, worst mode and corner   +0.379 ns
hold slack, worst mode and corner    +0.019 ns
power, power virus window            47.3 mW
IR drop, VDD / VSS                   4.45 / 4.31 mV (0.37% / 0.36% of 1.2 V)
IR drop at the west port registers   4.04 / 4.22 mV (limit 19.2 mV)
mutants caught                       27 of 30 (90%), control 19 of 20
coverage                             99.4% of lines, 99.5% of branches
instances (synthesis)                32,318
global route overflow                8 tracks, none in the gap column
===================================  ==============================================

Left out or unmet, as the notes of the run say: the kit's extra design rules,
which a release run of this size leaves out too; density, since no fill is
drawn; the inside of the kit's macros, where the wells deck marks NW.b1 (run
real-08); and 8 tracks of global route overflow at macro corners, which the
detailed router routes without a violation. Of the three surviving mutants,
one needs a faulty macro that the testbench cannot make, and two are judged
equivalent by reading the RTL, not by a proof.
