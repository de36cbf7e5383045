signoff-03: whole sign-off from a clean checkout with the phase window and the views, SIGNOFF PASS
==================================================================================================

A fresh clone of commit c88b047, placed beside the locked limits so that the
lock check compares them, was built and checked with ``make signoff``. It runs
a first sign-off pass (parasitics, power, IR), builds the hand-off views from
its SPEF and the tap map and IR summary from its drop files, then the whole
sign-off command in every mode (``func``, ``mbist``, ``shift``) at the slow,
typical and fast corners with ``--record``, and then the project's own checks
on the routed layout. The RTL is that of signoff-02. The constraints carry the
0.1 ns phase window between the clocks, far output registers are buffered
after the tree (run real-13), and the testbench gained ``+test=mbist_fault``
in place of ``+test=mbist``. The whole of ``make signoff`` took 47 minutes on
eight cores. The verdict line::

   SIGNOFF PASS uvira_lsu: 30 passed; not applicable: frozen, levels, faults, record

Excerpts::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/lsu_miss_table.sv:99: u_miss_table.g_entry[0].entry_line is never reset
           note: survivor 18 (all): rtl/lsu_pipe.sv:967: u_pipe.joined stuck at 1 in 'end else if (joined) begin'
           note: survivor 101 (control): rtl/lsu_mbist.sv:193: bit 1 of 'guard + 2'd1' inverted
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
           of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  goals        5 of 5 items passed

The project's own checks on the same layout::

   PASSED: 0 failing checks                       (floorplan and scan targets, final DEF)
   scan-sim .../6_final.v: trace pass, shift pass (7 chains of 866 or 867 flops, one of 53)
   pass +first=core / cfg / both                  (no control output unknown after a reset)
   7 passed, 0 failed                             (make reports: gap column, tag strips, port IR,
                                                   IR at 1.25 times, clocks, crossings, picture)
   check_lef: 555 pins, 6 obstructed layers, keep-out open, antenna areas of 517 signal pins
   compare_interfaces: every interface within 20 ps of the flat timing or a known difference

===================================  ==============================================
figure                               value
===================================  ==============================================
setup slack, worst mode and corner   +0.237 ns
hold slack, worst mode and corner    +0.027 ns
crossing paths, with the window      hold +0.077 ns (fast), setup +2.004 ns (slow)
power, power virus window            46.4 mW
IR drop, VDD / VSS                   4.65 / 4.80 mV (0.39% / 0.40% of 1.2 V)
IR drop at 1.25 times the power      5.82 / 6.00 mV (limit 24 mV)
IR drop at the west port registers   4.65 / 4.76 mV (limit 19.2 mV)
power virus rate                     0.668 accesses a cycle, 0.125 refills and
                                     0.125 write-backs an access
memory test from a quiet block       5,137 cycles to mbist_done, 5,394 to ready
mutants caught                       28 of 30 (93%), control 19 of 20
coverage                             99.4% of lines, 99.5% of branches
instances (synthesis)                32,167
standard-cell area, wire length      718,850 um2, 4.40 m
global route overflow                67 tracks first, 19 at the end, none in the
                                     gap column
Liberty views against flat timing    within 7.9 ps on 60 figures
===================================  ==============================================

The views built in the clone equal the committed ones byte for byte, and CI
(``.ci/run`` with an empty HOME) passed 8 of 8 steps in 10 minutes on the same
commit.

Left out or unmet, as the notes of the run say: the kit's extra design rules,
which a release run of this size leaves out too; density, since no fill is
drawn; the inside of the kit's macros, which the design-rule and layout checks
take as black boxes; and 19 tracks of global route overflow at the channel
mouths of the east column, which the detailed router routes without a
violation. Of the three surviving mutants, mutant 18 is proved equivalent by
run real-11, mutant 8 differs only under read beats that the interface forbids
and is not proved, and mutant 101 changes the guard cycles at the macro
wrappers, which the bench does not check.
