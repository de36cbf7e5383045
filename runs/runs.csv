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
