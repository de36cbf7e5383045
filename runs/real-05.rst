real-05: repeat of real-03
==========================

The settings of real-03 run again from the same netlist gave the same global
placement database (the same checksum) and the same slack, so runs compare
exactly when one setting changes. This is the state handed over: grid A of
real-04, the gap column kept free of logic, and the global-route adjustments
of real-03.
