synth-01: first synthesis of the full RTL, store-buffer depth 2 to 6
====================================================================

The full RTL was synthesized at every accepted ``SB_DEPTH`` with the same script, libraries
and constraints as ``make synth`` (slow corner, ``constraints/flow.sdc``, registers kept by
name), changing only the parameter. Instances are counted without the twelve macros; the
buffers are those that synthesis itself put in, which the layout flow sizes and rebuilds.

=========  =========  =======  ===============  =========  ============  ===========
SB_DEPTH   instances  buffers  without buffers  registers  area (um2)    setup (ns)
=========  =========  =======  ===============  =========  ============  ===========
2          35230      2508     32722            5934       1506018       +0.010
3          35662      2470     33192            6151       1519464       +0.040
4          36355      2494     33861            6431       1537161       +0.008
5          37602      2600     35002            6719       1562051       +0.050
6          38466      2603     35863            6999       1581823       +0.005
=========  =========  =======  ===============  =========  ============  ===========

The area includes the 943,398 um2 of the macros. Setup is the synthesis estimate of the
layout at 7.518 ns, before scan and repair.

Every depth lies above the planned 31,000 instances, and depth 2 lies nearest. Each step of
the depth adds four entries, about 270 registers and 800 instances, so the depth moves the
count by under 10% across the whole range. Most of the excess lies outside the store buffer,
whose nine entries at depth 2 hold about 630 registers: the other 5,300 stand against the
4,280 that the plan gives the rest of the unit. The choice of depth is left to the
architects. All five meet the clock by the estimate, so timing does not decide it.

Commands::

   make synth                                       # depth 4, runs/synth_cells.txt
   DESIGN_PARAMETERS="SB_DEPTH=N" .. tools/synth.tcl build/synth-depth/N

Not checked here: layout of depths other than 4, and equivalence of their netlists.
