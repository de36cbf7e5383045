compact-25: the tag repair registers held in the band
=====================================================

On compact-24's first layout, aimed at the tag macros' inputs: about 70 of them
were driven from channel A, where global placement had put the tag repair
registers (``fix_set``, ``fix_ways``, ``backlog_set``, ``backlog_ways``,
``recent_set``, ``recent_ways``) near the refill, and their nets crossed the gap
column beside way 1's row. The registers with their own logic (998 cells,
16,077 um2) were held at 0.60 in the band against the west tag pair.
Overflow 555 tracks, against 113. Not kept.
