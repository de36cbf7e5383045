run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
dev-01,floorplan (grid failed),,,,,,
dev-02,placement,-2.93,-204.6,-0.60,18% of die over capacity,not routed,1752180
dev-03,placement,-2.98,-193.8,-0.61,22% of die over capacity,not routed,1750830
dev-04,placement,-3.02,-182.5,-0.59,20% of die over capacity,not routed,1751090
dev-05,placement,-2.61,-144.5,-0.59,19% of die over capacity (119258 tracks),not routed,1761160
real-01,placement,-0.90,-158.2,-0.20,18978 tracks (1.7% of die over capacity),not routed,1710900
real-02,placement,-1.48,-169.7,-0.27,37771 tracks (2.1% of die over capacity),not routed,1711540
real-03,placement,-1.66,-100.8,-0.09,4065 tracks (1.7% of die over capacity),not routed,1708600
real-04,placement (grid study),-3.35,-379.2,-0.22,6829 tracks (2.4% of die over capacity),not routed,1711970
real-05,placement,-1.66,-100.8,-0.09,4065 tracks (1.7% of die over capacity),not routed,1708600
real-06,placement (grid study),-1.58,-360.1,-0.25,not measured,not routed,1711440
real-07,placement,-1.79,-423.1,-0.25,6019 tracks (1.9% of die over capacity),not routed,1712010
real-08,GDS and whole sign-off,-0.906,,met,2281 tracks before repair,0 (router); deck: 1036 NW.b1 in macros and 4 off-grid tap pins,1645674
real-09a,GDS (gap 120),+0.30 (estimate),0.00,met,2312 tracks,0 (router),1650156
real-09b,GDS (gap 200 and clk_cfg balanced),+0.35 (estimate; sign-off slack met),0.00,met,282 tracks (80 after repair),0 (router),1649592
real-09c,GDS (tag pairs set back),+0.31 (estimate),0.00,met,6 tracks (8 after repair),0 (router),
signoff-01,GDS and whole sign-off (placement: WNS +0.21 ns TNS 0 at the slow corner),+0.379,0.00,+0.019,8 tracks (12 after repair; none in the gap column),0 (router and deck without the extra rules),1666119
signoff-02,GDS and whole sign-off from a clean checkout (SIGNOFF PASS),+0.379,0.00,+0.019,8 tracks (none in the gap column),0 (router and deck without the extra rules),1666119
real-13a,GDS with the phase window (pw),+0.192,0.00,+0.059,22 tracks (21 at the end of the step),0 (router),
real-13b,GDS with a capacitance margin of 30%,+0.261,0.00,+0.041,34 tracks (29 at the end of the step),0 (router),
signoff-03,GDS and whole sign-off from a clean checkout with far output registers buffered (SIGNOFF PASS; placement: WNS +0.03 ns TNS 0 at the slow corner),+0.237,0.00,+0.027,67 tracks (19 at the end of the step; none in the gap column),0 (router and deck without the extra rules),1662247
way-disable-01,"ECO on the routed database of release 1.0 (91 cells, 280 nets rerouted) and whole sign-off of its own configuration in the working copy (SIGNOFF PASS, 32 checks)",+0.237,0.00,+0.027,17 tracks in the incremental route of 175 nets (2 edges over by 4 at the end),0 (router and deck without the extra rules),1664022
signoff-04,"make signoff from a clean checkout of ec760ce: release 1.0 (SIGNOFF PASS, 30 checks) and the way-disable ECO (SIGNOFF PASS, 32 checks), own checks passing on both layouts",+0.237,0.00,+0.027,"1.0: 67 tracks (19 at the end); 1.1: 17 tracks in the incremental route of 175 nets (2 edges over by 4 at the end)",0 (router and deck without the extra rules),1664022
way-disable-02,"ECO layout again with its incremental global route kept for the gap-column report (final DEF and databases byte-identical, make reports 7 passed)",,,,"17 tracks in the incremental route of 175 nets (2 edges over by 4 at the end, none in the gap column)",,
release-02,"make release on commit 6f77f68 with the build of signoff-04: release 1.0 (SIGNOFF PASS, 31 checks) and the way-disable ECO (SIGNOFF PASS, 33 checks) under the release bars",+0.237,0.00,+0.027,,0 (deck without the extra rules),
compact-01,"detailed route of the derivative, rows 220:400:220 (32 router violations on grid vias)",-0.36 (global route),-4.25 (global route),,761 tracks on 378 edges,32 (router),
compact-02,"detailed route, rows 210:360:270",-0.64 (global route),,,"1,430 tracks on 1,162 edges (816 in the gap column after repair)",0 (router),
compact-03,"GDS with the request ports at the top of the west edge, rows 220:400:220; sign-off's layout groups passed (11 of 11)",+0.090,0.00,+0.057,540 tracks on 248 edges,0 (router),1667634
compact-04,"global route, rows 220:380:240",-1.42 (global route),,,"2,552 tracks on 2,054 edges",not routed,
compact-05,"global route failed (GRT-0116) with the capture registers held to their channels by placement regions",,,,"32,896 tracks",not routed,
compact-06,"global route, twice: a partial placement blockage beside the keep-out, then with a placement density of 0.55",,-3.85 (second run; global route),,"1,525 tracks on 1,203 edges; 4,144 tracks on 3,107 edges",not routed,
signoff-05,"make signoff from a clean checkout of 717b493: release 1.0 (SIGNOFF PASS, 30 checks), the way-disable ECO (SIGNOFF PASS, 32 checks) and the compact derivative (SIGNOFF PASS, 31 checks); own checks passing on 1.0 and 1.1, on the derivative all but report-gap-column",+0.090 (derivative; 1.0 and 1.1 +0.237),0.00,+0.057 (derivative; 1.0 and 1.1 +0.027),"derivative: 540 tracks on 248 edges, 2 in the gap column; 1.0: 19",0 (router and deck without the extra rules),1667634 (derivative)
compact-07,"global route with the response ports at the top of the west edge (fe_* ex_req_* ex_rsp_*); capture registers stayed in channel B; not kept",+0.399 (after repair at global route; flow margins),0.00,,"610 tracks on 336 edges (first route); 492 on 183 in the end-of-step report, 1 in the gap column",not routed,
release-03,"make release on the build of signoff-05 (clean clone of 717b493): release 1.0 (SIGNOFF PASS, 31 checks), the way-disable ECO (SIGNOFF PASS, 33) and the compact derivative (SIGNOFF PASS, 32) under the release bars",+0.090 (derivative; 1.0 and 1.1 +0.237),0.00,+0.057 (derivative; 1.0 and 1.1 +0.027),,0 (deck without the extra rules),
trace-01,"make trace on the layouts of releases 1.2 and 1.0: read-data path by function, register groups and fill, nets through the narrow passages, overflow by region, clock tree levels and gated branches",,,,"release 1.2: 529 tracks in the congestion report (channel B's mouth 236, east edge 287)",,
compact-08,"global route with the clock plan: clock ports over the gap column, gates at their registers, buffers 400 um apart; kept",+0.74 (after the tree; flow margins),,+0.10,"490 tracks on 265 edges; congestion report 446",not routed,
compact-09,"global route with the capture registers held beside their macro pins; not kept alone",+0.98 (after the tree; flow margins),,+0.10,"4,155 tracks on 3,089 edges",not routed,
compact-10,"global route with the read-data guidance (capture registers at their pins, pair logic in strips); read data by way, LRU array moved east",+0.61 (after the tree; flow margins),,+0.10,"701 tracks on 531 edges; channel B's mouth clear",not routed,
compact-11,"global route with a 30.4 um east strip, a 130 um channel B mouth, and both; not kept",,,,"1,336; 5,371; 5,038 tracks",not routed,
compact-12,"the LRU array held by a region three ways; global route or detailed placement failed; not kept",,,,"56,870 tracks (west region); DPL-0036 twice",not routed,
compact-13,"global route with skew bounds 0.15 and 0.10 ns; 0.15 kept",+0.43 (after the tree; flow margins),,+0.10,"520 and 543 tracks",not routed,
compact-14,"the clock plan routed and signed off without read-data guidance; setup miss on way 1's bank 1 read path",-0.217,,+0.075,"520 tracks; congestion report 185, 3 in the gap column",0,1657491
compact-15,"compact-14 with the read-data guidance, routed and signed off; 3 drivers over their capacitance limit",+0.354,,+0.020,"588 tracks (GRT-0096); 495 after the last incremental route, 220 in the gap column",0,1668873
compact-16,"compact-15 with the ECO after detailed routing (3 buffers resized); every sign-off group but the views passes; the layout of release 1.3",+0.355,,+0.020,"588 tracks (GRT-0096); 495 after the last incremental route, 220 in the gap column",0,1668879
compact-17,"clock gates locked through the tree: skew 0.316 ns, setup miss on the LRU read; not kept",-0.355,,,"646 tracks on 476 edges",0,
signoff-06,"make signoff from a clean checkout of 9a95258: release 1.0 (SIGNOFF PASS, 30 checks), the way-disable ECO (SIGNOFF PASS, 32 checks) and release 1.3 of the derivative (SIGNOFF PASS, 31 checks); own checks passing on 1.0 and 1.1, on the derivative all but report-gap-column",+0.355 (derivative; 1.0 and 1.1 +0.237),0.00,+0.020 (derivative; 1.0 and 1.1 +0.027),"derivative: 588 tracks (GRT-0096), 495 after the last incremental route, 220 in the gap column",0 (router and deck without the extra rules),1668879 (derivative)
compact-18,"the LRU array in one piece in the band, the response queue and write-back buffer held; global route",,,,"3,100 tracks",not routed,
compact-19,"tag capture registers at their pins, write-back buffer beside the gap column; band filled from the east (a) or the west (b); global route",,,,"a 1,258 tracks; b 3,789 tracks",not routed,
compact-20,"AXI pins by channel, LRU queue with its array, miss table held six ways; e kept and routed",+0.41 (flow),,,"e 581 tracks; d 2,540, f 645, g 1,746, h 2,272, l 6,210",0 (e),
compact-21,"placement density 0.55 and 0.50 on compact-20 e; not kept",,,,"1,450 and 1,095 tracks",not routed,
compact-22,"store buffer held in the west region",,,,"429 tracks",not routed,
compact-23,"response queue beside channel B's mouth",,,,"350 tracks",not routed,
compact-24,"miss table with the AXI read address registers (a, 113 tracks), regions at the halo's edge (c), route ECO for setup (d, the layout of release 1.4); c signed off in the working tree: setup -0.001 ns, d +0.189 ns",+0.189 (sign-off),,+0.022,"175 tracks (GRT-0096), 154 before detailed routing, 6 in the gap column",0,
compact-25,"tag repair registers held in the band; not kept",,,,"555 tracks",not routed,
signoff-07,"make signoff from a clean checkout of ce1ae51: release 1.0 (SIGNOFF PASS, 30 checks), the way-disable ECO (SIGNOFF PASS, 32 checks) and release 1.4 of the derivative (SIGNOFF PASS, 31 checks); own checks passing on 1.0 and 1.1, on the derivative all but report-gap-column",+0.189 (derivative; 1.0 and 1.1 +0.237),0.00,+0.022 (derivative; 1.0 and 1.1 +0.027),"derivative: 175 tracks (GRT-0096), 154 before detailed routing, 6 in the gap column",0 (router and deck without the extra rules),722750 (derivative)
compact-26,"the refill's open lines held with the miss table, on release 1.4's layout; not kept",,,,"436 tracks",not routed,
strip-01,"tag strips' density check on release 1.4's globally placed DEF (build of signoff-07): west strip 58.9% against 60%, east strip 60.7% against the LRU region's 72%; a copy with 8 cells moved into the east strip fails at 76.6%",,,,,,
trace-03,"release 1.1's routed layout (build of signoff-07) timed at the 150 MHz grade's constraints, every mode and corner: 79 setup endpoints fail at the slow corner, none in hold",-0.617 (at 6.666 ns),,+0.027,,,
fast-01,"the grade with release 1.0's settings at 6.666 ns, to GDS; sign-off slack groups",-0.223 (sign-off; flow +0.05),-2.42,,"16 tracks (GRT-0096), 13 before detailed routing, none in the gap column",0,1669340 (flow)
fast-02,"grid straps clear of the mouths, the derivative's tree, the route ECO; to GDS, sign-off slack and clocks",+0.145 (sign-off),0.00,+0.039,"19 tracks, 24 before detailed routing, 9 in the gap column",0,
fast-03,"data capture registers held at their pins; to GDS, sign-off slack",+0.151 (sign-off),0.00,+0.016,"2 tracks, 1 before detailed routing, none in the gap column",0,1659370 (flow)
fast-04,"tag capture registers at their pins as well; to GDS, sign-off slack",+0.354 (sign-off),0.00,-0.011 (shift fast),"3 tracks, 4 before detailed routing, 2 in the gap column",0,1656380 (flow)
fast-05,"each pair's read logic along its pin edges; to GDS, sign-off slack",+0.239 (sign-off),0.00,+0.025,"1 track, 1 before detailed routing, none in the gap column",0,1660270 (flow)
fast-06,"hold margin 0.15 ns; to GDS, sign-off slack; the settings kept",+0.176 (sign-off),0.00,+0.039,"3 tracks, 1 before detailed routing, none in the gap column",0,1666450 (flow)
fast-07,"half of the east strip's vertical tracks held back by region; not kept",,,,"329 tracks",not routed,
fast-08,"a region adjustment of 0 in the east strip; not kept",,,,"740 tracks",not routed,
fast-09,"both columns 10 um west, the east strip 20.4 um wide; not kept",,,,"2 tracks, 3 before detailed routing, 2 in the gap column",0,
fast-10,"100 congestion iterations in global routing; not kept",,,,"3 tracks, 1 before detailed routing, none in the gap column (unchanged)",0,
fast-11,"AXI budgets 2.67 and 5.33 ns; not kept",,,,"3 tracks, 1 before detailed routing, 1 in the gap column",0,
trace-04,"path classes of releases 1.1 and 1.5 at both grades' constraints (make trace-grades)",+0.176 (1.5 at 6.666 ns),,+0.039,,,
signoff-08,"make signoff from a clean checkout of 765ca9b: release 1.0 (SIGNOFF PASS, 30 checks), the way-disable ECO (SIGNOFF PASS, 32 checks), release 1.4 of the derivative (SIGNOFF PASS, 31 checks) and release 1.5, the 150 MHz grade (SIGNOFF PASS, 31 checks); own checks passing on 1.0, 1.1 and 1.5, on the derivative all but report-gap-column",+0.176 (grade at 6.666 ns; derivative +0.189; 1.0 and 1.1 +0.237),0.00,+0.039 (grade; derivative +0.022; 1.0 and 1.1 +0.027),"grade: 3 tracks (GRT-0096), 1 before detailed routing, none in the gap column; derivative: 175, 154, 6",0 (router and deck without the extra rules),723049 (grade)
release-04,"make release-fast on the build of signoff-08: SIGNOFF PASS under the release bars, 32 checks, the record among them",+0.176,0.00,+0.039,,0,
fast-12,"the refill's beat registers held beside the gap column in channel A; not kept",+0.125 (flow's route ECO),,,"2 tracks, 4 before detailed routing, 3 in the gap column",0,
drc-01,"the kit's main and extra design rules on release 1.5's GDS, all six extra parts ended (113 minutes)",,,,,0,
32k-01,"trial of the 32 KB derivative through placement, tree and global route in the first outline (43,072 instances)",+0.005 (after the tree; placement -3.84 on the reset's release),,,300 tracks (east strip 213),0 (router),889319 (placed cells)
32k-02,"three floorplan trials: 60 um east strip and three shares of the spare height",+0.157 (best route ECO),,,"8, 4 and 5 tracks",0,
32k-03,"the planned layout; sign-off groups slack, clocks, electrical, power and ir",+0.191,0.00,+0.090,8 tracks (east tag pair's passage),0 (router),
32k-04,"column straps 162 um from the columns' edges",+0.129 (route ECO),,,11 tracks,0 (router),
32k-05,"channels and band 215:536:215",+0.164 (route ECO),,,3 tracks (gap column's east mouths),0 (router),
32k-06,"channels and band 220:526:220",+0.244 (before the route ECO),,,"3 tracks, 4 before detailed routing",0 (router),
32k-07,"whole sign-off of run 32k-06's layout: drc fails on 547 NW.b1 markers between tags and data rows",+0.266,0.00,+0.057,3 tracks,547 (deck),
32k-08,"tags 2 um from their data rows; electrical fails on one macro pin's slew",+0.266,0.00,+0.061,"none in the full route, 4 before detailed routing",0,
32k-09,"route ECO for slew; whole sign-off passes but for rebuilt (views committed after it)",+0.274,0.00,+0.061,"none in the full route, 3 before detailed routing, all in the gap column",0,930198
signoff-09,"make signoff from a clean checkout of 712e0a4: SIGNOFF PASS for releases 1.0 (30 checks), 1.1 (32), 1.4 (31), 1.5 (31) and 1.6, the 32 KB derivative (31); own checks pass on 1.0, 1.1 and 1.5; on 1.4 all but report-gap-column; on 1.6 all but report-gap-column and check-views",+0.274 (32 KB derivative),0.00,+0.061 (32 KB derivative),"32 KB derivative: none in the full route, 3 before detailed routing",0,930198 (32 KB derivative)
32k-10,"port buffers held at their pins (PORT_BUFFERS_AT_PINS); sign-off groups parasitics, power, ir, slack and electrical pass; views within 8.1 ps of the flat timing; releases 1.0, 1.1, 1.4 and 1.5 keep their DEFs",+0.252,0.00,+0.020,"none in the full route, 3 before detailed routing, none in the gap column",0 (router),
32k-11,"make signoff-32k on run 32k-10's layout: SIGNOFF PASS, 31 checks; own checks all pass, check-views and report-gap-column among them",+0.252,0.00,+0.020,"none in the full route, 3 before detailed routing, none in the gap column",0,923907
release-05,"make release-32k on the build of run 32k-11: SIGNOFF PASS under the release bars, 32 checks, the record among them",+0.252,0.00,+0.020,,0,
lp-01,power trace of release 1.1's sign-off table by class and by unit,,,,,,
lp-02,"release 1.7 first layout, sign-off power, slack and drop only: 36.20 mW",+0.502,0.00,+0.098,"2 in the full route, 6 before detailed routing at the west column's last strap pair",0,
lp-03,"column straps clear of the channel mouths; routed",+0.88 (flow),0.00,,"none in the full route, 4 before detailed routing, 2 at the gap column's edges",0,
lp-04,"hold margin 0.12 ns after global routing; routed, not signed off",,,,"none in the full route, 3 before detailed routing",,
lp-05,"hold margin 0.20 ns after the tree; routed, not signed off",,,,"2 in the full route, 4 before detailed routing",,
lp-03s,"make signoff-lp on run lp-03: 30 checks pass, rebuilt fails (views not yet committed); 35.52 mW; own checks pass but report-gap-column",+0.363,0.00,+0.062,"none in the full route, 4 before detailed routing",0,707730
signoff-10,"make signoff from a clean checkout of d860c13: SIGNOFF PASS for releases 1.0 (30 checks), 1.1 (32), 1.4 (31), 1.5 (31), 1.6.1 (31) and 1.7 (31); own checks pass on 1.0, 1.1, 1.5 and 1.6.1; on 1.4 and 1.7 all but report-gap-column",+0.363 (release 1.7),0.00,+0.062 (release 1.7),"release 1.7: none in the full route, 4 before detailed routing",0,707730 (release 1.7)
reset-01,"first access after rst_cfg_n alone, as a run of its own and then as a part of the resets and way_disable runs, on releases 1.0 and 1.1 before and after the reset mend: fails before (first read 0, first CMD write SLVERR), passes after",,,,,,
base-01,"releases 1.0.1 and 1.1.1 with release 1.0's settings, with those and the ECO after detailed routing, and with the 150 MHz grade's settings; sign-off slack and electrical and the gap-column and tag-strip reports only",+0.287 (1.0.1 with the ECO),,+0.040 (1.0.1 with the ECO),"1.0.1: 28, 28 and 4 in the full route, 0 and 3 in the gap column; 1.1.1: 77 and 4, 1 and 1 in the gap column",0,
signoff-11,"make signoff from a clean checkout of e6f12b5: SIGNOFF PASS for releases 1.0.1, 1.1.1, 1.4.1, 1.5.1, 1.6.2 and 1.7.1 (31 checks each); own checks pass on 1.0.1; listed failures on the others",+0.017 (release 1.4.1) to +0.616 (1.1.1),0.00,+0.001 (release 1.4.1),"1.0.1: 28 in the full route, 20 before detailed routing; 1.1.1: 4 and 2",0,713066 (release 1.0.1)
window-01,"register write with rst_cfg_n asserted after the take's edge t, t+1 or t+2, on releases 1.0.1 and 1.1.1 and on 1.0.2 and 1.1.2: the write acts at t before the mend and is dropped after; make reset-window fails on the final netlists of 1.0.1 and 1.1.1 and passes on the placed netlists of 1.0.2 and 1.1.2",,,,,,
fast-13,"release 1.5.2's layout: the route ECO stopped on a port buffer among a register's far loads (RSZ-3006), then left three address registers at 310 to 356 fF and a BIST address net at an antenna ratio of 208; with the ECO's port-load and diode options sign-off's antenna, electrical, slack, clocks, routing, DRC and LVS checks pass",+0.047 (at 6.666 ns),0.00,+0.048,"177 in the full route, 104 before detailed routing, 45 in the gap column",0,
lp-06,"release 1.7.2's layout: a load-word register at 309.5 fF after the route ECO, one of its two far loads left on it; with the ECO's far loads by distance sign-off's antenna, electrical and slack checks pass",,,,"2 in the full route, 3 before detailed routing, none in the gap column",0,
signoff-12,"make signoff from a clean checkout of 3273149: SIGNOFF PASS for releases 1.0.2, 1.4.2, 1.5.2 and 1.7.2 (31 checks each); release 1.1.2 failed only rebuilt and release 1.6.3 was stopped by the memory limit, both run again on the same build (see the record); own checks pass on 1.0.2; listed failures on the others",+0.047 (release 1.5.2 at 6.666 ns) to +0.432 (1.7.2),0.00,+0.029 (release 1.4.2),"1.0.2: 9 in the full route, 8 before detailed routing; 1.1.2: 5 and 7",0,724994 (release 1.0.2)
bench-01,"the bench's added checks (parity depth rounds, counter bytes, snapshot reset) on RTL copies with the surviving mutants of run signoff-12 planted by hand: the crowding term for entries 1 to 4, the repair grant for each way, the low-power part's mutants 5 and 13 and its upper-byte clear fault all fail the bench; the crowding term for entry 5 passes",,,,,,
signoff-13,"make signoff from a clean checkout of 01e0dac (design of 3273149, bench with bench_checks/): SIGNOFF PASS for releases 1.0.2, 1.1.2, 1.4.2, 1.5.2, 1.6.3 and 1.7.2 (31 checks each), every mutant draw 28 of 30 and control 20 of 20; layouts byte for byte those of signoff-12; own checks pass on 1.0.2; listed failures on the others",+0.047 (release 1.5.2 at 6.666 ns) to +0.432 (1.7.2),0.00,+0.029 (release 1.4.2),"1.0.2: 9 in the full route, 8 before detailed routing; 1.1.2: 5 and 7",0,724994 (release 1.0.2)
32k-12,"release 1.6.4 (TopMetal1 trunks and tap pins of 30 um) laid out afresh, make signoff-32k: SIGNOFF PASS, 31 checks; own checks pass but report-gap-column (2 tracks in the gap column)",+0.215,0.00,+0.098,"3 in the full route, 2 before detailed routing, both in the gap column",0,937736
drc-02,"the kit's extra design rules (make drc-extra) on the GDS of all six releases: no marker on any (79 to 214 minutes each); windows of 1.6.4's trunks clean, a 34.53 um trunk gives Slt.c.TM1",,,,,0,
