real-04: first drop estimate and the Metal5 straps
==================================================

A first static drop was computed on the placement of real-03 at the typical
corner, with an activity of 0.1 on every net and the five block pins of each
rail as sources. The estimate gave 110 mW (68.6 mW in the macros), more than
the specification's 90 mW, so the limit of 1.6% at the workload's power is
taken here as 23.5 mV (19.2 mV scaled by 110/90). The drop is the worst
instance pin of each grid.

=============================================================  ==========
grid (Metal5 of the core grid; Metal5 over the macros)         VDD drop
=============================================================  ==========
A: west region only; 2 um (real-03)                            31.1 mV
B: everywhere; 2 um                                            23.8 mV
E: west region only; 4 um                                      26.1 mV
F: everywhere; 4 um                                            21.9 mV
I: west region only; 8 um                                      22.5 mV
J: everywhere; 8 um                                            20.0 mV
=============================================================  ==========

In every grid the worst point is the same cluster: the clock gates of the
LRU groups (u_lru.g_group[*].u_gate) at (820, 597) um, west of tag way 1,
where the drop climbs from 15 to 23 mV within 100 um (grid I). Away from it,
grid A stays under 15 mV in the west region and the east third, and reaches
25 to 28 mV between the first two trunks, where no Metal5 runs east and west
outside the 2 um straps over the macros.

Grids I (this run, real-04) and F (real-06) were then taken through
placement. Both placed worse than real-03: total negative slack -379.2 and
-360.1 ns against -100.8 ns, and overflow 6829 tracks against 4065 for grid I.
The flow is deterministic (real-05 repeated real-03 to the same database), but
real-07, which changed only the width of the TopMetal1 trunks, which no signal
uses, also moved the total negative slack to -423.1 ns and the overflow to
6019 tracks. A single placement therefore does not separate a grid's effect
from the placer's sensitivity to any change, and the comparison of the grids
rests on the drop figures above. Grid A stays for now; the pitch and widths
are to be set from the drop map of the workload, together with spreading the
clock gates of the LRU groups.
