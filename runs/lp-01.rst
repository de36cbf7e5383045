lp-01: release 1.1's sign-off power, traced by class and by unit
================================================================

``scripts/power_trace.py`` sorted release 1.1's sign-off power table by class
and by unit and traced the clock of every register through the routed netlist.
Its inputs are build outputs of release 1.1's sign-off (run signoff-04, the
layout of ``6_final.def`` 35648c4d...): the per-instance table
``build/eco/signoff/power/instances.tsv`` (10f02f42..., 418,863 rows), the
routed netlist ``build/flow-main/results/ihp-sg13g2/uvira_lsu/way_disable/6_final.v``
(62a5636e..., 42,260 instances) and the activity the power run was annotated
with, ``build/eco/signoff/activity/activity.tcl`` (748308ed...). The cells are
read from the typical Liberty of the standard cells and of both macros. The
window is the power virus window, 61,550 to 177,763 ns of the testbench run
``+test=workload``, with ``clk_core`` at 133.01 MHz and ``clk_cfg`` at 66.51
MHz. Release 1.0's table (``build/signoff/power/instances.tsv``, with
``build/flow-main/results/ihp-sg13g2/uvira_lsu/base/6_final.v`` and
``build/signoff/activity/activity.tcl``) was traced the same way for the
comparison below. The run is on commit 8028b5c with this script added::

    python3 scripts/power_trace.py --instances build/eco/signoff/power/instances.tsv \
        --netlist build/flow-main/results/ihp-sg13g2/uvira_lsu/way_disable/6_final.v \
        --activity build/eco/signoff/activity/activity.tcl --report build/eco/signoff/report.json \
        --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --macro-liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
        --macro-liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
        --label 'release 1.1' --json build/eco/power-trace/power_trace.json \
        --text build/eco/power-trace/power_trace.txt

``make power-trace`` runs the same command, and ``make lp-power-trace`` traces
release 1.7 beside it. For a later layout, ``POWER_TRACE_INSTANCES``,
``POWER_TRACE_NETLIST``, ``POWER_TRACE_ACTIVITY``, ``POWER_TRACE_DIR`` and
``POWER_TRACE_LABEL`` are set, release 1.1's JSON is passed as ``--baseline``,
and the text lists every figure beside release 1.1's with the difference. The
run took 8 s. Its checks::

    check: total 46.478112 mW, sign-off report 46.478112 mW
    check: clock 9.7802 mW, sign-off report 9.7802 mW (+0.0000)
    check: sequential 19.0423 mW, sign-off report 19.0423 mW (+0.0000)
    check: macro 12.5907 mW, sign-off report 12.5907 mW (+0.0000)
    check: combinational 5.0649 mW, sign-off report 5.0649 mW (+0.0000)
    check: clock pins of 6131 registers toggle as their traced roots do in the activity

The table and the netlist hold the same instances, apart from 376,565 fill and
38 antenna cells that only the table has. The layout has no tap or decap cells.
The sign-off's own split of clock, sequential, macro and combinational power is
met exactly when the tree cells and the gates are taken as clock and the fill
and antenna cells as combinational. Every register's clock pin toggles in the
activity exactly as the port or the gate output that the trace found for it.

The script stops with a message and exit status 1 on each bad input that was
tried: a missing table, a table cut inside a line, a table cut at a line end
(18,864 netlist instances without a row), a power that is not a number, a row
whose parts do not add up to its total, a row with five columns, a macro's
power raised by 1 mW in both its internal and total columns (47.478 mW against
the report's 46.478 mW), release 1.0's netlist with release 1.1's table, a
register's clock moved to a NAND output (cannot be traced), a register's clock
moved to an LRU gate's leaf net (its clock pin's activity no longer fits), an
activity value that is not a number, and a baseline that is not JSON.

Classes
-------

