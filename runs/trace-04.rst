trace-04: path classes of releases 1.1 and 1.5 at both grades
=============================================================

``make trace-grades`` (``scripts/trace_grade.tcl`` and ``scripts/trace_grade.py``)
times release 1.1's routed layout (the build of run signoff-07, ``6_final.def``
35648c4d...) on its sign-off parasitics, and the grade's routed layout
(``6_final.def`` c6367a92..., the layout of runs fast-06 and signoff-08) on its
own, each against the 133 MHz constraints (``constraints/``) and the grade's
(``constraints/fast/``), in ``func``, ``mbist`` and ``shift`` at the slow,
typical and fast corners, a session each. Every endpoint under 0.5 ns of slack
is sorted by class; "over +0.5" means that the class has no endpoint under that
bound. ``mbist`` gives the same figures as ``func``, and ``shift`` has no
endpoint under the bound for setup.

.. list-table:: Worst setup slack by class, ``func``, slow corner (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - 1.1 at 7.518
     - 1.1 at 6.666
     - 1.5 at 7.518
     - 1.5 at 6.666
   * - macro read into its capture register (S2)
     - +0.235
     - -0.617, 42 failing
     - over +0.5
     - +0.493
   * - clock-gate enables
     - +0.261
     - -0.591, 5 failing
     - over +0.5
     - +0.210
   * - address, enables and write data into a macro (S1)
     - over +0.5
     - -0.322, 11 failing
     - over +0.5
     - +0.179
   * - way select, LRU read and the load response (S4)
     - over +0.5
     - -0.218, 3 failing
     - over +0.5
     - +0.224
   * - miss-table match and the read address
     - over +0.5
     - -0.192, 18 failing
     - over +0.5
     - +0.230
   * - tag compare, ready-thread pick, restart-PC select (S3)
     - over +0.5
     - +0.208
     - over +0.5
     - over +0.5
   * - memory-test compare
     - over +0.5
     - +0.281
     - over +0.5
     - +0.374
   * - store-to-load forwarding
     - over +0.5
     - +0.273
     - over +0.5
     - over +0.5
   * - port paths
     - over +0.5
     - +0.217
     - over +0.5
     - over +0.5
   * - crossings with the 0.1 ns window
     - over +0.5
     - over +0.5
     - over +0.5
     - over +0.5
   * - other register paths
     - over +0.5
     - +0.071
     - over +0.5
     - +0.356

.. list-table:: Worst hold slack by class, ``func``, fast corner (ns), the same at both grades
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.1
     - Release 1.5
   * - address, enables and write data into a macro
     - +0.027
     - +0.039
   * - port paths
     - +0.060
     - +0.099
   * - crossings with the 0.1 ns window
     - +0.076
     - +0.138
   * - way select, LRU read and the load response
     - +0.081
     - +0.141
   * - miss-table match and the read address
     - +0.085
     - +0.145
   * - memory-test compare
     - +0.116
     - +0.152
   * - tag compare, ready-thread pick, restart-PC select
     - +0.134
     - +0.148
   * - clock-gate enables
     - +0.297
     - +0.292

The grade's worst setup path is the memory test's address into way 2 bank 1's
macro (+0.179 ns, 9 cells, launch clock 2.257 ns, capture 1.976 ns). Its
clock-gate enables still see the gate's clock 0.73 ns before the launch
registers' (1.519 against 2.249 ns), and close by repair. The macro read takes
5.455 ns with the capture register at the pin and no wire delay to speak of,
and keeps +0.493 ns.

.. list-table:: Mean clock arrival at the registers, from which the port budgets count (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock, corner
     - Release 1.1
     - Release 1.5
     - Difference
     - 1.5 against 1.1
   * - ``clk_core``, slow
     - 2.888
     - 2.100
     - -0.788
     - 73%
   * - ``clk_core``, typical
     - 1.774
     - 1.371
     - -0.403
     - 77%
   * - ``clk_core``, fast
     - 1.163
     - 0.961
     - -0.202
     - 83%
   * - ``clk_cfg``, slow
     - 2.789
     - 2.047
     - -0.742
     - 73%
   * - ``clk_cfg``, typical
     - 1.737
     - 1.276
     - -0.461
     - 73%
   * - ``clk_cfg``, fast
     - 1.181
     - 0.857
     - -0.324
     - 73%
