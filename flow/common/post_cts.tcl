# CLOCK FANOUT
# The cells' fanout limit of 8 holds on clock nets too, and the tree builder
# can leave a branch buffer driving more. Such a net gets one more level:
# its loads are split, in order of x, into groups of at most eight, each
# behind a copy of the driver placed at the group's centre.
set block [ord::get_db_block]
set max_fanout 8
set split_nets 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $max_fanout} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf)_} [$driver_inst getName]]} continue
    set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
    set loads [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$driver_inst getName]_split_$group"
        set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm connect $branch
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    incr split_nets
}
utl::info FLW 922 "Split $split_nets clock nets with more than $max_fanout loads"
detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(ACE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder balances the SRAM clock pins with the flops. Each pin is
# moved up its branch, one buffer at a time, until it is clocked at least
# ACE_SRAM_CLOCK_LEAD ns ahead of the mean flop arrival (slow corner, late).
# That gives the read data more of the period and cuts the hold repair at
# the address and data inputs, which need up to 1.4 ns of hold.
set lead $::env(ACE_SRAM_CLOCK_LEAD)
set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set flop_sum [expr {$flop_sum + [get_property $pin arrival_max_rise]}]
    incr flop_count
}
set target [expr {$flop_sum / $flop_count - $lead}]
utl::info FLW 921 [format "Mean flop clock arrival %.3f ns, SRAM clock target %.3f ns" [expr {$target + $lead}] $target]

set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
foreach inst $srams {
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    set moves 0
    set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"] arrival_max_rise]
    while {$arrival > $target} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set arrival [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "name == A"] arrival_max_rise]
        set net [$input getNet]
        incr moves
    }
    $iterm connect $net
    utl::info FLW 920 [format "%s clock pin on %s, %d buffers up, arriving at about %.3f ns" \
        [$inst getName] [$net getName] $moves $arrival]
}
estimate_parasitics -placement

# CRITICAL PATH PULL
if {[info exists ::env(ACE_CRITICAL_PULL)]} {
    source $::env(ACE_CRITICAL_PULL)
}

# TIMING REPAIR WITH THE TREE
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# CLOCK NET RULES
# The tree's root nets carry a non-default rule, and global routing of the
# top stopped on one of them after repair (GRT-0183, heap underflow in 3D
# maze routing). The clock nets are routed with the default rule instead.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
utl::info FLW 924 "Removed the non-default rule from $ruled clock nets"

source $::env(ACE_FLOW)/common/connect_supplies.tcl
