real-10: NW.b1 inside the SRAM macros
=====================================

The kit's nwell table was run on reduced copies of the signed-off merged GDS
(results/ihp-sg13g2/uvira_lsu/base/6_final.gds of the final build) to find
where the 1,034 to 1,036 NW.b1 markers of real-08 and signoff-01 come from.
The copies were written with ``scripts/gds_reduce.py``, which keeps the twelve
macro instances at their places and orientations and adds the standard cells,
the wiring (the top cell's own shapes and the via instances, power grid and
signal routes together), or both. Each copy was checked with::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
      --path=COPY.gds --table=nwell --mp=1 --run_dir=drc_COPY

NW.b1 is computed on ``nwell_drw.nets``, with the wells joined to their nets
through ntap, contacts and every metal and via layer up to TopMetal2. No text
label takes part, so the names VDD! and VDDARRAY! cannot split a net. Two wells
are of different nets only when no drawn path joins them, and the power grid
can only join nets, never separate them.

=============================================  =========  ========
copy                                           NW.b1      run time
=============================================  =========  ========
(a) macros alone                               0          4.7 min
(b) macros and standard cells                  0          10.0 min
(c) macros and wiring                          0          6.5 min
(d) full merged GDS                            0          14.0 min
sign-off's checked.gds, its n-well alone       1,034      8 s
macros' n-well alone, without their taps       2,584      7 s
=============================================  =========  ========

The merged GDS is clean. The markers come from the layout that the sign-off's
drc check writes for the kit's decks (build/signoff/drc/checked.gds). There,
each kit macro is a black box. Only the metal and n-well shapes that lie within
3 um of the rest of the layout or of another macro's outline are kept, and no
active, contact or tap. The tag macros and the data macros of ways 1 and 2 face
each other across a gap of 2.18 um, so each sees the other's outline. Every
bit-cell n-well column that comes within 0.82 um of the facing edge is kept
whole, but it no longer has a tap, so it becomes a net of its own. Neighbouring
columns lie 1.66 um apart, which is legal for one net (NW.b, 0.62 um) but not
for two (NW.b1, 1.8 um). Each marker is 1.66 by 73.34 um, between two such
columns, across the whole width of a tag macro (130 each). In the data macros
the markers lie only over the span that faces a tag (128 or 129 each). The data
macros of ways 0 and 3 have no neighbour within 3 um, and no standard cell
comes within 8 um of any macro, so nothing of theirs is kept.

That view was rebuilt from the merged GDS by a scratch script, not kept, since
it repeats the sign-off's own processing. Its n-well matched that of
checked.gds exactly (the XOR area is 0), and the deck found the same 1,034
markers in it. With the four tag macros moved one row (3.78 um) further from
their data macros, a 5.96 um gap, the view kept no macro well and the deck
found no marker:

============================================  ===========  =============
view of the black boxes                       wells kept   NW.b1
============================================  ===========  =============
as built, tag to data gap 2.18 um             1,050        1,034
tags moved one row away, gap 5.96 um          0            0
============================================  ===========  =============

The sign-off's drc check already drops n-well markers inside a black box, so
these markers never counted against the verdict. The block needs no fix for
NW.b1. A tag clearance of one row in the floorplan would remove the markers
from the sign-off's view, at the cost of moving the tag strips. This was not
built or timed.

The merged GDS contains every shape of the 77 subcells that the two macro GDS
files share twice, because the merge joins cells of one name. Their geometry
is identical (the XOR area is 0 on n-well, Activ and Metal1), so no rule is
affected. It only doubles the shape count inside the macros.

In table mode, ``--mp`` did not split the run: each copy ran on one core.
The sign-off also ran the nbulay table, and these runs did not. NW.b1 is in the
nwell table, and nbulay only shares its derivations.
