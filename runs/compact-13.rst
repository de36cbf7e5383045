compact-13: the skew bound of the tree
======================================

Compact-08 met the insertion plan, but the builder kept the skew at its 0.25 ns
bound and expected routing to add 0.064 ns, and the routed layout of the same
settings measured 0.323 ns at the registers (``make reports``, flow's
parasitics), over the 0.30 ns target. The bound was set below the target by
what routing adds. On top of compact-08, 6 threads each:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.25 ns (compact-08)
     - 0.15 ns (k)
     - 0.10 ns (l)
   * - skew after the builder, and what it expects routing to add
     - 0.247, 0.064 ns
     - 0.130, 0.071 ns
     - 0.086, 0.055 ns
   * - latency after the builder
     - 1.651 to 1.898 ns
     - 1.826 to 1.955 ns
     - 1.980 to 2.065 ns
   * - worst setup after the tree, with the flow's margins
     - +0.74 ns
     - +0.43 ns
     - +0.44 ns
   * - overflow at the end of global route
     - 490 on 265 edges
     - 520 on 297
     - 543 on 324

Kept: 0.15 ns, which leaves the expected routing within the target at 0.06 ns
more insertion; 0.10 ns costs another 0.11 ns of insertion for no need.
