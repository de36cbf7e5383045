32k-10: port buffers at their pins
==================================

Aimed at the cause traced in run 32k-09 for the views' 43.5 ps on the
AXI4-Lite inputs: global placement puts each port's buffer beside the logic
that it feeds, and the buffer of ``s_axil_araddr[4]`` stood 1,244 um from its
north pin (x 44.6 um). The Liberty view takes that wire as pin capacitance
(136.7 fF at the slow corner), where the flat timing takes it as a distributed
wire behind the driver. In that layout 289 of the 515 port buffers stood more
than 50 um from their pins, but only the AXI4-Lite inputs came out over 20 ps.

The fix, ``PORT_BUFFERS_AT_PINS = 1`` in ``flow/32k.mk`` and off for every other
release: after global placement each signal port's buffer goes to the free site
nearest its pin, FIRM and dont_touch, with the port's net dont_touch, so that
repair buffers behind it and puts nothing between port and buffer. The 49 ports
that the placer's port buffering leaves out (the constant outputs, the scan
ports stitched in the same hook, ``scan_en``, ``test_mode`` and two others) get
their buffer there too, where the clock tree stage used to add it. Each
stage reports the farthest buffer::

    [INFO FLW-0939] 49 port buffers added at global placement
    [INFO FLW-0937] global placement: 515 port buffers at their pins, the farthest 16.9 um from its pin (m_axi_wstrb[5])
    [INFO FLW-0940] 0 port buffers added
    [INFO FLW-0942] 12 far output registers buffered
    [INFO FLW-0937] clock tree: 515 port buffers at their pins, the farthest 16.9 um from its pin (m_axi_wstrb[5])
    [INFO FLW-0975] route ECO: worst setup slack 0.139 ns at 1.155 times the extracted load
    [INFO FLW-0937] route ECO: 515 port buffers at their pins, the farthest 16.9 um from its pin (m_axi_wstrb[5])

Layout to GDS in 2 min 17 s at 8 threads, then sign-off's first pass
(``--only parasitics,power,ir``, 8 minutes), the views from its parasitics and
``check-views`` against them, and ``--only slack,electrical`` (3 minutes), each
in a folder of its own. A second run of the flow after moving the placement
DEF's write below the hook gave the same final DEF (61c7f9a3...).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 32k-09
     - Run 32k-10
   * - port buffers over 50 um from their pins, farthest
     - 289 of 515, 1,243.4 um (``s_axil_araddr[4]``)
     - none, 16.9 um (``m_axi_wstrb[5]``)
   * - ``s_axil_araddr[4]``'s net at the slow corner
     - 136.7 fF
     - 1.3 fF
   * - views against flat timing, AXI4-Lite inputs' setup (slow, typical, fast)
     - -43.5, -18.8, -18.9 ps
     - +1.6, +1.4, +0.9 ps
   * - views against flat timing, every other figure
     - within 6.7 ps
     - within 8.1 ps (AXI4 outputs' setup, slow)
   * - setup, hold (sign-off's slow and fast corners)
     - +0.274 ns, +0.061 ns
     - +0.252 ns, +0.020 ns
   * - global-route overflow, full route
     - none
     - none
   * - before detailed routing (report-gap-column)
     - 3 tracks at x 1,944 um, in the gap column (fails)
     - 3 tracks at x 1,951 to 1,973 um, east of it (passes)
   * - power, IR drop at 1.25 times (VDD, VSS)
     - 50.53 mW, 8.50 and 9.68 mV
     - 50.50 mW, 9.00 and 10.43 mV

``make check-views`` (the views and the flat timing on this run's first pass)::

    slow   register_in   setup   4.3214   4.3198      1.6
    slow   memory_out    setup   1.3714   1.3795     -8.1
    compare_interfaces: every interface within 20 ps of the flat timing or a known difference

The abstract keeps release 1.6's outline, pins and taps
(``scripts/compare_lef_pins.py`` against the committed LEF and tap map: 555
pins, 10 taps checked, 0 faults). The tap currents move by up to 0.08 mA.

Hold fell to +0.020 ns on a macro input path (``u_refill.beat_data[59]`` to
``u_data_w1_b0.u_macro/A_DIN[59]``, fast corner, after two hold cells), not on a
port path. Every interface keeps +0.11 ns of hold or more at the fast corner
(execute inputs, flat timing of ``check-views``). The overflow before
detailed routing keeps its 3 tracks, on nets that include way 1's capture
registers (``g_data_capture[2]`` and ``[3]``), but all three now lie one to
three gcells east of the gap column, at the corner of way 1's east macro and
channel A (capacity 11, usage 12), so the gap-column report passes. The item is
not cleared.

Release 1.0, 1.1, 1.4 and 1.5 were laid out again with the changed hooks
(``make finish``, ``make eco-layout``, ``make compact-gds``, ``make fast-gds``)
and their final DEFs keep 7ff0687d..., 35648c4d..., 374bef95... and
c6367a92....

Not checked in this run: the sign-off groups other than parasitics, power, ir,
slack and electrical, which run 32k-11 takes.
