real-09: the RTL timing fixes, the gap column and the outline at freeze
=======================================================================

Three layouts on the RTL of commit 6e069de (registered counts, B channel and
memory-test compare) decided the floorplan that was frozen.

The first, with the 120 um gap column, met timing in the sign-off's slack and
electrical checks but for the memory test's compare, which that RTL had already
moved; global routing overflowed by 2,312 tracks, 1,929 of them in the gap
column, where the way 1 row asked for 273 Metal2 and 299 Metal4 wires of 250
tracks each.

The second widened the gap to 200 um, held the tag strips to 45% at global
placement, delayed clk_cfg's root until its mean insertion met clk_core's (it
had been 0.92 ns earlier), and lowered the global route reserves on Metal2 and
Metal3. Sign-off's slack, electrical and clock checks all passed on it. The
overflow fell to 282 tracks, and 80 after repair, now at the mouth of the east
tag strip (3 to 4 tracks a gcell) and along the east edge.

The third set each tag pair back 40 um from the gap column, so that a strip's
wires can leave it over the band's whole height. The overflow fell to 6 tracks,
none in the gap column, and the strips' densest 20 um bin to 42%.

A try with the east macro column 20 um inside the core edge broke the grid:
one macro's VSS! was cut off from the rest (PSM-0069), so that change was
dropped.

===================================  ============  ============  ============
figure                               gap 120       gap 200       tags set back
===================================  ============  ============  ============
global route overflow (tracks)       2,312         282           6
gap column overflow after repair     1,556         6             0
way 1 row, Metal2 / Metal4 guides    273 / 299     235 / 297     299 / 340
tracks a layer in the gap            250           416           416
densest tag-strip bin (20 um)        61.9%         50.2%         42.4%
WNS, flow estimate after routing     +0.30 ns      +0.35 ns      +0.31 ns
clk_cfg minus clk_core insertion     -0.92 ns      +0.03 ns      -0.02 ns
===================================  ============  ============  ============

The outline was then fixed at 2,310.72 x 1,443.96 um from the netlist of this
RTL (flow/outline.mk).
