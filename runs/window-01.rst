window-01: a register write and rst_cfg_n asserted at the edges after its take
================================================================================

The window parts of the bench patches ``write_window/release10_tb.patch`` and
``write_window/release11_tb.patch`` were run in the simulator on the RTL of
releases 1.0.1 and 1.1.1 (commit e6f12b5, with the bench patches applied) and on
the RTL of releases 1.0.2 and 1.1.2 (commit 2e518d0). Each bench run was a run of
its own, one thread each, on the sources that ``make base-sources`` and ``make
eco-sources`` write. The excerpts are from the second version of the parts,
described at the end; sign-off's bench check was run on it as well.

The part in ``+test=resets`` (and in the reset part of ``+test=way_disable``)
offers a CMD write of SNAPSHOT on both channels in hit traffic and asserts
``rst_cfg_n`` for four ``clk_cfg`` cycles after the take's edge t, t+1 or t+2.
The part of ``+test=way_disable`` writes WAY_DISABLE with 1100 over 0011 after a
sweep with the core held, asserts ``rst_cfg_n`` in the same way, and reads the
mask back after the release.

Before the mend (release 1.0.1; release 1.1.1 gave the same lines with other
HITS counts)::

   note cycle 10036: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 0: HITS 1155, before 1101
   FAIL cycle 10036: resets, first access, write window: SNAPSHOT with rst_cfg_n after edge t + 0: HITS 1155 after, 1101 before, expected the write dropped
   note cycle 10098: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 1: HITS 1219, before 1155
   note cycle 10162: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 2: HITS 1281, before 1219
   BENCH FAIL

and in ``+test=way_disable`` of release 1.1.1::

   FAIL cycle 13792: way first access: 8 writes taken and 0 refused, both expected
   FAIL cycle 14374: way window, offset 0 WAY_DISABLE: register 34 reads 12, expected 3

The first line of the second excerpt comes from the first-access part's issue
delays, which the bench patch moves by the six ``clk_core`` cycles of the mended
write and which on the unmended RTL therefore all follow the response.

After the mend (release 1.0.2)::

   note cycle 10126: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 0: HITS 1112, before 1112
   note cycle 10194: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 1: HITS 1234, before 1112
   note cycle 10260: resets, first access, write window: SNAPSHOT taken at edge t, rst_cfg_n after edge t + 2: HITS 1298, before 1234
   BENCH PASS

and sign-off's bench check (``signoff run ... --only bench``) passes all sixteen
items of both configurations, its own simulator giving HITS 1104, 1222 and 1284
(before 1104, 1104 and 1222).

All twelve runs of both benches pass on the mended RTL. The memory test measured
from the presented write gives ``mbist_done_cycles`` 5,143 and
``mbist_ready_cycles`` 5,400 in both (5,137 and 5,394 before). A first run of the
mended RTL with the release 1.1.1 bench unchanged failed ``+test=mbist_fault``
(``mbist_done after 5143 cycles, more than 5137``) and ``+test=way_disable``
(``way first access: 0 writes taken and 8 refused, both expected``), which led to
the bench patch's allowance of six cycles.

The fault ``write_window/faults/commit_early_release10.patch``, which carries the
write out at the edge after its take, fails ``+test=resets``::

   FAIL cycle 10018: resets, first access, write window: SNAPSHOT with rst_cfg_n after edge t + 0: HITS 1157 after, 1103 before, expected the write dropped

``make reset-window`` on the final netlists of releases 1.0.1 and 1.1.1 of run
signoff-11 (``PLACED_NETLIST`` set to each ``6_final.v``) fails::

   reset-window: FAIL register u_csr.command[0]$_SDFF_PP0_, which the core samples, reached (clk_cfg through a clear)
   reset-window: FAIL clk_core register u_csr.u_config_sync.stage$_DFF_PP0_ reached (clk_core through a clear)
   reset-window: 51 data pins reached, clk_cfg through a clear
   reset-window: FAIL

with the five command bits (release 1.1.1: also the four bits of the register
domain's copy and the WAY_DISABLE pulse) and the core's synchronizer of the port
state. On the placed netlists of releases 1.0.2 and 1.1.2 it passes, with 46
and 48 data pins reached, all in the held channels, the responses, the read data,
``ports_on`` and the view's first flop::

   reset-window: 46 data pins reached, clk_cfg through a clear
   reset-window: 86 endpoints from rst_cfg_n, 46 of them data pins, 86 through a clear pin
   reset-window: PASS

``make reset-x`` (RTL, synthesized and placed netlists of release 1.0.2) passes
all nine runs from all-X.

The first version of the parts passed in the simulator but failed sign-off's
bench check, whose simulator ran the part's driving of the channels, done right
after a rising ``clk_cfg`` edge, before the driver's own sample of that edge: the
driver then reported a take at an edge where the port had not seen the valids,
the valids were dropped, and no write was ever taken (offsets 1 and 2 read the
earlier snapshot; a trace of the view, age and held channels showed them never
set). The write also relied on the traffic still running, which in that
simulator had ended. The second version drives the channels after the driver's
sample, as the driver's own tasks do, asserts ``rst_cfg_n`` in the middle of a
``clk_cfg`` cycle, and adds loads that hit to every thread until twenty more
have hit before each write.
