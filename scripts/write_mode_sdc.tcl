# one mode's constraints as the timer holds them, with the port budgets' reference pins resolved
# against the routed block at all three corners
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $library }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow typ fast} { read_spef -corner $corner $::env([string toupper $corner]_SPEF) }

set ::clock_tree_built 1
source $::env(MODE_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }
write_sdc -no_timestamp -digits 6 $::env(VIEWS_SDC)