.. list-table:: Power by class, release 1.1
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Cells
     - mW
     - Share
   * - Sequential (flops, one latch)
     - 6,131
     - 19.04
     - 41.0%
   * - Clock tree buffers and inverters
     - 1,819
     - 9.62
     - 20.7%
   * - Clock gates (sg13g2_slgcp_1)
     - 57
     - 0.16
     - 0.3%
   * - Macros
     - 12
     - 12.59
     - 27.1%
   * - Combinational
     - 34,241
     - 5.06
     - 10.9%
   * - Fill and antenna cells
     - 376,603
     - 0.00
     - 0.0%
   * - Total
     - 418,863
     - 46.48
     - 100%

Registers
---------

A register is behind a gate when its clock pin leads, through clock buffers and
inverters only, to the ``GCLK`` of a clock gate, and it is clocked every cycle
when it leads to ``clk_core`` or ``clk_cfg``. All 57 gates are fed from
``clk_core``. The 60 registers on ``clk_cfg`` run every cycle of that clock.

.. list-table:: Registers by unit (count, mW)
   :header-rows: 1

   * - Unit
     - All
     - Behind a gate
     - Every cycle
     - Every cycle, enable (``$_DFFE_``)
     - Every cycle, no enable
   * - ``u_pipe``
     - 1,794, 8.54
     - 640, 1.82
     - 1,154, 6.72
     - 411, 2.08
     - 743, 4.63
   * - ``u_csr``
     - 750, 4.06
     - none
     - 750, 4.06
     - 448, 2.43
     - 302, 1.64
   * - ``u_refill``
     - 439, 2.36
     - none
     - 439, 2.36
     - 432, 2.31
     - 7, 0.05
   * - ``u_thread_switch``
     - 291, 1.58
     - none
     - 291, 1.58
     - 186, 0.97
     - 105, 0.61
   * - ``u_store_buffer``
     - 651, 1.00
     - 612, 0.77
     - 39, 0.23
     - 27, 0.16
     - 12, 0.07
   * - ``u_lru``
     - 1,870, 0.67
     - 1,792, 0.20
     - 78, 0.47
     - 48, 0.27
     - 30, 0.19
   * - ``u_mbist``
     - 83, 0.48
     - none
     - 83, 0.48
     - 21, 0.12
     - 62, 0.36
   * - ``top``
     - 31, 0.18
     - none
     - 31, 0.18
     - 28, 0.16
     - 3, 0.02
   * - ``u_miss_table``
     - 216, 0.14
     - 204, 0.08
     - 12, 0.06
     - 12, 0.06
     - none
   * - ``u_reset_core``
     - 2, 0.01
     - none
     - 2, 0.01
     - none
     - 2, 0.01
   * - ``u_mbist_pin``
     - 2, 0.01
     - none
     - 2, 0.01
     - none
     - 2, 0.01
   * - ``u_reset_cfg``
     - 2, 0.01
     - none
     - 2, 0.01
     - none
     - 2, 0.01
   * - All
     - 6,131, 19.04
     - 3,248, 2.88
     - 2,883, 16.16
     - 1,613, 8.57
     - 1,270, 7.59

A register clocked every cycle draws 5.61 uW on average (5.3 to 6.0 uW by unit
on ``clk_core``, 2.9 uW on ``clk_cfg``). A gated register draws 0.89 uW on
average, but that depends on its gate: 0.11 uW in ``u_lru`` and 0.38 uW in
``u_miss_table`` (gates open on 2.1% of cycles), 1.27 uW in ``u_store_buffer``
(1.8%), and 2.85 uW in ``u_pipe``, whose eight data and four tag capture gates
open on 18 to 20% and 67% of cycles and whose registers take the macros'
output on their data pins.

Clock tree and gates
--------------------

