compact-14: the clock plan routed and signed off, without read-data guidance
============================================================================

The settings of compact-08 with the skew bound of compact-13, through the whole
flow, ``make signoff-compact`` in the working tree (8 threads), before the
read-data guidance was set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-05)
     - compact-14
   * - ``clk_core`` insertion, slow, flow's routed parasitics (report-clocks)
     - 3.266 to 3.679 ns, skew 0.413 ns
     - 1.864 to 2.249 ns, skew 0.384 ns
   * - the same after the tree, estimated
     - 
     - 1.918 to 2.054 ns, skew 0.136 ns
   * - tree levels, buffers and inverters
     - 34 to 41, 2,069
     - 15 to 18, 1,347
   * - sign-off's clock arrival, ``clk_core``, slow
     - 3.421 ns
     - 1.957 ns
   * - clock power, total power
     - 11.34 mW, 47.8 mW
     - 9.09 mW, 45.47 mW
   * - drop at 1.25 times, VDD and VSS
     - 10.56 and 9.84 mV
     - 9.21 and 9.25 mV
   * - setup, slow corner
     - +0.090 ns
     - -0.217 ns (8 endpoints)
   * - hold
     - +0.057 ns
     - +0.075 ns
   * - overflow at the end of global route; congestion report
     - 540 tracks; 290 on 140 edges
     - 520 tracks; 185 on 106 edges, 3 in the gap column

Sign-off failed in three groups: ``rebuilt`` (the committed views are release
1.2's), ``electrical`` (2 pins over 300 fF, a miss table register's output and
a repair buffer, 327 fF) and ``slack``::

    fail setup/func/slow_1p08V_125C: -0.21688 ns (at least 0), u_data_w1_b1.u_macro/A_DOUT[39] to
      u_pipe.g_data_capture[3].capture[39]$_DFF_PP0_/D; 8 of 14458 endpoints miss, by 0.9237 ns in all

The failing path runs from way 1's bank 1 macro, whose pins face channel A, to
a capture register in channel B through a ``sg13g2_buf_1`` that drives 253 fF
with a 1.59 ns slew. In release 1.2 the same placement passed because its
deeper tree clocked the gated capture registers later than the macro. The
clock plan meets its insertion and power figures, but the read data needs the
guidance of compact-10: compact-15 adds it.
