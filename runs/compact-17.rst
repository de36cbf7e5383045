compact-17: clock gates locked through the tree
===============================================

Aimed at the late end of compact-16's skew, an LRU gated group whose gate the
tree builder had moved 638 um from its registers: compact-16 with every clock
gate locked after detailed placement (``CLOCK_GATES_LOCKED``, in
``flow/detail_place_post.tcl``; 57 gates, FLW-0932), ``make signoff-compact`` in
the working tree, stopped once the failing groups were known.

.. list-table::
   :header-rows: 1

   * - Figure
     - compact-16
     - compact-17
   * - tree after the builder, estimated
     - 1.692 to 1.832 ns, skew 0.140 ns
     - 1.630 to 1.788 ns, skew 0.157 ns
   * - ``clk_core`` insertion, flow's routed parasitics
     - 1.626 to 2.069 ns, skew 0.443 ns
     - 1.696 to 2.012 ns, skew 0.316 ns
   * - buffers and inverters
     - 1,580
     - 1,308
   * - overflow at the end of global route
     - 588 tracks (GRT-0096)
     - 646 tracks on 476 edges
   * - route ECO
     - 3 buffers resized
     - no driver over its limit
   * - setup, slow corner
     - +0.355 ns
     - -0.355 ns, 8 endpoints

::

    fail setup/func/slow_1p08V_125C: -0.35522 ns (at least 0), u_pipe.s2_addr[4]$_DFF_PP0_/Q to
      u_pipe.s3_lru[2]$_DFF_PP0_/D; 8 of 14458 endpoints miss, by 1.352 ns in all

The late end moved from 2.07 to 2.01 ns, still two LRU gated groups (groups 8
and 12) whose registers stand on both sides of a macro row, so that the gate
at their middle lies beside the row and its tree runs round the macros. With
the gates locked, the read of the LRU array from stage 2 missed setup: the
array, unguided, spreads as in compact-10. Not kept: release 1.3 keeps
compact-16's settings, and the skew at the registers stays over its 0.30 ns
target, a listed miss whose cause is the LRU array's placement.