.. list-table:: Clock tree
   :header-rows: 1
   :widths: 50 15 15

   * - Part
     - Cells
     - mW
   * - ``clk_core`` above the gates, levels 1 to 27
     - 354
     - 2.74
   * - ``clk_core`` above the gates, level 28
     - 152
     - 1.34
   * - ``clk_core`` above the gates, levels 29 and 30 (leaf)
     - 386
     - 4.74
   * - ``clk_core`` below the gates (1 to 12 levels)
     - 895
     - 0.65
   * - ``clk_cfg`` (23 levels, 19 of them a chain of one cell)
     - 32
     - 0.16
   * - Clock gates
     - 57
     - 0.16
   * - Total, the sign-off's clock power
     - 1,876
     - 9.78

The level is the count of tree cells from the port or the gate output. Of the
8.81 mW of ``clk_core``'s tree above the gates, 5.42 mW is in the 442 cells that
drive clock pins. The tree above the gates of both clocks (8.97 mW) is shared
out over the clock pins that each cell leads to, and 8.36 mW of it serves the
2,883 every-cycle registers, 0.44 mW the gates and 0.17 mW the macros.

.. list-table:: Clock gates by unit
   :header-rows: 1

   * - Unit
     - Gates, mW
     - Registers behind them, mW
     - Tree cells below them, mW
     - Clock pulses per cycle, mean
   * - ``u_lru``
     - 32, 0.069
     - 1,792, 0.203
     - 368, 0.083
     - 0.021
   * - ``u_miss_table``
     - 4, 0.009
     - 204, 0.077
     - 82, 0.019
     - 0.021
   * - ``u_pipe``
     - 12, 0.057
     - 640, 1.824
     - 270, 0.516
     - 0.347
   * - ``u_store_buffer``
     - 9, 0.020
     - 612, 0.774
     - 175, 0.037
     - 0.018

The pulses per cycle are the ``GCLK`` toggles over the ``CLK`` toggles in the
activity, and they equal each gate's ``GATE`` duty.

Macros
------

.. list-table:: Macros
   :header-rows: 1

   * - Kind
     - Macros
     - mW
     - Reads per cycle, each
     - Writes per cycle, each
     - Clock pins, as the power run (mW)
     - Clock pins, enables joint (mW)
   * - Tag
     - 4
     - 7.57
     - 0.666
     - 0.050 to 0.099
     - 7.22
     - 10.33
   * - Data
     - 8
     - 5.03
     - 0.182 to 0.201
     - 0.033 to 0.066
     - 2.94
     - 12.73

The reads and writes per cycle are the duties of ``A_REN`` and ``A_WEN``, which
change only after the clock's rising edge. ``A_MEN``'s duty is exactly their
sum on every macro, so a macro is never selected without a read or a write, and
never reads and writes in one cycle. Every macro's ``A_CLK`` and
``A_BIST_CLK`` pulse on every cycle.

The power run takes the chance of each of the macro's ``when`` conditions as the
product of its pins' duties, as if ``A_MEN``, ``A_REN`` and ``A_WEN`` were
independent. Rebuilt that way from the Liberty energies, the macros' internal
power matches the table to the microwatt. The design asserts ``A_MEN`` only with
``A_REN`` or ``A_WEN``, so a read then costs its full energy (49.6 pJ for a
data macro, 26.0 pJ for a tag macro) on each cycle with a read. Counted so, the
twelve clock pins draw 23.06 mW instead of 10.16 mW, 12.90 mW more than the
table, and the block about 59.4 mW. That agrees with the read and write energies
of *uvira-lsu specification*, section "Power grid and taps". The sign-off's
figure, and release 1.7's goal measured by it, keep the timer's method, so a cut
in macro accesses shows in them by less than it saves in silicon.

Combinational logic
-------------------

Synthesis and timing repair name almost every combinational cell without its
unit (33,543 of 34,241 cells, 5.06 mW, fall under ``top`` by name), so each
cell is given to the units of the registers, gates, macros and ports that its
output drives, shared evenly over its loads and carried back through the logic.

