compact-08: the clock tree planned for the outline, judged at global route
==========================================================================

The clock plan of release 1.3 (specification, section Release 1.3) alone, on
release 1.2's layout settings, aimed at the causes traced in run trace-01: the
buffer distance of 100 um and the gated branches reaching back to gates that
stand far from their registers.

- ``CLOCK_PINS = gap``: ``clk_core`` at (1,254.7, 1,341.5) um and ``clk_cfg``
  beside it, over the middle of the gap column;
- ``CLOCK_GATES_AT_SINKS = 1``: 57 clock gates moved to the middle of their
  registers after global placement, 102 um on average (FLW-0931);
- ``-distance_between_buffers 400`` in place of 100, skew bound 0.25 ns as before.

Flow of the derivative to global route, 4 threads, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (compact-03)
     - compact-08
   * - tree after the builder (CTS-0901), latency
     - 3.134 to 3.381 ns, skew 0.247 ns
     - 1.651 to 1.898 ns, skew 0.247 ns
   * - levels, least to most (``trace_clock_tree.tcl``, placement estimate)
     - 34 to 41
     - 13 to 16
   * - buffers and inverters, of them single-load chain links
     - 2,069, 478
     - 1,254, 73
   * - ``clk_cfg`` delay buffers (FLW-0941)
     - 7
     - 3
   * - worst setup and hold after the tree, with the flow's margins
     - +0.39 / +0.10 ns
     - +0.74 / +0.10 ns
   * - overflow at the end of global route (GRT-9038)
     - 540 tracks on 248 edges
     - 490 tracks on 265 edges
   * - congestion report by place (``trace_overflow.tcl``)
     - 529: channel B's mouth 236, east edge 287
     - 446: channel B's mouth 153, east edge 263, channel B 28

Kept: the clock plan goes into release 1.3. The overflow stays where release
1.2 had it, since nothing here was aimed at it.
