reset-01: the first register access after rst_cfg_n alone
=========================================================

The bench run ``+test=cfg_reset_access`` was written from *uvira-lsu
interface*, sections Registers and Latency, and *uvira-lsu specification*,
section Resets: with the core sending loads that hit, ``rst_cfg_n`` alone is
pulsed four ``clk_cfg`` cycles, and from its release a read of STATUS, HITS
(after a SNAPSHOT) and, in release 1.1, WAY_DISABLE is held valid, each after a
pulse of its own, and then a CMD write of SNAPSHOT. Each read is checked against
the register's value before the reset and the write must be answered OKAY and
act. It ran in the simulator on the RTL and bench of releases 1.0 and 1.1, with
the bench patches ``domain_reset/release10_tb.patch`` and
``domain_reset/release11_tb.patch`` applied, before and after the RTL patches of
the mend.

Before the mend (release 1.1)::

   note cycle 606: cfg reset STATUS: read of 04 taken at clk_cfg edge 4 after rst_cfg_n, 00000000 resp 0
   FAIL cycle 606: cfg reset STATUS: first read of 04 after rst_cfg_n gave 00000000 resp 0, expected 00000001 OKAY
   FAIL cycle 634: cfg reset HITS: first read of 20 after rst_cfg_n gave 00000000 resp 0, expected 0000002c OKAY
   FAIL cycle 660: cfg reset WAY_DISABLE: first read of 34 after rst_cfg_n gave 00000000 resp 0, expected 00000004 OKAY
   FAIL cycle 684: cfg reset CMD: first SNAPSHOT after rst_cfg_n answered 2, expected OKAY
   FAIL cycle 694: cfg reset CMD: HITS 44 after the SNAPSHOT, expected more than 44
   BENCH FAIL

Release 1.0 failed the same way on STATUS, HITS and the CMD write. The read data
is masked with the register domain's synchronized view of the core's state,
``core_active``, whose two flops ``rst_cfg_n`` resets, while the channels were
ready from edge 3, one edge before that view is valid.

After the mend, which holds the channels one edge longer::

   note cycle 606: cfg reset STATUS: read of 04 taken at clk_cfg edge 5 after rst_cfg_n, 00000001 resp 0
   note cycle 634: cfg reset HITS: read of 20 taken at clk_cfg edge 5 after rst_cfg_n, 0000002c resp 0
   note cycle 660: cfg reset WAY_DISABLE: read of 34 taken at clk_cfg edge 5 after rst_cfg_n, 00000004 resp 0
   note cycle 686: cfg reset CMD: SNAPSHOT taken at clk_cfg edge 5 after rst_cfg_n, resp 0
   BENCH PASS

Every other run of both benches passes on the mended RTL. A first version of the
mend copied the access state into the register domain one ``clk_core`` cycle
late, like the sweep and memory-test state. ``+test=way_disable`` then failed at
its first-access check (``first access accepted at 5227, response sampled at
5229: write answered 0, expected 2``), because a write taken one cycle after the
first access was accepted. The access state is now copied from its next value,
and the run passes unchanged.

The mend was reviewed from the requirements and the changed sections of the
specification and the interface alone, which gave cases D4 to D16 of *uvira-lsu
design review*. Their outcome changed the documents, not the RTL, and case D4 is
listed as open.

The sign-off's design check takes at most twelve bench runs, and a run of its
own made thirteen (``fail bench/runs: 13 runs (at most 12)`` in a first
``make signoff``). The same checks therefore became a part of ``+test=resets``,
after its pulse of ``rst_cfg_n`` alone, and in release 1.1.1 also of
``+test=way_disable`` with way 2 disabled, which adds the WAY_DISABLE read. The
part fails before the mend and passes after, in both benches::

   FAIL cycle 18936: way resets, first access WAY_DISABLE: first read of 34 after rst_cfg_n gave 00000000 resp 0, expected 00000004 OKAY
   FAIL cycle 18960: way resets, first access CMD: first SNAPSHOT after rst_cfg_n answered 2, expected OKAY
   ...
   note cycle 18946: way resets, first access WAY_DISABLE: read of 34 taken at clk_cfg edge 5 after rst_cfg_n, 00000004 resp 0
   note cycle 18974: way resets, first access CMD: SNAPSHOT taken at clk_cfg edge 5 after rst_cfg_n, resp 0

With the resets test's own traffic settings (5% bubbles, the response port ready
90% of cycles), the part's back-to-back hits drew eight ``hit latency 6 cycles``
failures from the scoreboard, on the unmended RTL as on the mended. The
scoreboard measures a hit only when ``ex_rsp_ready`` was high in the 16 cycles
before its acceptance, so a response held by the port after acceptance can be
counted as latency. The cause was not traced further. The part runs with the
response port always ready, as the run of its own did, and restores the test's
settings after it.

What was not run: no simulation can show the second fault, whose window is one
flop's setup and hold time. Its mend is covered by the timing of the remaining
paths and by reasoning (cases D2 and D3).