.. list-table:: Combinational logic by the units it drives
   :header-rows: 1
   :widths: 50 15 15

   * - Unit
     - Cells
     - mW
   * - ``u_pipe``
     - 8,266
     - 1.65
   * - data macros' inputs (``u_data_w*``)
     - 3,628
     - 1.61
   * - ``u_refill``
     - 3,307
     - 0.65
   * - ``u_lru``
     - 9,716
     - 0.36
   * - ``u_mbist``
     - 1,382
     - 0.21
   * - ``u_store_buffer``
     - 1,163
     - 0.21
   * - tag macros' inputs (``u_tag_w*``)
     - 973
     - 0.10
   * - ``u_miss_table``
     - 670
     - 0.10
   * - ``u_thread_switch``
     - 1,401
     - 0.09
   * - output ports
     - 475
     - 0.06
   * - ``u_csr``, ``top`` and the reset and test-pin synchronizers
     - 3,261
     - 0.03

By name, 2.95 mW is in the 8,045 ``rebuffer`` cells of timing repair and 1.36
mW in the 23,007 cells of synthesis. No single net's buffers stand out, the
largest taking 27 uW.

Release 1.0's first reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First reading of release 1.0
     - This trace, release 1.0
     - This trace, release 1.1
   * - Total
     - 46.40 mW
     - 46.40 mW
     - 46.48 mW
   * - Sequential
     - 18.99 mW
     - 18.99 mW
     - 19.04 mW
   * - Clock: tree, gates
     - 9.6 mW in 1,819, 0.16 mW in 57
     - 9.61 mW in 1,819, 0.16 mW in 57
     - 9.62 mW in 1,819, 0.16 mW in 57
   * - Macros: tags, data
     - 7.57 mW, 4.99 mW
     - 7.57 mW, 5.03 mW
     - 7.57 mW, 5.03 mW
   * - Combinational
     - 5.05 mW
     - 5.05 mW
     - 5.06 mW
   * - Registers of ``u_csr``
     - 738, 4.02 mW
     - 738, 4.02 mW
     - 750, 4.06 mW
   * - Power of one register, every cycle and gated
     - about 5 uW, about 0.4 uW
     - 5.61 uW, 0.89 uW (0.11 to 2.85 by unit)
     - 5.61 uW, 0.89 uW (0.11 to 2.85 by unit)
   * - Every-cycle enable registers
     - 1,555, 8.26 mW
     - 1,603, 8.53 mW
     - 1,613, 8.57 mW
   * - Of them outside the four largest units
     - 88
     - 136
     - 136
   * - ``u_pipe``'s registers without an enable
     - 1,383 every cycle, 6.46 mW
     - 743 every cycle (4.63 mW), 640 gated (1.82 mW)
     - 743 every cycle (4.63 mW), 640 gated (1.82 mW)

The trace confirms the totals, the class split, the tree and gate counts, the
tag macros and the register counts and power of all eight listed units
(``u_pipe`` 8.54 mW in 1,794, ``u_refill`` 2.36 in 439, ``u_thread_switch``
1.58 in 291, ``u_store_buffer`` 1.00 in 651, ``u_lru`` 0.67 in 1,870,
``u_mbist`` 0.48 in 83, ``u_miss_table`` 0.14 in 216), besides 31 top-level
registers (0.18 mW) and six in the reset and test-pin synchronizers (0.03 mW)
that the reading left out. It also confirms ``u_csr``'s 288 snapshot registers
(``snap_count``, 1.65 mW) and 288 counter registers (``count``, 1.58 mW), and
the every-cycle enable registers of ``u_csr`` (438), ``u_refill`` (432),
``u_pipe`` (411) and ``u_thread_switch`` (186).

It corrects four figures. The data macros draw 5.03 mW, since 4.99 and 7.57 do
not add up to 12.59. The every-cycle enable registers are 1,603, not 1,555,
because the reading missed ``u_lru``'s 48 (``queue_set`` and ``queue_ways``,
0.27 mW), so the others are 136 (``u_lru`` 48, top 28, ``u_store_buffer`` 27,
``u_mbist`` 21, ``u_miss_table`` 12). Of ``u_pipe``'s 1,383 registers without
an enable, 640 are behind its capture gates, so only 743 take a value on every
cycle. A gated register draws 0.89 uW on average, not 0.4 uW, and far more in
``u_pipe``. Release 1.1 adds twelve registers to ``u_csr`` for the ECO
(``way_disable_config`` and ``way_disable_core``, four each, ``aw_ways``,
``w_lane``, ``cache_swept`` and ``ways_written``), 0.05 mW.

