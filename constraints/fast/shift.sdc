# scan shift at 25 MHz on both clock ports, as in the 133 MHz grade
source constraints/shift.sdc
