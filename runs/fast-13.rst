fast-13: release 1.5.2's layout and the route ECO's port loads and antenna diode
=================================================================================

Release 1.5.2 (the 150 MHz grade with the write-window mend) was laid out with
release 1.5.1's settings. The first layout stopped in the route ECO after
detailed routing (``flow/route_eco.tcl``)::

   [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net net1871: output1916 is under dont_touch

The far half of an AXI4 address register's loads held the address port's output
buffer, which is dont_touch. With the ECO changed to leave dont_touch loads on
their driver (commit b14830b), the layout ended and a working ``make signoff``
in the working copy gave, besides the bench failures of the first window parts
(run window-01), two sign-off failures on this layout::

   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_refill.m_axi_araddr[31]$_DFFE_PP0P_/Q 355.7 fF (at most 300), u_refill.m_axi_araddr[29]$_DFFE_PP0P_/Q 310.1 fF (at most 300)
   fail nets: 1 nets break an antenna rule: net2169 on Metal2 at u_data_w0_b0.u_macro/A_BIST_ADDR[2] (ratio 208.15, at most 200.00)

The ECO had buffered the registers' other loads, but the port buffers and the
long wire to them stayed on the registers. The layout tool's own antenna check
finds no violation on net2169 (``check_antennas -net net2169``: 0 net
violations), since it counts the gate area of every macro pin on the BIST
address net, which reaches all twelve macros. The same layout gave 177 tracks of
overflow in the full global route, 104 before detailed routing (45 in the gap
column), a tag-strip bin of 83.9%, setup +0.046 ns and hold +0.048 ns, and the
Liberty view's slow-corner setup of the execute inputs 33.3 ps under the flat
timing.

Two options of the route ECO, set in ``flow/fast.mk``, whose settings release
1.1.2 takes as well (``flow/way_disable.mk`` includes it):
``ROUTE_ECO_PORT_LOADS`` lets a port buffer among the far loads go behind the new
buffer, its dont_touch released for the insertion only (its cell and place are
kept), and ``ROUTE_ECO_DIODES`` puts an antenna diode beside the named macro pin
and routes its net again. The layout from a clean build in a second working
copy then gave::

   [INFO FLW-0962] route ECO: antenna diode route_eco_diode_17_0 on net2169 beside u_data_w0_b0.u_macro/A_BIST_ADDR[2]
   [INFO FLW-0954] route ECO: u_refill.m_axi_araddr[31]$_DFFE_PP0P_/Q, 2 of 3 loads behind route_eco21004 at (2109.6, 1067.2) um
   [INFO FLW-0955] route ECO: 0 buffers resized and 10 added, 7 cells resized for setup, and their nets routed again

and sign-off's antenna, electrical, slack, clocks, routing, DRC and LVS checks
pass on it (``signoff run signoff/uvira_lsu_fast.toml --only ...``), with setup
+0.047 ns at 6.666 ns and hold +0.048 ns. The other configurations, except
release 1.1.2, take the same path through the ECO as before, and the layouts of
releases 1.0.2 and 1.4.2 from the new files gave the same DEF. Release 1.1.2
gets the diode and the port-load option with the grade's settings: its layout
in run signoff-12 differs from the working copy's, whose views were committed
first, only so far as its Liberty views' input capacitance of ``m_axi_rlast``
(0.0903 against 0.0858 pF at the slow corner), and its views were committed
again from that run.
