real-13: the phase window between the clocks, and far output registers
======================================================================

The constraints of every mode now add 0.1 ns to the setup and hold
uncertainty of the paths between ``clk_core`` and ``clk_cfg``, in both
directions, so that the block tolerates ``clk_cfg`` reaching its pin up to
0.1 ns before or after ``clk_core``. On the layout of signoff-02, with its
own parasitics, the window left the crossing paths +0.029 ns of hold at the
fast corner (``make report-crossings``). Synthesis of the new constraints gave
32,167 instances, and the layout was then made again three times.

The first layout (pw) repaired to the window, but sign-off's electrical check
found the Q pin of ``u_refill.m_axi_awaddr[14]`` at 306.8 fF against its
300 fF limit at the slow corner. A capacitance margin of 30% in place of 20%
(second layout) did not help: ``m_axi_awaddr[31]`` then reached 351.1 fF. Its
register lies 850 um from its port buffer, and the net was estimated at
162 fF after placement and 192 fF at global route, against 313 fF in the
flow's extraction of the routed net. Repair therefore never saw it. The port
buffers are kept from repair, so the scan flop drove the whole wire alone.
The hook after the tree now puts a ``sg13g2_buf_4`` beside every output
register that lies over 600 um from its port buffer (14 in the third layout),
and the margin is back at 20%.

A check of a bad input was seen to fail: with 0.5 ns of hold uncertainty on
the ``clk_core`` to ``clk_cfg`` paths, ``report-crossings`` stopped with::

   crossing func  fast  clk_core -> clk_cfg  hold  slack  -0.321 ns  u_csr.u_core_sync.stage$_DFF_PP0_/D
   [ERROR FLW-0982] crossing paths in func at fast have a negative slack or no path

====================================  =============  ===========  ===========  ===========
figure                                signoff-02     pw           margin 30%   far buffers
====================================  =============  ===========  ===========  ===========
setup slack, sign-off (ns)            +0.379         +0.192       +0.261       +0.237
hold slack, sign-off (ns)             +0.019         +0.059       +0.041       +0.027
crossing hold, fast, with window      +0.029         +0.112 [1]_  n/a          +0.077
electrical check                      pass           1 pin over   1 pin over   pass
global route overflow, end (tracks)   12             21           29           19
====================================  =============  ===========  ===========  ===========

.. [1] on the flow's own parasitics; the other crossing figures are on
   sign-off's

The third layout passed sign-off's slack, electrical and clock checks in all
three modes. The crossing paths of the functional mode there have, at the
slow and the fast corner:

===========================  ===========  ===========  ===========  ===========
direction                    setup, slow  hold, slow   setup, fast  hold, fast
===========================  ===========  ===========  ===========  ===========
``clk_core`` to ``clk_cfg``  +2.396 ns    +0.623 ns    +5.563 ns    +0.077 ns
``clk_cfg`` to ``clk_core``  +2.004 ns    +0.795 ns    +5.071 ns    +0.302 ns
===========================  ===========  ===========  ===========  ===========

The margin-30% layout was not checked with the crossing report, and its
other sign-off checks were not run.