Candidates for clock gating
---------------------------

The every-cycle enable registers are the ``$_DFFE_`` cells of synthesis, whose
enable is a hold multiplexer in front of a plain scan flop, so they are clocked
on every cycle and keep their value on most. The Q toggles are those of
the activity, over the window, and set a floor on how often each group loads.

.. list-table:: The 30 largest groups of every-cycle enable registers
   :header-rows: 1
   :widths: 50 10 15 25

   * - Register
     - Bits
     - mW
     - Q toggles per cycle and bit
   * - ``u_csr.snap_count``
     - 288
     - 1.648
     - 0.000
   * - ``u_pipe.queue``
     - 280
     - 1.293
     - 0.009
   * - ``u_thread_switch.restart_pc``
     - 128
     - 0.684
     - 0.001
   * - ``u_refill.open_line``
     - 112
     - 0.599
     - 0.001
   * - ``u_refill.m_axi_wdata``
     - 64
     - 0.357
     - 0.081
   * - ``u_refill.beat_data``
     - 64
     - 0.336
     - 0.084
   * - ``u_refill.buffer_high``
     - 64
     - 0.311
     - 0.044
   * - ``u_pipe.backlog_set``
     - 48
     - 0.272
     - 0.013
   * - ``u_pipe.ex_rsp_data``
     - 32
     - 0.226
     - 0.208
   * - ``u_pipe.fix_set``
     - 32
     - 0.184
     - 0.000
   * - ``u_lru.queue_set``
     - 32
     - 0.182
     - 0.021
   * - ``u_refill.m_axi_awaddr``
     - 32
     - 0.178
     - 0.014
   * - ``u_refill.m_axi_araddr``
     - 32
     - 0.173
     - 0.014
   * - ``event_error_addr``
     - 28
     - 0.161
     - 0.000
   * - ``u_csr.snap_error_addr``
     - 28
     - 0.161
     - 0.000
   * - ``u_csr.error_addr``
     - 28
     - 0.160
     - 0.000
   * - ``u_csr.full``
     - 27
     - 0.155
     - 0.000
   * - ``u_thread_switch.protect_set``
     - 32
     - 0.151
     - 0.005
   * - ``u_refill.beat_word``
     - 24
     - 0.132
     - 0.007
   * - ``u_lru.queue_ways``
     - 16
     - 0.092
     - 0.011
   * - ``u_csr.s_axil_rdata``
     - 32
     - 0.092
     - 0.000
   * - ``u_store_buffer.valid``
     - 8
     - 0.048
     - 0.041
   * - ``u_csr.parity_set``
     - 8
     - 0.048
     - 0.000
   * - ``u_thread_switch.state``
     - 8
     - 0.047
     - 0.042
   * - ``u_store_buffer.head_onehot``
     - 8
     - 0.047
     - 0.041
   * - ``u_mbist.address``
     - 8
     - 0.046
     - 0.000
   * - ``u_refill.sweep_set``
     - 8
     - 0.046
     - 0.000
   * - ``u_csr.snap_parity_set``
     - 8
     - 0.046
     - 0.000
   * - ``u_miss_table.state``
     - 8
     - 0.041
     - 0.063
   * - ``u_refill.beat_set``
     - 8
     - 0.038
     - 0.041

