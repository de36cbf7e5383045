signoff-01: whole sign-off run on the frozen outline
====================================================

The layout of commit 191fe62 (RTL af45951, outline fixed at freeze, repair
margins of 0.3 ns and 20%) was built from synthesis to GDS and the whole
sign-off command run on it in every mode, ``func``, ``mbist`` and ``shift``, at
the slow, typical and fast corners, with ``--record`` (runs/signoff.csv). It
took 25 minutes on eight cores. The verdict line::

   SIGNOFF FAIL uvira_lsu (not signed off): 28 passed; failed: mutants; not applicable:
   frozen, rebuilt, levels, faults, record

Every timing, layout, deck and simulation check passed. The excerpts::

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  power        4 of 4 items passed
           note: activity is counted from 61550 to 177763 ns of the run's 178428
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
           of over 10,000 cells
           note: density was not checked
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

===================================  ==============================================
figure                               value
===================================  ==============================================
setup slack, worst mode and corner   +0.379 ns
hold slack, worst mode and corner    +0.019 ns
power, power virus window            47.3 mW
IR drop, VDD / VSS                   4.45 / 4.31 mV (0.37% / 0.36% of 1.2 V)
IR drop at the west port registers   4.04 / 4.22 mV (limit 19.2 mV), make reports
instances (synthesis)                32,318
cell area                            722,721 um2 in a core of 3,255,527 um2
wire length                          4.33 m
===================================  ==============================================

The memory test passed on all twelve macros in the gate simulation of the
final netlist (gatesim, all runs from three random starts and from all ones).

The IR drop is the sign-off's own, static, with the power virus's activity
and the ten tap pins as the only sources. The wells deck still marks NW.b1
inside eight of the kit's macros, as in real-08, and the drc check leaves the
kit's macros out as black boxes; the same deck finds nothing on a macro's GDS
alone, and the cause is not known.

The five surviving mutants: two in the parity backlog (a bit of the last
replaced set, and the free-entry select), which need a test with three or more
bad words of one way in consecutive lookups; one MBIST failure bit stuck at 0,
which shows only with a faulty macro that the testbench cannot make; a miss
table line register without reset, which is always written before it is read;
and a join flag stuck at 1, which matters only on a miss with no eligible way,
where the thread switch ignores it. The last two are judged equivalent by
reading the RTL, not by a proof.

Global routing left 8 tracks of overflow before repair and 12 after it, none
in the gap column; the detailed router ended with no violation.
