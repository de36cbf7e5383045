trace-01: the causes of release 1.2's misses, traced on its databases
=====================================================================

``make trace`` (``scripts/trace_read_data.tcl``, ``trace_groups.tcl``,
``trace_crossings.tcl``, ``trace_overflow.tcl`` and ``trace_clock_tree.tcl``) on
the layout of release 1.2 (commit 717b493, rebuilt on this machine: the flow of
the derivative ends with 540 tracks of overflow on 248 gcell edges and the same
figures as run signoff-05) and, for comparison, on the layout of release 1.0
from the same commit. The read-data and register-group traces read the global
placement (``3_3_place_gp.odb``), the passages and overflow the global route
(``5_1_grt.odb`` and its congestion report), and the clock tree the final
database with the flow's slow-corner parasitics. Run before any change of
release 1.3.

Read-data path
--------------

Lines of ``read_data.txt``, release 1.2::

    read-data: capture registers of way 0   128  median (1428, 322) um  band 16, channel-A 7, channel-B 105
    read-data: capture registers of way 1   128  median (1384, 318) um  band 14, channel-A 4, channel-B 108, row-w1 2
    read-data: way 0: 372 loads on 128 registers, mean 572 um from register to load, mean 321 um from macro pin to register
    read-data: way 0 first loads, load-select    69  median (1621, 269) um  channel-B 69
    read-data: way 0 first loads, memory-test   128  median (1618, 263) um  channel-B 128
    read-data: way 0 first loads, write-back   128  median (1612, 254) um  channel-B 128
    read-data: endpoints, load-select    32  median (1361, 262) um  channel-B 32
    read-data: endpoints, memory-test    32  median (1754, 273) um  channel-B 32
    read-data: endpoints, write-back   128  median (1752, 229) um  channel-B 128
    read-data: structure, load-select: gates of ways 0-1 only 174, of ways 2-3 only 160, mixed 32; nets from ways 0-1 into mixed gates 32 (0 of them straight from capture registers)
    read-data: structure, write-back: gates of ways 0-1 only 142, of ways 2-3 only 128, mixed 192; nets from ways 0-1 into mixed gates 192 (56 of them straight from capture registers)
    read-data: structure, memory-test: gates of ways 0-1 only 366, of ways 2-3 only 352, mixed 0; nets from ways 0-1 into mixed gates 0 (0 of them straight from capture registers)
    read-data: mixed gates by cell: sg13g2_a22oi_1 64, sg13g2_nand3_1 64, sg13g2_nand4_1 64, sg13g2_or2_1 30, sg13g2_or2_2 2

Release 1.0::

    read-data: capture registers of way 0   128  median (1718, 1269) um  band 28, channel-A 99, gap 1
    read-data: capture registers of way 1   128  median (1736, 1093) um  band 39, channel-A 89
    read-data: way 0: 245 loads on 128 registers, mean 533 um from register to load, mean 80 um from macro pin to register
    read-data: endpoints, load-select    32  median (1742, 733) um  band 29, west 3
    read-data: endpoints, memory-test    32  median (1886, 660) um  band 14, channel-A 3, channel-B 15
    read-data: endpoints, write-back   128  median (1900, 284) um  channel-B 128

Each capture register drives three gates, one for each function (load select,
write-back, memory test). In release 1.2 all of them and all three functions'
end registers stand in channel B, and channel A holds 550 of the store
buffer's 552 flops (in release 1.0 the store buffer stood in the west region
and the band). The selection is a tree that can be cut between the pairs of
ways: 224 nets must cross the band at least, against 256 now.

Register groups and fill
------------------------

``groups.txt``, cell area over the rows' area at global placement::

    release 1.2: west 192,720 of 368,838 um2 (52.3%); channel A 53.6%; band 47.3%; channel B 46.0%
    release 1.0: west 239,267 of 638,705 um2 (37.5%); channel A 40.0%; band 31.6%; channel B 43.5%

    release 1.2: u_lru.g_group.g_set 1792 median (248, 654) um  band 255, channel-B 164, west 1373
    release 1.2: u_store_buffer.g_thread.g_entry 552 median (715, 1130) um  channel-A 550, west 2
    release 1.2: u_pipe.queue 280 median (763, 217) um  channel-B 280
    release 1.2: u_pipe.ex_rsp_data 32 median (718, 232) um  channel-B 32

Passages and overflow
---------------------

``crossings.txt`` and ``overflow.txt``, release 1.2::

    crossing: channel-B-mouth, x 347.7-367.7 y 290.5-351.5 um: 395 nets
    crossing: east-strip-row-w1, x 2136.6-2147.0 y 869.4-988.2 um: 41 nets
    crossing: east-strip-row-w2, x 2136.6-2147.0 y 351.5-470.3 um: 38 nets
    crossing: gap-row-w1, x 1152.2-1352.2 y 869.4-988.2 um: 584 nets
    crossing: gap-row-w2, x 1152.2-1352.2 y 351.5-470.3 um: 591 nets
    overflow: 529 tracks on 140 gcell edges in .../congestion.rpt
    overflow: channel-B-west-mouth horizontal        196
    overflow: channel-B-west-mouth vertical           40
    overflow: east-strip vertical                    238
    overflow: row-w1 vertical                         17
    overflow: row-w2 vertical                         32

(``row-w1`` and ``row-w2`` are the gcells that straddle the east column's edge
beside those rows.) Of the 310 nets of the 25 largest kinds at channel B's
mouth, 208 belong to the LRU array and its update and read from stages 2 and 3;
the rest are the response registers to their pins (32), store forwarding (24),
the read data of ways 0 and 1, bank 0 (28), and the clock (12). Along the east
edge, 41 of the 79 nets are the read data of ways 0 and 1, bank 1. Release 1.0:
381 nets at its channel B mouth, 36 and 36 along the east edge, 604 and 397 in
the gap column, 67 tracks of overflow.

Clock tree
----------

``clock_tree.txt``, release 1.2 (release 1.0 in brackets)::

    clock-tree: clk_core port at (294.2, 1341.5) um, sinks 6095, levels least 34 most 41 mean 36.6,
      buffers and inverters 2069, of them in single-load chains 478, clock gates 57   [28 to 36, 1787, 226]
    clock-tree: clk_core gates u_miss_table.g_entry.u_gate.u_cell   4 gates,  204 sinks, gate level 28 to 31,
      gate clock arrival 2.302 to 2.703 ns, sink levels 37 to 40; widest u_miss_table.g_entry[0].u_gate.u_cell:
      51 sinks over 224 x 522 um, gate at (1378, 535) um 647 um from their centre
    clock-tree: clk_core gates u_pipe.g_data_capture.u_gate.u_cell   8 gates,  512 sinks, gate level 25 to 33,
      gate clock arrival 1.951 to 2.907 ns, sink levels 36 to 41; widest u_pipe.g_data_capture[2].u_gate.u_cell:
      64 sinks over 934 x 718 um, gate at (354, 410) um 519 um from their centre
    clock-tree: clk_core ungated sinks 2847, levels 34 to 36

The gated branches whose gates stand far from their registers end latest, and
the builder brings every other branch to them; buffers 100 um apart from a root
at the northwest corner put 30 stages on the path to the far corner.
