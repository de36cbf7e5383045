fast-01: the grade's first layout, release 1.0's settings at 6.666 ns
=====================================================================

``make fast-gds`` from commit ea8a51c, with ``flow/fast.mk`` holding only
release 1.0's settings (``flow/config.mk``): release 1.1's patched sources
synthesized against the grade's constraints (32,237 instances, 2,248 of them
buffers) and laid out afresh in release 1.1's outline, pins and taps. Sign-off's
parasitics and slack groups ran on the result (``--only
parasitics,slack,clocks,electrical,sdc,constrained``), and ``make trace-fast``
sorted the failing endpoints on those parasitics.

The flow's own timing read +0.05 ns; sign-off found -0.223 ns on 28 of 14,458
endpoints in ``func`` and ``mbist`` at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.22288 ns, u_pipe.s3_addr[27]$_DFF_PP0_/Q to
         u_thread_switch.fresh_done$_DFF_PP0_/D; 28 of 14458 endpoints miss, by 2.42 ns in all

.. list-table:: Failing classes at sign-off, slow corner
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Launch, capture clock (ns)
   * - tag compare, pick and restart-PC select
     - 1
     - -0.223
     - 3.614, 3.225
   * - way select (``touch_way``)
     - 1
     - -0.203
     - 3.614, 3.199
   * - miss table into the read address
     - 20
     - -0.197
     - 3.768, 3.309
   * - store buffer address into a macro
     - 2
     - -0.190
     - 3.823, 2.994
   * - clock-gate enables (miss table)
     - 4
     - -0.182
     - 3.614, 2.645

The macro read, which failed by 0.617 ns in release 1.1's layout (run
trace-03), passes: a fresh timing-driven placement at 6.666 ns brought its
capture registers nearer. Every failing path now loses 0.4 to 1.0 ns between
its launch and capture clocks, in a tree of up to 30 levels of buffers 100 um
apart with its root at the north-west clock pins, and the flow's timing and
sign-off's differ by 0.27 ns.

Global routing left 16 tracks of overflow (13 before detailed routing), at the
first TopMetal1 strap column east of the gap column (x 1,526 to 1,541 um) in
channel B, where its stacked vias take 2 or 3 of 22 horizontal tracks: the
cause of release 1.0's 19 tracks. None is in the gap column.

Next (run fast-02): the grid's straps clear of the channel mouths, the tree
planned for the derivative, and the route ECO at sign-off's scaled extraction.
