# TIMING ECO ON THE ROUTED DATABASE
# Sign-off of the routed block found a few hold and setup misses that the
# flow's estimates did not show. They are repaired here on the routed
# database with its extracted parasitics. Only new and resized cells move,
# only their nets are routed again, and the fill is laid anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_source.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS AND PARASITICS
# The constraints are sign-off's functional mode, not the flow's with free
# test controls, whose paths through the reset bypass no repair can meet.
set ::clock_tree_built 1
set ::env(ACE_SCAN_FREE) 0
set ::env(SIGNOFF_MODE) func
source $::env(ACE_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction is nominal. The slow corner is timed with 12% more
# capacitance and the fast corner with 12% less, as at sign-off, because
# the nominal extraction left the top's merger paths 0.65 ns better than
# sign-off read them.
set cap_scale {slow 1.12 typ 1 fast 0.88}
set spef_file [open $::env(RESULTS_DIR)/6_0_source.spef]
set spef [read $spef_file]
close $spef_file
foreach corner $::env(CORNERS) {
    set scale [dict get $cap_scale $corner]
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" corner_spef]} {
        utl::error FLW 944 "6_0_source.spef has no capacitance unit of 1 PF"
    }
    set corner_file [open $::env(RESULTS_DIR)/6_0_source_$corner.spef w]
    puts -nonewline $corner_file $corner_spef
    close $corner_file
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_source_$corner.spef
}
unset spef corner_spef
report_worst_slack -max
report_worst_slack -min

# REPAIR
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# CLOCK PIN SLEW
# A flop that the tree builder hung straight on a long branch net saw a
# clock slew of 159 ps at the typical corner, against 150. Each register
# clock pin over ACE_ECO_CLOCK_SLEW at the slow corner gets a buffer of its
# own beside it.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set slow_pins 0
set slew_nets {}
set index 0
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ACE_ECO_CLOCK_SLEW)} continue
    # The database escapes the brackets of bus-bit flop names
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    # A later round finds the earlier rounds' buffers
    while {[$block findInst clock_slew_buffer_$index] ne "NULL" || [$block findNet clock_slew_net_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master clock_slew_buffer_$index]
    set local [odb::dbNet_create $block clock_slew_net_$index]
    $local setSigType CLOCK
    lappend slew_nets $local
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    $iterm connect $local
    incr slow_pins
}
utl::info FLW 942 "Buffered $slow_pins register clock pins over $::env(ACE_ECO_CLOCK_SLEW) ns of slew"

# Slew and capacitance first, since repair after global routing is left
# out at the top
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin 10
repair_timing -setup_margin $::env(ACE_ECO_SETUP_MARGIN) -hold_margin $::env(ACE_ECO_HOLD_MARGIN) -verbose

# Legalize the new cells and the resized ones around the locked rest
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
        $inst setPlacementStatus PLACED
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 940 "ECO changed [llength $changed] cells"

# Nets whose pins changed are routed again
set nets [dict create]
foreach net $slew_nets {
    dict set nets [$net getName] $net
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 941 "ECO reroutes [dict size $nets] nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again (one net in the engine's
# second ECO), so diodes are repaired and routed as in the flow's own
# detailed routing step.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 5} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    incr antenna_rounds
}
if {[check_antennas]} {
    utl::error FLW 943 "Antenna violations remain after $antenna_rounds rounds of repair"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
