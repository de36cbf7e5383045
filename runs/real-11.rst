real-11: equivalence runs on the two mutants that survive the testbench
========================================================================

Mutants 8 and 18 of the sign-off's mutation check survive every bench run. Each was
written again as a mutated copy of the RTL (``scripts/mutate_rtl.py``), synthesized
with the design's own script and settings, and proved against the reference of the
unchanged RTL from both resets, with ``scan_en`` held at 0, both clocks listed and the
crossings left unchecked. A register that the copy leaves without reset starts at any
value. The runs used two threads each and a budget of 1,800 s.

Mutant 18 (``joined`` stuck at 1 in the logic of ``switch_join``) changes
``switch_join`` only in a switch that waits for any way. The whole-block run found no
difference and no relation between the registers before its budget ran out. The proof
was therefore split in two: the thread switch alone, with all its inputs free and
``switch_join`` replaced by ``switch_join || (switch_valid && switch_reason ==
WAIT_ANY)``, equals the RTL's thread switch, and the whole block with mutant 18 equals
the whole block with that change moved into the thread switch. Both passed, so mutant
18 is equivalent. The thread switch reads ``wait_join`` only under ``WAIT_FILL``,
which is written in the same cycle.

Mutant 8 (``g_entry[0].entry_line`` never reset) is not equivalent over all input
sequences. The checker found a difference at the address pins of a data macro. A read
beat of ID 0 with no read of that ID outstanding, as after a core reset that cancelled
the read, is accepted, and the refill writes it to the set and tag that
``entry_line[0]`` names. That is line 0 in the RTL and the line that entry 0 held before
the reset in the mutant. The interface allows no such beat, because the interconnect
port is reset with ``rst_core_n``. With a wrapper that holds back read beats of IDs
whose read address was never taken (``tb/equiv/lsu_read_guard.sv``), the checker gave
no answer within its budget. The miss table alone differs at its ``line`` output right
after reset, as expected of a register on a port.

A bench test written for this run fills a line through entry 0, resets the
core, drives two beats of ID 0 with the data of line 0 and loads the line again.
The RTL passed it in the simulator and in Verilator, and the mutant failed it::

   FAIL cycle 680: stale read: line 30046350 read 0 times after the reset, expected once
   BENCH FAIL

The test was not kept among the bench runs, because it drives read beats that
the interface forbids, and the sign-off takes no more than twelve runs. Mutant
8 therefore stays a survivor, unproved under the interface's rule.

==============================  =======================  ====  ========  ==========================
run (``make mutant-equiv-*``)   compared                 exit  wall (s)  result
==============================  =======================  ====  ========  ==========================
``broken`` (control)            ``switch_tid`` inverted  1     112       differs at fe_flush_tid[0]
``unit-broken`` (control)       thread switch, mutant 3  1     0.6       differs at protect_set[17]
``join-on-wait-any``            block, mutant 18         2     1,336     no relation found
``unit-join``                   thread switch, moved     0     3.1       equivalent
``join-moved``                  block, 18 against moved  0     12        equivalent
``entry-line-unreset``          block, mutant 8          1     253       differs at a macro address
``entry-line-guarded``          block with the guard     2     1,541     no relation found
``unit-entry-line``             miss table, mutant 8     1     0.9       differs at line[10]
==============================  =======================  ====  ========  ==========================

Unchecked: mutant 8 under the interface's rule for read beats has no proof. A first
control, the sign-off's mutant 3 (``fresh_join`` stuck at 1) on the whole block, had no
answer after 7 minutes and was stopped. The checker's trace of mutant 8 is marked
incomplete, so the test above, not the trace, shows the sequence.