.. list-table:: ``u_pipe``'s every-cycle registers without an enable
   :header-rows: 1
   :widths: 50 10 15 25

   * - Register
     - Bits
     - mW
     - Q toggles per cycle and bit
   * - ``u_pipe.hold_word``
     - 92
     - 0.538
     - 0.012
   * - ``u_pipe.s4_word``
     - 32
     - 0.270
     - 0.208
   * - ``u_pipe.s1_wdata``
     - 32
     - 0.270
     - 0.384
   * - ``u_pipe.s2_lane``
     - 32
     - 0.253
     - 0.384
   * - ``u_pipe.s3_lane``
     - 32
     - 0.251
     - 0.384
   * - ``u_pipe.s3_pc``
     - 32
     - 0.185
     - 0.047
   * - ``u_pipe.s2_pc``
     - 32
     - 0.184
     - 0.047
   * - ``u_pipe.s3_forward_data``
     - 32
     - 0.183
     - 0.000
   * - ``u_pipe.s4_forward_data``
     - 32
     - 0.183
     - 0.000
   * - ``u_pipe.s1_pc``
     - 32
     - 0.183
     - 0.047
   * - ``u_pipe.s2_addr``
     - 32
     - 0.178
     - 0.045
   * - ``u_pipe.s1_addr``
     - 32
     - 0.177
     - 0.045
   * - ``u_pipe.s3_addr``
     - 32
     - 0.174
     - 0.045
   * - ``u_pipe.writeback_line``
     - 28
     - 0.159
     - 0.024
   * - ``u_pipe.backlog_ways``
     - 24
     - 0.138
     - 0.000
   * - 76 more groups of 1 to 8 bits
     - 215
     - 1.308
     - 

The JSON holds every group of every unit, gated or not, with the same columns.

Where the power goes
--------------------

Clocking registers on every cycle costs most of the power. The 2,883 such
registers draw 16.16 of the 19.04 mW of sequential power, and the tree that
serves them above the gates another 8.36 mW, so together about 24.5 mW, over
half of the block. The 3,248 gated registers, the tree below the gates and the
gates together draw 3.69 mW. The macros take 12.59 mW, 7.57 mW of it in the four
tag macros, which every lookup reads at once (0.666 reads per cycle each). Their
``A_BIST_CLK`` pins toggle with the core clock while the memory test is off and
cost 0.83 mW of internal power in the table. Combinational logic takes 5.06 mW.

Release 1.7's goal of 39.5 mW asks for 6.98 mW less than this table. The
every-cycle enable registers are the first place to find it. They are 1,613
registers and 8.57 mW, the 30 groups above hold 1,495 bits and 7.95 mW, and
1,414 of the enable bits (7.43 mW) change on fewer than 5% of cycles. A
register behind a gate open on 2% of cycles draws 0.11 to 1.27 uW today against
5.3 to 6.0 uW every cycle. At that rate, gating those 1,414 bits would take their
7.43 mW down to 0.2 to 1.8 mW. Part of the 8.36 mW of tree above the gates would
move below new gates and switch only when they open, and each gate costs about
3 uW. These are estimates from this table, not results of a run. ``u_pipe``'s every-cycle
registers without an enable (743, 4.63 mW) would need enables in the RTL. 493
of their bits change on fewer than 5% of cycles (2.83 mW), but the write data
and lane registers change on 38%. ``u_csr.count`` (288 bits, 1.58 mW) changes on
0.5% of cycles. Beyond the registers, ``A_BIST_CLK`` held still while the memory
test is off would save its 0.83 mW, and the tag macros' 7.57 mW falls with every
lookup that need not read all four ways.

Not checked
-----------

- The enable of a ``$_DFFE_`` register is folded into the logic before its D
  pin, so its duty is not known from the netlist. The savings above rest on
  the gates of today's units and on the Q toggles, and no layout with new
  gates was run.
- The macro figure with joint enables is an estimate from the Liberty's scalar
  energies and the RTL's enable logic, not a sign-off figure. The static IR
  drop sign-off uses the same power, so it inherits the macros' undercount.
- The activity is from a run without cell delays, so glitch power is not in
  the table.
- Combinational power by unit is an attribution by fan-out, not a measurement.
