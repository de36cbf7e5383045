signoff-07: make signoff from a clean checkout of ce1ae51 (release 1.4)
=======================================================================

``make signoff`` in a clean clone of commit ce1ae51 beside the locked limits,
with the build folder a link to an empty folder, 8 threads, on this machine.
It ran 46 minutes (01:11 to 01:57) and ended with exit status 2,
which the failing gap-column report of the derivative sets.

- release 1.0: SIGNOFF PASS, 30 checks; own checks pass (7 of 7 reports);
- the way-disable ECO (release 1.1): SIGNOFF PASS, 32 checks; own checks pass;
- the compact derivative (release 1.4): SIGNOFF PASS, 31 checks; own checks
  pass but the gap-column report (6 of 7 reports), which fails on 6 tracks of
  overflow in the gap column.

The final DEFs of releases 1.0 and 1.1 keep their sums:

- release 1.0, ``base/6_final.def``: 7ff0687d4cfebf5c3fd54e213cebcb9ec25aa9564228073811b6faca35eeba2b
- the ECO, ``way_disable/6_final.def``: 35648c4daa2eddd8f50665712184e936bcc3a701671a87681ed7a7b9ef565b4e
- release 1.4, ``base/6_final.def`` of the derivative: 374bef95249f238b9c3ec1aca85f0fe53eced23798b0ad6ff586ca1ebfdf9006

The derivative's committed views matched the built ones (``rebuilt`` passes), so
the layout repeats run compact-24 d's exactly. CI (``.ci/run``, empty HOME)
passed 13 of 13 steps in another clean clone of the same commit, run beside
it, in 7 minutes.

Lines from the derivative's log::

    SIGNOFF PASS uvira_lsu_compact: 31 passed; not applicable: frozen, levels, record
    PASS  slack        60 of 60 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  gap column: 200.00 um wide (min 200), macros in it [], cells 0.7% of it beside the macro rows (limit 10%)
    [INFO FLW-0957] global route Total   resource  1961448 demand   637839 usage  32.52% overflow   175
    [INFO FLW-0958] congestion report: 154 tracks of overflow on 117 gcell edges
    [INFO FLW-0959] gap column: 6 tracks of overflow on 6 gcell edges (vertical 5, horizontal 1)
    == report-gap-column FAILED
    tag strips: 0 of 1 held to the limit over 60%
    clock clk_core sinks  6083  insertion min 1.450 mean 1.570 max 1.663 ns  skew 0.212 ns
    clock clk_core tree levels least 11 most 14, 1472 buffers and inverters, 57 clock gates
    crossing func  fast  clk_core -> clk_cfg  hold  slack   0.114 ns  u_csr.s_axil_rdata[30]$_DFFE_PP0P_/D
    compare_interfaces: every interface within 20 ps of the flat timing or a known difference

Before and after
----------------

Release 1.3 (run signoff-06) against release 1.4 (this run). Slack, power, IR,
clock arrival, area and wire figures are sign-off's; insertion, skew, levels
and buffers at the registers come from ``make reports`` (report-clocks, routed
layout with its SPEF, slow corner); fill, places and passages from ``make
compact-trace`` after repair at global route (runs trace-02 and this run's
layout).

======================================  ======================  ======================
figure                                  release 1.3             release 1.4
======================================  ======================  ======================
die area                                2,881,113 um2           2,881,113 um2
utilization (cells and macros / core)   59.5%                   59.4%
cell area (standard cells)              725,481 um2             722,750 um2
west region's fill after repair         57.5% (60.0% at the     48.0% (56.0% at the
                                        band's height)          band's height)
LRU array                               band east, channels A   band east of the west
                                        and B east (three       tag pair, one piece
                                        parts)
store buffer                            west region             west region at the
                                                                band's height
miss table                              channel A west, band    channel A west
                                        west
response queue                          west region south,      channel B's west end
                                        channel B west
write-back buffer                       channels A and B, gap   channel B beside the
                                                                gap column
overflow, full global route (GRT-0096)  588 tracks              175 tracks
overflow before detailed routing        495 tracks              154 tracks
gap column (gap-column report)          220 tracks              6 tracks
overflow by part (trace)                east edge 270, gap      channel A 120, east
                                        column 149, channel A   edge 33, gap column 8,
                                        80, band 55, channel B  band 7, the rest 7
                                        34
nets beside ways 1 / 2, gap column      764 / 670               695 / 506
nets beside ways 1 / 2, east edge       50 / 44                 38 / 35
nets through channel B's mouth          329                     270
setup slack, worst mode and corner      +0.355 ns               +0.189 ns
hold slack, worst mode and corner       +0.020 ns               +0.022 ns
clock tree levels, least to most        13 to 16                11 to 14
clock buffers and inverters             1,580                   1,472
clk_core insertion, min / mean / max    1.626 / 1.743 /         1.450 / 1.570 /
                                        2.069 ns                1.663 ns
skew at the registers                   0.443 ns                0.212 ns
clock arrival core / cfg, slow          1.761 / 1.778 ns        1.585 / 1.514 ns
clock skew (sign-off)                   0.521 ns                0.220 ns
port skew (sign-off)                    0.345 ns                0.118 ns
clock power                             8.88 mW                 8.48 mW
power, power virus window               44.98 mW                44.86 mW
IR drop at 1.25 times, VDD / VSS        11.49 / 10.45 mV        11.49 / 10.19 mV
IR drop at the west port registers      8.58 / 7.92 mV          9.00 / 7.63 mV
wire length                             4.70 m                  4.60 m
crossing paths, hold / setup            +0.067 / +2.666 ns      +0.114 / +1.929 ns
Liberty views against flat timing       within 10.9 ps          within 12.8 ps
======================================  ======================  ======================

Against the targets of release 1.4: the skew at the registers (0.212 ns, at
most 0.30), the insertion (1.663 ns, at most 2.5), the clock power (8.48 mW, at
most 9.5), setup (+0.189 ns, at least +0.090), hold, the crossings, the drop
(11.49 mV, within the 12 mV target; 9.00 mV at the west port registers), the
memory test, scan, reset, DRC, LVS, the hit goals and the views are met; the
global-route overflow is not (``signoff/pending``). Setup fell from +0.355 to
+0.189 ns on the load select of the north pair (``s3_addr`` to ``s4_word`` in
channel B), the path that the route ECO resized (run compact-24); the LRU read
keeps +0.865 ns to ``s3_lru`` in the flow's timing. The overflow left lies in
channel A's west half, along the east edge beside way 1's row and in the gap
column beside way 1's row (run compact-24's record gives the nets). The wire
length fell by 2%.

Not run or not checked, as in release 1.3: the kit's extra DRC rules
(``extra_rules = false``), density, the macros' power beyond their typical
data, the mutants 8 and 18 that survive.
