way-disable-02: the ECO's gap column on its own incremental global route
=========================================================================

The ECO's ``make reports`` used to run the gap-column report on a fresh global
route of the ECO's finished layout. Every net of that layout already has wires,
so the router routed none of them, its layer table read a demand of 0 and the
report said ``gap column: no faults``, which ``make reports`` counted as passed.
The report measured nothing, since the guides it counted were those left in the
database and the overflow was that of the ECO's own route.

The ECO session now keeps the result of its incremental global route: the
layer table in its log, the overflowing gcell edges in ``eco_congestion.rpt``
among the variant's reports, and the guides of every net in
``eco_3_grt.guide`` beside its databases. The ECO's reports run
``report-gap-column`` on these three files with the routed wires of its final
layout, as release 1.0's reports do on the flow's own route. The gap-column
script also fails when the table of its route reads no demand (FLW-0946) or its
guide file holds no guide on Metal2 or Metal4 (FLW-0945).

Layout unchanged
----------------

The ECO layout (``make eco-layout``, 4 threads) was run in a build holding
release 1.0's results of run signoff-04, first with the ECO script of commit
6f77f68 and then with that of commit 0efba4f. Both runs gave the same files as
signoff-04:

=========================================  ================================================================
file                                       SHA-256
=========================================  ================================================================
release 1.0, ``base/6_final.def``          ``7ff0687d4cfebf5c3fd54e213cebcb9ec25aa9564228073811b6faca35eeba2b``
ECO, ``way_disable/6_final.def``           ``35648c4daa2eddd8f50665712184e936bcc3a701671a87681ed7a7b9ef565b4e``
ECO, ``way_disable/6_final.odb``           ``5ddd4fd34357b5412eead32d395bf40b05f3004d8d16ae49f0de05507bed2190``
=========================================  ================================================================

Every database of the session (``eco_1_netlist`` to ``eco_5_antenna``,
``6_1_fill``), the final SPEF and the final netlist are equal between the two
runs. The GDS differs only in the dates of its library and structure headers,
as it does between any two runs, and is equal once those are left out. The log
differs only in run times, memory figures and the lines that the route now prints.

Report
------

On commit 0efba4f the ECO's ``make reports``, with the sign-off outputs and
views of signoff-04 copied into the build, gave ``7 passed, 0 failed``. The
gap-column lines::

   [INFO FLW-0947] global route table over 175 routed nets
   [INFO FLW-0951] gap column at way 1, y 1004.39 um: Metal2 266 guides on 416 tracks (64%),
                   249 wires routed (60%); Metal4 320 guides on 416 tracks (77%), 299 wires routed (72%)
   [INFO FLW-0957] global route Total   resource  1743814 demand     5150 usage   0.30% overflow     4
   [INFO FLW-0958] congestion report: 4 tracks of overflow on 2 gcell edges
   [INFO FLW-0959] gap column: 0 tracks of overflow on 0 gcell edges (vertical 0, horizontal 0)
   [INFO FLW-0963] gap column: no faults

The two overflowing edges lie at x 525.6 to 532.8 um, beside lsu_csr and west of
the gap column (x 1,315.84 to 1,515.84 um). The table of an incremental route
counts the demand of the 175 rerouted nets alone, on the capacity that the other
nets leave. The guide counts at each row equal those of release 1.0's report.

=====================================  ============================  ============================
ECO's gap-column report                before                        after
=====================================  ============================  ============================
route read                             fresh route of 6_final.odb    the ECO's incremental route
routed nets in the table               0                             175
demand in the table                    0                             5,150
overflow in the gap column             0 (not measured)              0
result                                 passed                        passed
=====================================  ============================  ============================

The old input now fails. ``make report-gap-column-fresh`` with
``GAP_FRESH_ODB`` set to the ECO's ``6_final.odb``::

   [INFO FLW-0947] global route table over 0 routed nets
   [ERROR FLW-0946] the global route reads no demand, so the gap column is not measured
   flow/congestion.tcl failed (exit 1)

The ECO's report with an empty guide file stops at
``[ERROR FLW-0945] no guides on Metal2 or Metal4``. Release 1.0's report on the
flow's route (42,267 nets, demand 606,888) and a fresh route of its clock tree
stage (42,267 nets, demand 611,341) still pass.

Not checked
-----------

The ECO's sign-off, views and checks were not rerun on these commits. Its
``make reports`` read the IR, parasitics and views of signoff-04, which belong
to the same layout, byte for byte.
