dev-03: tag strips emptied by the detailed placer
=================================================

The strips between the facing tag macros carry a partial placement blockage
of 60% so that only tag capture, compare and parity settle there and the
strip stays within the specification's density limit. Global placement
honoured it: 1,715 cells stood in the west strip after global placement.
After detailed placement the strip held none, and the capture flops of tag
way 0 stood 20 to 50 um west of the macro.

The detailed placer takes a partial blockage as a hard one. The blockages now
serve global placement only and are removed in the hook after it (with the
scan stitching), so the detailed placer legalizes the cells where global
placement left them.

======================  ==========  ===========
strip density           before      after
======================  ==========  ===========
tag ways 0 and 1        0.0%        19.0%
tag ways 2 and 3        0.0%        32.9%
======================  ==========  ===========
