dev-02: pins moved by the placement stage
=========================================

The floorplan placed every signal pin on its edge (execute and fetch on the
west edge above the fuse bank, AXI4 in the three east corridors, registers,
test, clocks and resets on the north edge over the west region). After
placement the pins stood elsewhere: on the south edge, over the gap column
and across the macros.

The floorplan script was given to the flow as its footprint script, which
should make the pin placement stage copy the design unchanged. The placement
stages drop the floorplan's variables before they run, so that stage saw no
footprint script and ran its own pin placer over pins that were only marked
PLACED. The pins are now placed FIXED, which the pin placer leaves alone. The
check script holds the pin sides since then.

Congestion at this run (the development netlist's random wiring, not the
design's) was 18% of the die over capacity. It is not a measure of the
floorplan.

=======================  ===============  ============
pins                     before           after
=======================  ===============  ============
status after floorplan   PLACED           FIXED
pins off their edge      most             0
=======================  ===============  ============
