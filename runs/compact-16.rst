compact-16: an ECO on the routed database for the capacitance limits
====================================================================

Compact-15 with ``flow/route_eco.tcl`` as the hook after detailed routing
(``POST_DETAIL_ROUTE_TCL``): the routed nets are extracted with the kit's rules,
their capacitance scaled by sign-off's 1.12 and a 3% margin, and every driver
over its Liberty limit outside the clock tree is resized (a ``sg13g2_buf_1``
becomes a ``sg13g2_buf_2``, whose limit is 600 fF) or gets a buffer halfway to
its far loads; the touched nets are routed again with every other cell locked.
Tried first on compact-15's routed database in a scratch session, where it
found exactly sign-off's three pins. In the flow::

    [INFO FLW-0951] route ECO: 3 drivers over their capacitance limit at 1.155 times the extracted load
    [INFO FLW-0956] route ECO: fanout15565 resized to sg13g2_buf_2
    [INFO FLW-0956] route ECO: rebuffer3820 resized to sg13g2_buf_2
    [INFO FLW-0956] route ECO: rebuffer5262 resized to sg13g2_buf_2
    [INFO FLW-0955] route ECO: 3 buffers resized and 0 added, and their nets routed again

``make signoff-compact`` in the working tree: 30 groups pass and only
``rebuilt`` fails (the committed views are release 1.2's); ``electrical`` passes
28 of 28. Setup +0.355 ns, hold +0.020 ns, other figures as compact-15's within
a few picoseconds. The project's floorplan check failed on the clock ports
("east of the west region"), a rule of release 1.0's north edge that the plan
of release 1.3 changes: the check takes ``--gap-column-pins clk_core clk_cfg``
for the derivative.

The routed skew at the registers stayed 0.443 ns (1.626 to 2.069 ns) against
0.140 ns after the builder. The late end is one LRU gated group: its clock
gate stood beside its registers after placement, at (1,965, 854) um, and the
tree builder moved it to (1,334, 907) um in the gap column, 638 um from them
(``trace_clock_tree.tcl``; 3_5_place_dp.odb against 4_cts.odb). The gates are
locked after detailed placement from now on (compact-17).
