signoff-06: make signoff from a clean checkout of 9a95258 (release 1.3)
=======================================================================

``make signoff`` in a clean clone of commit 9a95258 beside the locked limits,
with the build folder a link to an empty folder, 8 threads, on this machine.
It ran 48 minutes (20:59 to 21:47) and ended with exit status 2, which the
failing gap-column report of the derivative sets.

- release 1.0: SIGNOFF PASS, 30 checks; own checks pass (7 of 7 reports);
- the way-disable ECO (release 1.1): SIGNOFF PASS, 32 checks; own checks
  pass;
- the compact derivative (release 1.3): SIGNOFF PASS, 31 checks; own checks pass
  but the gap-column report (6 of 7 reports), which fails on 220 tracks of
  overflow in the gap column.

The final DEFs of releases 1.0 and 1.1 keep their sums:

- release 1.0, ``base/6_final.def``: 7ff0687d4cfebf5c3fd54e213cebcb9ec25aa9564228073811b6faca35eeba2b
- the ECO, ``way_disable/6_final.def``: 35648c4daa2eddd8f50665712184e936bcc3a701671a87681ed7a7b9ef565b4e
- release 1.3, ``base/6_final.def`` of the derivative: d28105c7ecfb14898b74126fa3faae315a5c2a792df99ed6e526f643c6f6aa7e

The derivative's committed views matched the built ones (``rebuilt`` passes), so
the layout repeats compact-16's exactly.

Lines from the derivative's log::

    SIGNOFF PASS uvira_lsu_compact: 31 passed; not applicable: frozen, levels, record
    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    [INFO FLW-0951] gap column at way 1, y 928.79 um: Metal2 381 guides on 416 tracks (92%), 386 wires routed (93%); Metal4 431 guides on 416 tracks (104%), 331 wires routed (80%)
    [INFO FLW-0959] gap column: 220 tracks of overflow on 194 gcell edges (vertical 196, horizontal 24)
    == report-gap-column FAILED
    clock clk_core sinks  6083  insertion min 1.626 mean 1.743 max 2.069 ns  skew 0.443 ns
    clock clk_core tree levels least 13 most 16, 1580 buffers and inverters, 57 clock gates
    PASS VDD: worst drop 9.192 mV at the workload's power, 11.490 mV at 1.25 times, limit 24 mV (47.9% of it)
    PASS VSS: worst drop 8.361 mV at the workload's power, 10.451 mV at 1.25 times, limit 24 mV (43.5% of it)
    crossing func  fast  clk_core -> clk_cfg  hold  slack   0.067 ns  u_csr.s_axil_rdata[31]$_DFFE_PP0P_/D
    compare_interfaces: every interface within 20 ps of the flat timing or a known difference

Before and after
----------------

Release 1.2 (run signoff-05) against release 1.3 (this run). Slack, power, IR,
clock arrival and area figures are sign-off's; insertion, skew, levels and
buffers at the registers come from ``make reports`` (report-clocks, routed
layout with its SPEF, slow corner); the fill and the overflow by place from
``make trace`` on each layout (runs trace-01 and this run's layout).

======================================  ======================  ======================
figure                                  release 1.2             release 1.3
======================================  ======================  ======================
die area                                2,881,113 um2           2,881,113 um2
utilization (cells and macros / core)   59.4%                   59.5%
cell area (standard cells)              724,236 um2             725,481 um2
west region's fill at global placement  52.3% (192,720 um2)     54.1% (199,515 um2)
setup slack, worst mode and corner      +0.090 ns               +0.355 ns
hold slack, worst mode and corner       +0.057 ns               +0.020 ns (func, fast)
IR drop at 1.25 times, VDD / VSS        10.56 / 9.84 mV         11.49 / 10.45 mV
IR drop at the west port registers      7.74 / 7.14 mV          8.58 / 7.92 mV
global-route overflow, end of the step  540 tracks on 248       588 tracks (GRT-0096;
                                        edges                   590 on 420 edges in
                                                                GRT-9038)
congestion report by place              529: channel B's        588: east edge 270,
                                        mouth 236, east edge    gap column 149,
                                        287, channel B 3,       channel A 80, band 55,
                                        west 2                  channel B 34
clock tree levels, least to most        34 to 41                13 to 16
clock buffers and inverters             2,069                   1,580
clk_core insertion, min / mean / max    3.266 / 3.459 /         1.626 / 1.743 /
                                        3.679 ns                2.069 ns
skew at the registers                   0.413 ns                0.443 ns
clock arrival core / cfg, slow          3.421 / 3.437 ns        1.761 / 1.778 ns
clock skew (sign-off)                   0.380 ns                0.521 ns
port skew (sign-off)                    0.106 ns                0.345 ns
clock power                             11.34 mW                8.88 mW
power, power virus window               47.8 mW                 44.98 mW
wire length                             4.34 m                  4.70 m
crossing paths, hold / setup            +0.092 / +1.438 ns      +0.067 / +2.666 ns
Liberty views against flat timing       within 8.8 ps           within 10.9 ps
mutants caught                          28 of 30, control       28 of 30, control
                                        20 of 20                20 of 20
======================================  ======================  ======================

Against the targets of release 1.3: the insertion (2.069 ns, at most 2.5), the
clock power (8.88 mW, at most 9.5), setup (+0.355 ns, at least +0.090), hold,
the crossings, the drop (11.49 mV, within the 12 mV target) and the views are
met; the overflow and the skew at the registers (0.443 ns, at most 0.30) are
not (``signoff/pending``). The read data crosses the band only as selected data
(capture registers of ways 0 and 1 all in channel A), but the nets beside the
rows in the gap column rose from 584 and 591 to 764 and 670, and along the east
edge from 41 and 38 to 50 and 44: the LRU array, which stood mostly in the west
region in release 1.2, spreads across the band and both channels, and its read
and update take the gap column and the east strip; channel B's mouth, which
carried 236 tracks of overflow, carries none. The wire length rose by 8% with
the LRU array's spread.
