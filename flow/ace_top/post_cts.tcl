# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(ACE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(ACE_FLOW)/ace_top/clock_balance.tcl

# CLOCK PIN SLEW
# Flops that placement put near the west pins hang on a clock net that runs
# back 1.4 mm to the spine, and their clock slew reached 362 ps at the
# typical corner in the first routed top, against 150. Register clock pins
# over ACE_CLOCK_PIN_SLEW at the slow corner are taken over by copies of
# their net's driver (flow/common/clock_pin_slew.tcl).
source $::env(ACE_FLOW)/common/clock_pin_slew.tcl
relieve_clock_pins [ord::get_db_block] $::env(ACE_CLOCK_PIN_SLEW) 100 clock_pin
estimate_parasitics -placement

source $::env(ACE_FLOW)/common/post_cts.tcl
