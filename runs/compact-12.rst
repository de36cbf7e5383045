compact-12: the LRU array held to the west
==========================================

Fourth attempt, aimed at the cause that compact-10 showed and that run trace-01
found at channel B's mouth: the LRU array (1,792 flops, ``u_lru.g_group``), read
with ``s2_addr`` and written from stage 3, both in the west region, spreads
where global placement puts it. On top of compact-10, its flops and clock gates
(1,824 cells, FLW-0930) were put in a region (``LRU_FENCE``,
``flow/lru_fence.tcl``), three ways, 4 to 6 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Result
   * - h
     - the west region south of y 859 um and the band's west part to the first tag pair
     - global route failed: 56,870 tracks on 25,931 edges; the rest of the west
       region's logic, with the port registers, had only its northern 470 um
   * - i
     - the band's west part and channel B's west half
     - detailed placement failed: 3,993 sites short (DPL-0036)
   * - j
     - the band's west part and channel A's west half
     - detailed placement failed: 4,219 sites short (DPL-0036)

A region in global placement takes its whole area from the other cells, and
the repair after it grew the group past the sites that the region's rows
leave. Not kept; the LRU array stays unguided, and the overflow is a listed
miss.
