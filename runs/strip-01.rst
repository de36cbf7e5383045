strip-01: the derivative's east tag strip held to the LRU region's density
==========================================================================

``make report-strip-density`` with the derivative's settings (20 um bins, 10 um
halo) on release 1.4's globally placed DEF from the build of run signoff-07
(``3_3_place_gp.def``, sum b870cc215efb2d5c36220d14e9870a2589c9f1f87f43363938e1326efdaf3016;
its ``6_final.def`` has that run's sum 374bef95...). Until now the west pair's
strip (w0/w1) was held to 60% and the east pair's strip (w2/w3) was reported
only. The east strip lies wholly inside the LRU array's region, which
``flow/arrays_place.tcl`` sizes to 0.72 (``LRU_DENSITY``) at global placement,
and no density is set for the strip alone, so the region's density is taken as
the strip's bound: ``STRIP_LIMITS=w2/w3=72`` in the derivative's settings,
passed to ``scripts/strip_density.py`` as ``--strip-limit w2/w3=72``::

    [INFO FLW-0990] arrays: array_lru            12167 cells,  205020 um2 in  284750 um2 of region, 72.0%
    strip w0/w1: bin density max 58.9% (bin at x 1092.3, y 718.8 um), mean 27.5%, whole strip 27.5%, 0 of 147 bins over 60%
    strip w2/w3: bin density max 60.7% (bin at x 1471.8, y 601.3 um), mean 43.8%, whole strip 43.8%, 0 of 147 bins over 72%
    tag strips: 0 of 2 held to their limits (w0/w1 60%, w2/w3 72%)

=======  ====================  ======================  ==============  =========
strip    densest bin           bins over the limit     limit before    limit now
=======  ====================  ======================  ==============  =========
w0/w1    58.9%                 0 of 147                60%             60%
w2/w3    60.7%                 0 of 147 (2 over 60%)   reported only   72%
=======  ====================  ======================  ==============  =========

Both strips pass. The east strip's densest bin stands at its south edge
beside way 3's tag macro, 11.3 points under the bound. The LRU region also
takes the east end of the west pair's strip (about x 1,071 to 1,122 um, from
the region's sizes), and the west strip's densest bin, 58.9%, stands there,
1.1 points under its 60%.

The check was seen to fail on a bad input. In a copy of the DEF, 8 cells of
the band east of the east pair were moved into the east strip's densest bin
(x 1,472 to 1,488 um, y 602 um), and
``make report-strip-density STRIP_DEF=<copy> STRIP_NAMES=w0/w1 STRIP_LIMITS=w2/w3=72``
ended with exit status 2::

    strip w2/w3: bin density max 76.6% (bin at x 1471.8, y 601.3 um), mean 43.9%, whole strip 43.9%, 1 of 147 bins over 72%
    tag strips: 1 of 2 held to their limits (w0/w1 60%, w2/w3 72%)
    make: *** [Makefile:402: report-strip-density] Error 1

On the unchanged DEF, ``STRIP_LIMITS=w2/w3=60`` fails alike (2 of 147 bins over
60%), and a name that matches no strip stops the script (``error: no strip
named w4/w5``). Release 1.0's report, which release 1.1 shares, is the same
as before, line for line, with both strips held to 60%. Only the map changes,
since each strip now has its own colour scale. The check was run on the
stored DEF and not through ``make compact-reports``, which would lay the
derivative out again.
