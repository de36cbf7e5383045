compact-03: request ports away from the keep-out
================================================

Rows went back to 220:400:220. The west edge now takes the fetch ports
lowest, then the response ports, and the request ports at the top
(``WEST_PORT_ORDER``), so that the request address, which fans out to every
macro, no longer enters at the keep-out's corner.

Global routing ended with 540 tracks of overflow on 248 gcell edges (31,000 in
the first routes), against 761 in compact-01. The congestion report after
repair, binned by 100 um:

- the mouth of channel B onto the west region, 187 tracks, up to 9 a gcell
  edge. ``ex_req_addr`` was gone from it; the LRU's pending and set bits and the
  store-forwarding data of S3 and S4 remained;
- the east edge across the rows of ways 1 and 2, 72 tracks, 1 or 2 over on
  each gcell edge of the 8.64 um column at x 2,138.4 um (capacity 31, usage 32
  or 33) and 1 or 2 on the 1.76 um left beside the macros (capacity 4);
- the east column's mouth onto the gap column in channel B, 30 tracks.

Setup at global route was +0.04 ns with the flow's margins. The detailed router
ended with 0 violations. The layout was finished to GDS and judged by sign-off
on the layout groups alone (placement, grid, antenna, macros, electrical,
parasitics, slack, routing, power, IR and clocks): all 11 passed.

.. list-table:: Sign-off on the layout of compact-03 (groups named above)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, worst of every mode and corner
     - +0.090 ns (``func``, slow)
   * - hold, worst
     - +0.057 ns (``func``, fast)
   * - power over the power virus window
     - 47.8 mW
   * - IR drop, VDD, at the workload's power
     - 8.45 mV at a clock buffer at (1,380.9, 529.6) um
   * - IR drop, VSS
     - 7.87 mV, same place
   * - IR drop at 1.25 times, VDD
     - 10.6 mV (24 mV limit, 12 mV target)
   * - clock insertion, ``clk_core``, slow
     - 3.42 ns
   * - clock skew (sign-off's figure)
     - 0.380 ns
   * - cell area, utilization
     - 724,236 um2, 59.4%
   * - wire length
     - 4.34 m
