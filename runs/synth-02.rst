synth-02: store-buffer depth set to 2
=====================================

The specification asks for ``SB_DEPTH`` to be set, within 2 to 6, to the value whose first
synthesis lies nearest 31,000 instances. Depth 2 did so in synth-01 and again on the later
RTL, so the parameter's default is now 2. The count was made with ``make synth`` at the
commit that sets the default, before any layout step.

========  ==========  =======  ===============  =========
SB_DEPTH  instances   buffers  without buffers  registers
========  ==========  =======  ===============  =========
2         31,441      2,236    29,205           5,979
4         32,611      2,247    30,364           6,476
========  ==========  =======  ===============  =========

The depth 4 row is the count of the previous default, from the same script on the RTL
before this change. At depth 2 the store buffer has one shared overflow entry for a
committed store, so that three back-to-back stores to one bank still leave hits at one
access per cycle.

Synthesis estimates that the clock is met with 0.03 ns to spare. Its own worst path by
fan-out wires ran from the overflow entry's thread field into the register behind
``ex_req_ready`` (-1.54 ns), and the next from the event pulses into the ripple carry of
the event counters (-1.30 ns). Both are taken up in the RTL before the outline is frozen.
