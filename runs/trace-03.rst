trace-03: release 1.1's routed layout at 150 MHz
================================================

``make trace-fast`` (``scripts/trace_grade.tcl`` and ``scripts/trace_grade.py``)
on release 1.1's routed database from the build of run signoff-07 (commit
ce1ae51, the ECO's ``6_final.def`` 35648c4d...), with that run's sign-off
parasitics of the ECO at the slow, typical and fast corners. Each of the
``func``, ``mbist`` and ``shift`` modes of the 150 MHz grade's constraints
(``constraints/fast/``: ``clk_core`` at 6.666 ns, every port budget scaled by
6.666 / 7.518) was timed at each corner in a session of its own, with the
propagated tree, and every endpoint under 0.5 ns of slack was sorted by path
class. Run before any change for the grade.

Results
-------

Only setup at the slow corner fails, in ``func`` and ``mbist`` alike (79
endpoints each; one of the miss table's misses by less than 0.05 ps and is
printed as -0.000 ns). ``shift`` and the typical and fast corners have no failing
endpoint, and no hold check fails at any corner. Setup in ``func`` at the
slow corner, by class (failing endpoints, endpoints under 0.5 ns, the worst
path's slack, its cells and their delay, its wire delay, and the clock
arrival at its launch and capture pins):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Under 0.5 ns
     - Worst (ns)
     - Cells, delay (ns)
     - Wire (ns)
     - Launch, capture clock (ns)
   * - macro read into its capture register
     - 42
     - 378
     - -0.617
     - 2, 6.222
     - 0.267
     - 2.976, 2.873
   * - clock-gate enables (LRU groups)
     - 5
     - 18
     - -0.591
     - 10, 5.566
     - 0.097
     - 3.022, 2.096
   * - address and enables into a macro
     - 11
     - 255
     - -0.322
     - 29, 6.737
     - 0.324
     - 3.184, 2.644
   * - way select and LRU read (``s2_addr`` to ``s3_lru``)
     - 3
     - 10
     - -0.218
     - 17, 5.996
     - 0.176
     - 2.993, 2.717
   * - miss-table entry to the AXI read address
     - 18
     - 89
     - -0.192
     - 21, 5.971
     - 0.059
     - 3.231, 2.849
   * - memory-test compare
     - 0
     - 1
     - +0.281
     - 14, 5.475
     - 0.062
     - 3.018, 2.831
   * - tag compare, ready-thread pick and restart-PC select
     - 0
     - 1
     - +0.208
     - 18, 5.585
     - 0.110
     - 3.005, 2.808
   * - store-to-load forwarding
     - 0
     - 20
     - +0.273
     - 28, 5.302
     - 0.168
     - 3.123, 2.720
   * - port paths
     - 0
     - 7
     - +0.217 (``m_axi_rid`` in)
     - 11, 2.801
     - 0.081
     - port, 2.793
   * - crossings with the 0.1 ns phase window
     - 0
     - 0
     - over +0.5
     -
     -
     -

Hold at the fast corner is met in every class; the least margins are
+0.027 ns (refill beat data into a data macro), +0.060 ns (ports) and
+0.076 ns (crossings).

Where the macro read's 1.6 ns goes
----------------------------------

The worst path, way 0 bank 1's ``A_DOUT[51]`` into its capture register::

    2.9759 ^ u_data_w0_b1.u_macro/A_CLK
    5.4564    8.4323 ^ u_data_w0_b1.u_macro/A_DOUT[51]        load 5.5 fF
    0.7661    9.1984 ^ rebuffer2176/X (sg13g2_buf_2)         load 355 fF, slew 1.126 ns
    0.2671    9.4655 ^ u_pipe.g_data_capture[1].capture[51]/D slew 1.223 ns
    capture clock 9.5385, uncertainty -0.250, CRPR +0.157, setup -0.597
    slack -0.617

The macro's own read is 5.456 ns with the 5% derate. The 1.63 ns beyond it
is the buffer that drives a 355 fF wire (0.766 ns), that wire (0.267 ns),
and the scan flop's setup time at a 1.22 ns slew (0.597 ns). The clocks cost
nothing here: the macro's clock pin is 0.10 ns later than the capture
register's, and the common path's pessimism gives back 0.157 ns. The 512 data
capture registers stand 392 um from their macro pin on average, 201 of them
more than 500 um away, since release 1.0 held none of them at the pins.

Clock insertion and the ports
-----------------------------

The tree's mean arrival at the registers is about 2.9 ns at the slow
corner, but the port budgets count from that mean arrival (the constraints'
reference pin after the tree), so the insertion itself does not enter a port
path. What enters is the register's own arrival against the mean, its
clock-to-output and the wire. The worst output paths at 150 MHz::

    fe_*           +2.019 ns  from u_thread_switch.fe_restart_pc[28] (clock 2.950 ns)
    ex_rsp_*       +2.313 ns
    ex_req_ready   +1.692 ns
    m_axi_a*       +0.646 ns
    m_axi_w*       +2.280 ns
    s_axil_r*      +6.608 ns

and the worst inputs ``m_axi_r*`` +0.217 ns and ``ex_req_*`` +0.502 ns.

Causes
------

- Macro read: the capture registers far from the pins (0.766 + 0.267 ns)
  and the setup that the slow slew then brings (0.597 ns).
- Clock-gate enables: the LRU groups' gates stand 0.93 ns earlier in the
  tree (2.096 ns) than the registers that launch their enables (3.022 ns).
  Release 1.0's tree has up to 30 levels of buffers 100 um apart.
- Macro inputs, the way select's LRU read and the miss table's match into
  the read address: 17 to 29 cells against capture clocks 0.28 to 0.54 ns
  earlier than their launch clocks.

The fresh layouts of the grade that follow start from these causes
(runs fast-01 to fast-04).
