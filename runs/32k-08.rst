32k-08: tags 2 um from their data rows
======================================

The tags held at least 2 um from their data rows (``TAG_ROW_CLEARANCE = 2``):
they now stand 3.78 um from the rows, 130.0 um apart (941.22 and 811.26 um).
``make signoff-32k``, the views still uncommitted::

    PASS  drc          3 of 3 items passed
    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_data_w1_b0.u_macro/A_ADDR[3] 0.6188 ns (at most 0.5952)
    SIGNOFF FAIL uvira_lsu_32k (not signed off): 29 passed; failed: electrical, rebuilt

The design-rule check is clean. One macro address pin's slew is over its limit
at the slow corner's extraction; the route ECO had looked at the drivers'
capacitance only, and this driver was under its limit. The full global route had no overflow; the last repair's
incremental route left 4 tracks in the gap column. Setup +0.266 ns, hold
+0.061 ns. The fix extends the route ECO to slew (``ROUTE_ECO_SLEW``), run
32k-09.
