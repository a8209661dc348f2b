# TIMING ECO ON THE ROUTED DATABASE
# Sign-off of the routed block found a few hold and setup misses that the
# flow's estimates did not show. They are repaired here on the routed
# database with its extracted parasitics. Only new and resized cells move,
# only their nets are routed again, and the fill is laid anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_source.odb 6_0_source.sdc

# Nets that a round adds or changes are estimated with the extraction
# rules' layer values. The platform's wire resistance (2.07 ohm/um) is
# about five times theirs, so estimated nets read slow and hold read better
# than the next extraction. With the platform's values a replayed round 4,
# whose diode nets were all estimated, found no hold miss at an entry of
# -0.002 ns at u_sum A_DIN[33], and with the layer values it found 13.
source $::env(ACE_ECO_LAYER_RC)

# ECO SETTINGS
# Settings that the engine's signed-off ECO did not have keep its behaviour
# when they are unset.
proc eco_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set round [eco_setting ACE_ECO_ROUND 1]
set buffer_rounds [eco_setting ACE_ECO_BUFFER_ROUNDS $round]
set extraction_first [eco_setting ACE_ECO_EXTRACTION_FIRST 0]
set driver_sizing [eco_setting ACE_ECO_DRIVER_SIZING 0]
set block_input_slew [eco_setting ACE_ECO_BLOCK_INPUT_SLEW 0]

# PARASITICS
# The kit's extraction is nominal. The slow corner is timed with 12% more
# capacitance and the fast corner with 12% less, as at sign-off, because
# the nominal extraction left the top's merger paths 0.65 ns better than
# sign-off read them.
proc read_extraction {} {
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
}

# Port delays refer to the register nearest the mean clock arrival, which
# the constraints pick when they are read. Sign-off reads them after the
# extraction. Read before it, the pick saw no wire delay, and the top's
# reset input was timed against a register 0.26 ns earlier than sign-off's.
if {$extraction_first} {
    read_extraction
}

# CONSTRAINTS
# The constraints are sign-off's functional mode, not the flow's with free
# test controls, whose paths through the reset bypass no repair can meet.
set ::clock_tree_built 1
set ::env(ACE_SCAN_FREE) 0
set ::env(SIGNOFF_MODE) func
source $::env(ACE_SDC)
set_propagated_clock [all_clocks]
if {!$extraction_first} {
    read_extraction
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -format full_clock_expanded

# REPAIR
set block [ord::get_db_block]
# Fillers and decap cells come out, and both are laid again after routing
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}

# ANTENNA DIODES OFF THEIR NETS
# Antenna diodes count against the fanout limit, since their pin has no
# fanout_load and the library's default of 1 applies, while sign-off counts
# none. Each round's antenna repair added diodes, so nets of seven loads
# were split again round after round. In the rounds that buffer, the diodes
# are off their nets for the repair and go back on the same nets after it.
# They come off before incremental global routing starts, and the diodes
# of nets that the round does not route again go back after it ends: taken
# off and put back inside it, they marked all 1,236 diode nets of the top
# as changed, and detailed routing of a round that rerouted 11 nets began
# with 9,102 violations and took 36 minutes (the release-candidate build's
# round 4; its round 5, which took no diode off, began with 29 and took 7).
# Taken off before it starts, a round of the same kind on that build's
# final database began with 15 violations and took 7 minutes.
# Repair and timing repair see the nets without the diodes' pin capacitance
# (1.1 fF each); the next round's extraction has them back.
set diode_pins {}
if {$round <= $buffer_rounds} {
    foreach inst [$block getInsts] {
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                set others {}
                foreach other [$net getITerms] {
                    if {![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
                        lappend others [list [[$other getInst] getName] [[$other getMTerm] getName]]
                    }
                }
                lappend diode_pins $iterm [$net getName] $others
            }
        }
    }
    foreach {iterm net_name others} $diode_pins {
        $iterm disconnect
    }

    # A net loses its extraction when a diode comes off, so the extraction
    # is read again, and each diode pin that it names is left out with a
    # warning. Without it a replayed round 4 read hold at -0.65 ns with the
    # diodes off, repaired on estimates of those nets, found no hold miss
    # after an entry at -0.01 ns and ended the ECO. With it the same round
    # found 3 and repaired them.
    suppress_message STA 1651
    read_extraction
    unsuppress_message STA 1651
}

# From here the nets that a repair changes or adds are timed on placement
# estimates, and the rest keep the extraction. On the extraction alone a
# round timed its new cells without their wires: round 1 of release 1.1
# put a hold buffer (sg13g2_dlygate4sd3_1) on frame_valid, which then drove
# the input's 0.275 pF with a slew of 1.73 ns, and round 2 entered at
# -1.84 ns. The command is the estimator's own, since the documented
# estimate_parasitics replaces the extraction of every net.
est::set_parasitics_src placement

# The net that a diode goes back on: its own, or, where timing repair took
# out a buffer and with it the net, the net that now holds the pins that
# it shared
proc diode_net {block net_name others} {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        return $net
    }
    foreach other $others {
        lassign $other inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 968 "Net $net_name of a diode and every pin that it held are gone after repair"
}

global_route -start_incremental

# CLOCK WINDOW
# The tree was balanced on placement estimates. On the extraction the
# engines' clock pins came out 0.31 ns apart and the top's configuration
# registers 0.71 ns before its accumulator, so the clock check over both
# levels read 0.80 ns of skew against 0.7. In each round that adds cells,
# each engine pin gets buffers up to the latest one, and further buffers
# where its earliest sink would start before the window. Each of the top's
# gated branches and SRAM clock pins that starts before the window gets
# buffers in front of it. Each round corrects the one before on its
# extraction, which includes the buffers that it added at slow register
# clock pins and the load that it took off the nets above the engine pins.
# The window ends at the latest sink, top or engine, or earlier at
# ACE_ECO_CLOCK_LATEST.
set clock_window [eco_setting ACE_ECO_CLOCK_WINDOW 0]

proc clock_arrival {name} {
    return [get_property [sta::find_pin $name] arrival_max_rise]
}

# The timer has no vertex property for a pin that only leads into a clock
# tree path, so a block's pin is read from the report of a path through it.
proc block_clock_arrival {pin_name} {
    sta::redirect_string_begin
    report_checks -through [get_pins $pin_name] -path_delay max -format full_clock_expanded -digits 4
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> time name] && $name eq $pin_name} {
            return $time
        }
    }
    utl::error FLW 950 "No clock arrival found at $pin_name"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock sinks below a net, through buffers and clock gates, and the gates
proc clock_tree {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_antenna* $master]} continue
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
                if {[string match *lgcp* $master]} {
                    lappend gates $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

proc is_engine_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "clk"}]
}

proc insert_clock_buffers {block iterm master count tag} {
    set input [$iterm getNet]
    set box [$iterm getBBox]
    set index 0
    for {set added 0} {$added < $count} {incr added} {
        # A later round finds the earlier rounds' buffers
        while {[$block findInst clock_window_${tag}_$index] ne "NULL"
               || [$block findNet clock_window_${tag}_${index}_net] ne "NULL"} {
            incr index
        }
        set name clock_window_${tag}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $buffer setLocation [$box xCenter] [$box yCenter]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $net
        set input $net
    }
    $iterm disconnect
    $iterm connect $input

    # The new net gets a diode beside the engine pin, as engine_diodes.tcl
    # gives every engine input before routing.
    if {[is_engine_pin $iterm]} {
        set index 0
        while {[$block findInst clock_window_${tag}_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] clock_window_${tag}_diode_$index]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $input
    }
}

# The engines' views are timed behind an ideal clock driver, and the tree
# below an engine's pin depends on the slew there. Release 1.0 estimated it
# from one constant, 1.59 ns to the earliest sink, where its flat timing
# read 1.48 ns below u_engine_0's pin, and missed the skew limit by 12 ps.
# Each round therefore times its own extraction flat at the slow corner,
# with the engines' netlists and parasitics, in the session of the flat
# timing check, and reads the earliest and latest sink of each engine.
proc engine_sink_arrivals {} {
    set dir $::env(RESULTS_DIR)/6_0_clock_flat
    file delete -force $dir
    file mkdir $dir
    write_verilog $dir/top.v
    write_sdc -no_timestamp -digits 6 $dir/reference.sdc
    foreach {name value} [list \
        FLAT_MODE func FLAT_CORNER slow FLAT_LIBS $::env(ACE_ECO_FLAT_LIBS) \
        FLAT_CELL_REVISION $::env(ACE_ECO_FLAT_REVISION) FLAT_TOP_NETLIST $dir/top.v \
        FLAT_ENGINE_NETLIST $::env(ACE_ECO_ENGINE_NETLIST) FLAT_TOP_SPEF $::env(RESULTS_DIR)/6_0_source_slow.spef \
        FLAT_ENGINE_SPEF $::env(ACE_ECO_ENGINE_SPEF) FLAT_CAP_SCALE 1.12 FLAT_REFERENCE_SDC $dir/reference.sdc \
        FLAT_THREADS $::env(NUM_CORES) FLAT_SESSION_DIR $dir FLAT_PATH_COUNT 1 FLAT_ENDPOINT_COUNT 1] {
        set ::env($name) $value
    }
    if {[catch {exec sta -no_init -exit $::env(ACE_FLOW)/../scripts/flat_timing.tcl >& $dir/session.log}]
        || ![file readable $dir/clock_arrivals.tsv]} {
        utl::error FLW 970 "Flat timing of the engines' clock trees stopped, see $dir/session.log"
    }

    set sinks [dict create]
    set reader [open $dir/clock_arrivals.tsv]
    gets $reader
    while {[gets $reader line] >= 0} {
        lassign [split $line \t] mode corner clock pin level cell early late
        if {$clock ne "clk" || $level eq "top"} continue
        if {![string is double -strict $late]} {
            utl::error FLW 971 "No clock arrival at $pin in $dir/clock_arrivals.tsv"
        }
        if {![dict exists $sinks $level]} {
            dict set sinks $level [list $late $late]
        }
        lassign [dict get $sinks $level] first last
        dict set sinks $level [list [expr {min($first, $late)}] [expr {max($last, $late)}]]
    }
    close $reader
    return $sinks
}

if {$clock_window > 0} {
    set engine_sinks [engine_sink_arrivals]
    set window_master [[ord::get_db] findMaster sg13g2_buf_8]

    # Delay of one buffer in the tree builder's delay chains
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set name [$inst getName]
        lappend delays [expr {[clock_arrival $name/X] - [clock_arrival $name/A]}]
    }
    set unit [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

    # Engine pins and the top's own sinks on clk
    lassign [clock_tree [[$block findBTerm clk] getNet]] tree_sinks gates
    set engines {}
    set top_sinks [dict create]
    foreach iterm $tree_sinks {
        if {[is_engine_pin $iterm]} {
            lappend engines $iterm
        } else {
            dict set top_sinks [iterm_name $iterm] [clock_arrival [iterm_name $iterm]]
        }
    }
    set engines [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $engines]
    set top_arrivals [dict values $top_sinks]
    set engine_arrivals [lmap iterm $engines {block_clock_arrival [iterm_name $iterm]}]
    set latest_engine [tcl::mathfunc::max {*}$engine_arrivals]

    # Each engine's tree from its pin
    set trees {}
    foreach iterm $engines arrival $engine_arrivals {
        set name [[$iterm getInst] getName]
        if {![dict exists $engine_sinks $name]} {
            utl::error FLW 972 "Flat timing found no clock sink inside $name"
        }
        lassign [dict get $engine_sinks $name] first last
        lappend trees [list [expr {$first - $arrival}] [expr {$last - $arrival}]]
    }
    set window_end [tcl::mathfunc::max {*}$top_arrivals]
    foreach arrival $engine_arrivals tree $trees {
        set window_end [expr {max($window_end, $arrival + [lindex $tree 1])}]
    }

    # A late top branch is reported, not followed by the rest of the tree,
    # once the window would end after ACE_ECO_CLOCK_LATEST
    set latest_allowed [eco_setting ACE_ECO_CLOCK_LATEST 0]
    if {$latest_allowed > 0 && $window_end > $latest_allowed} {
        set late [dict filter $top_sinks script {name arrival} {expr {$arrival > $latest_allowed}}]
        set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $late] 0 1]
        utl::warn FLW 991 [format "Clock window ends at %.3f ns, not at the latest sink (%.3f ns), with %d top sinks after it, the latest %s" \
            $latest_allowed $window_end [dict size $late] $latest]
        set window_end $latest_allowed
    }
    set window_start [expr {$window_end - $clock_window}]
    utl::info FLW 951 [format "Clock window: engine pins %s ns (by name), trees %s ns, top sinks %.3f to %.3f ns, %d buffers of %.3f ns" \
        [lmap time $engine_arrivals {format %.3f $time}] [lmap tree $trees {format %.3f-%.3f {*}$tree}] \
        [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals] [llength $delays] $unit]

    # Later rounds only report the window. An engine whose earliest sink
    # would start before the window gets more buffers than the latest pin
    # asks for, as long as its latest sink stays inside.
    set insert [expr {$round <= $buffer_rounds}]
    set engine_buffers 0
    set engine_pins {}
    foreach iterm $engines arrival $engine_arrivals tree $trees {
        lassign $tree tree_min tree_max
        set count [expr {int(round(($latest_engine - $arrival) / $unit))}]
        set count [expr {max($count, int(ceil(($window_start - $arrival - $tree_min) / $unit)))}]
        set count [expr {min($count, int(floor(($window_end - $arrival - $tree_max) / $unit)))}]
        set count [expr {$insert ? max($count, 0) : 0}]
        if {$count > 0} {
            insert_clock_buffers $block $iterm $window_master $count [[$iterm getInst] getName]
            incr engine_buffers $count
        }
        lappend engine_pins [expr {$arrival + $count * $unit}]
    }

    # Gated branches of the top that start before the window, as long as
    # their latest sink stays inside it
    set gate_buffers 0
    set gated 0
    foreach inst $gates {
        set clock_pin [$inst findITerm CLK]
        set gate_sinks [lindex [clock_tree [[$inst findITerm GCLK] getNet]] 0]
        if {![llength $gate_sinks] || [lsearch [lmap iterm $gate_sinks {is_engine_pin $iterm}] 1] >= 0} continue
        set arrivals [lmap iterm $gate_sinks {clock_arrival [iterm_name $iterm]}]
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        if {!$insert || $first >= $window_start} continue
        set count [expr {int(ceil(($window_start - $first) / $unit))}]
        set count [expr {min($count, int(floor(($window_end - $last) / $unit)))}]
        if {$count > 0} {
            insert_clock_buffers $block $clock_pin $window_master $count [$inst getName]
            incr gate_buffers $count
            incr gated
            foreach iterm $gate_sinks {
                dict set top_sinks [iterm_name $iterm] [expr {[dict get $top_sinks [iterm_name $iterm]] + $count * $unit}]
            }
        }
    }

    # SRAM clock pins lead the flops by design, but not out of the window
    set sram_buffers 0
    if {$insert} {
        foreach iterm $tree_sinks {
            set name [iterm_name $iterm]
            if {[is_engine_pin $iterm] || ![[[$iterm getInst] getMaster] isBlock] || [dict get $top_sinks $name] >= $window_start} continue
            set arrival [dict get $top_sinks $name]
            set count [expr {int(ceil(($window_start - $arrival) / $unit))}]
            set count [expr {min($count, int(floor(($window_end - $arrival) / $unit)))}]
            if {$count > 0} {
                insert_clock_buffers $block $iterm $window_master $count [[$iterm getInst] getName]
                incr sram_buffers $count
                dict set top_sinks $name [expr {$arrival + $count * $unit}]
            }
        }
    }
    utl::info FLW 952 [format "Clock window %.3f to %.3f ns: %d buffers before engine pins, %d before %d clock gates, %d before SRAM clock pins" \
        $window_start $window_end $engine_buffers $gate_buffers $gated $sram_buffers]

    # The estimate for the next extraction
    set top_arrivals [dict values $top_sinks]
    set earliest [tcl::mathfunc::min {*}$top_arrivals]
    set latest [tcl::mathfunc::max {*}$top_arrivals]
    foreach pin $engine_pins tree $trees {
        set earliest [expr {min($earliest, $pin + [lindex $tree 0])}]
        set latest [expr {max($latest, $pin + [lindex $tree 1])}]
    }
    utl::info FLW 953 [format "Expected engine pins %s ns, sinks %.3f to %.3f ns, skew %.3f ns" \
        [lmap time $engine_pins {format %.3f $time}] $earliest $latest [expr {$latest - $earliest}]]
}

# CLOCK PIN SLEW
# A flop that the tree builder hung on a long branch net saw a clock slew of
# 159 ps at the typical corner, against 150. Register clock pins over
# ACE_ECO_CLOCK_SLEW at the slow corner leave their net in groups no more
# than a cluster's span apart. The tree is routed and balanced by now. The
# group nearest the driver stays on its net, because the far groups' wire
# is what makes the net slow, and a driver moves only onto a single group
# that holds all of its loads. A group that leaves gets a buffer on the
# nearest clock net of the same root with room under the fanout limit of
# 8 that has a load within twice the span, clocked within 0.1 ns of the
# input of the group's own driver. Without one it gets a branch of as
# many buffers as the levels climbed above its own net to a net with room,
# and where no net up to three levels up has room, one buffer behind its
# own driver. A branch from far up the tree runs a long wire: in the first
# build with this relief, one to a flop 1,500 um from its source put that
# flop at 5.19 ns. The tree step's relief does not fit here either: in the
# release 1.3 build it gave five flops within 30 um a buffer each and moved
# two leaf drivers 300 and 480 um, and the clock window then delayed the
# whole tree after that branch.
source $::env(ACE_FLOW)/common/clock_pin_slew.tcl

# The net above a run of buffers: the clock port's net or a gate's output
proc clock_root {net} {
    while {1} {
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set input [[[$driver getInst] findITerm A] getNet]
        if {$input eq "NULL"} {
            return $net
        }
        set net $input
    }
}

# The nearest buffered clock net under the same root with room for a load
# and no macro on it, one of whose loads stands within reach of the group
# and is clocked within tolerance of the input of the group's own driver. A
# new buffer beside that load then stands in for the driver, and the net
# gains only a short stub.
proc clock_nearby_source {clock_nets net members reach tolerance} {
    set driver [clock_net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    set target [clock_arrival [iterm_name [[$driver getInst] findITerm A]]]
    if {$target eq ""} {
        return ""
    }
    set root [clock_root $net]
    lassign [clock_centre $members] group_x group_y
    set best ""
    set best_distance $reach
    foreach candidate $clock_nets {
        if {$candidate eq $net} continue
        set output [clock_net_driver $candidate]
        if {$output eq "" || ![regexp {^sg13g2_buf_} [[[$output getInst] getMaster] getName]]} continue
        if {[clock_net_loads $candidate] >= 8} continue
        set nearest ""
        set nearest_distance ""
        set block_load 0
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                set block_load 1
                break
            }
            if {[string match sg13g2_antenna* [$master getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        if {$block_load || $nearest eq "" || $nearest_distance > $best_distance} continue
        set arrival [clock_arrival [iterm_name $nearest]]
        if {$arrival eq "" || abs($arrival - $target) > $tolerance} continue
        if {[clock_root $candidate] ne $root} continue
        set best $candidate
        set best_distance $nearest_distance
    }
    return $best
}

proc clock_branch_source {net levels_max} {
    for {set levels 1} {$levels <= $levels_max} {incr levels} {
        set driver [clock_net_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
        if {[clock_net_loads $net] < 8} {
            return [list $net $levels]
        }
    }
    return {}
}

proc relieve_routed_clock_pins {block threshold span_um prefix} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
    set reach [expr {2 * $span}]

    # Slow pins by net
    set slow [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $threshold} continue
        set iterm [clock_db_iterm $block $pin]
        if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend slow [[$iterm getNet] getName] $iterm
    }

    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }

    set touched [dict create]
    set nearby_branches 0
    set pins 0
    set kept 0
    set moved 0
    set branches 0
    set buffers 0
    dict for {net_name iterms} $slow {
        set net [$block findNet $net_name]
        dict set touched $net_name $net
        incr pins [llength $iterms]

        # Groups of pins within the span, in order of x
        set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]
        set groups {}
        foreach item [lsort -integer -index 0 $keyed] {
            set iterm [lindex $item 1]
            lassign [[$iterm getInst] getLocation] x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] group_x group_y members
                if {abs($x - $group_x) <= $span && abs($y - $group_y) <= $span} {
                    lappend members $iterm
                    lset groups $index [list $group_x $group_y $members]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $iterm]]
            }
        }

        # The group nearest the driver stays where others leave
        set home -1
        set driver [clock_net_driver $net]
        if {[llength $groups] > 1 && $driver ne ""} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set nearest ""
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [clock_centre [lindex $groups $index 2]] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set home $index
                }
            }
        }

        # A net whose every load is slow and close together keeps its
        # pins, and its driver moves to them
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {[llength $groups] == 1 && [llength $iterms] == $sinks && $driver ne ""
            && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            set driver_inst [$driver getInst]
            $driver_inst setPlacementStatus PLACED
            $driver_inst setLocation {*}[clock_centre $iterms]
            set input [[$driver_inst findITerm A] getNet]
            dict set touched [$input getName] $input
            incr moved
            continue
        }

        for {set index 0} {$index < [llength $groups]} {incr index} {
            set members [lindex $groups $index 2]
            if {$index == $home} {
                incr kept [llength $members]
                continue
            }
            set nearby [clock_nearby_source $clock_nets $net $members $reach 0.1]
            if {$nearby ne ""} {
                dict set touched [$nearby getName] $nearby
                set local [clock_take_over $block $master $nearby $members $prefix]
                dict set touched [$local getName] $local
                incr nearby_branches
                continue
            }
            set source [clock_branch_source $net 3]
            if {![llength $source]} {
                set local [clock_take_over $block $master $net $members $prefix]
                dict set touched [$local getName] $local
                incr buffers
                continue
            }
            # Each buffer takes the group over from the one before it
            lassign $source input levels
            dict set touched [$input getName] $input
            for {set level 1} {$level <= $levels} {incr level} {
                set input [clock_take_over $block $master $input $members $prefix]
                dict set touched [$input getName] $input
            }
            incr branches
        }
    }
    utl::info FLW 942 "$pins register clock pins over $threshold ns of slew: $kept left on their driver, $moved drivers moved, $nearby_branches branches from nearby nets, $branches from nets up the tree, $buffers buffers behind their own driver"
    return [dict values $touched]
}
set slew_nets [relieve_routed_clock_pins $block $::env(ACE_ECO_CLOCK_SLEW) 100 clock_slew]

# Slew and capacitance first, since repair after global routing is left
# out at the top. The rounds that only resize leave it out too, because it
# still buffers nets without parasitics: in the last round of the build
# from a clean checkout it split a fanout net behind a sg13g2_buf_1 that
# no round extracted, and sign-off read -0.73 ns through it.
if {$round <= $buffer_rounds} {
    repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin 10
    utl::info FLW 967 "Repair of slew, capacitance and fanout with [expr {[llength $diode_pins] / 3}] diodes off their nets"
}

# DRIVER SIZING
# repair_design buffers no net whose parasitics come from the extraction
# (RSZ-0075), and left 4 slew misses on the sum memories' address and data
# pins. Each driver that still breaks a slew or capacitance limit at the
# slow corner is swapped for the next larger cell of its family. The
# engines' views give scalar setup and hold at their inputs, characterized
# behind the engine constraints' driving cell, so their input pins are held
# to ACE_ECO_BLOCK_INPUT_SLEW as well. Flat timing read 1.62 ns of slew at
# one engine reset input and 0.41 ns of setup lost behind it.
proc limit_violations {block_input_slew} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins [get_pins $name]
        }
    }
    if {$block_input_slew > 0} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
                if {[get_property $pin slew_max] > $block_input_slew} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}

proc larger_cell {cell} {
    if {![regexp {^(.*)_([0-9]+)$} [get_name $cell] -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach candidate [get_lib_cells -quiet */${family}_*] {
        set name [get_name $candidate]
        if {$name in $::env(DONT_USE_CELLS) || ![regexp {_([0-9]+)$} $name -> size]} continue
        if {$size <= $drive || ($best ne "" && $size >= $best_drive)} continue
        if {![sta::equiv_cell_ports $cell $candidate]} continue
        set best $candidate
        set best_drive $size
    }
    return $best
}

# A register is never resized here, since its clock, reset and scan enable
# nets would all be routed again. In the crowded spine the incremental
# global routing of a round that resized 141 flops had not ended after
# 27 minutes.
proc size_drivers {block_input_slew} {
    set registers [dict create]
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }
    set resized 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set drivers {}
        foreach pin [limit_violations $block_input_slew] {
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                set inst [get_cells -of_objects $driver]
                dict set drivers [get_full_name $inst] $inst
            }
        }
        set changed 0
        dict for {name inst} $drivers {
            if {[dict exists $registers $name]} continue
            set cell [get_lib_cells -of_objects $inst]
            set larger [larger_cell $cell]
            if {$larger eq ""} {
                utl::warn FLW 948 "No larger cell than [get_name $cell] for $name"
                continue
            }
            replace_cell $inst $larger
            incr changed
        }
        if {!$changed} break
        incr resized $changed
    }
    set left [llength [limit_violations $block_input_slew]]
    utl::info FLW 949 "Driver sizing resized $resized cells, $left pins over their limit remain"
}

# A macro's output cannot be resized. One that breaks its capacitance or
# slew limit, or in a round that adds cells is within 10% of its
# capacitance limit, gets a buffer beside its pin, since wires that later
# rounds route beside its net can push it over (u_sumsq A_DOUT[6] read
# 65.09 fF against 64 at sign-off after a round that only resized cells).
# The engines' outputs are macro outputs too, but so far only the sum
# memories' have qualified.
proc buffer_macro_outputs {fraction} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -corner slow -max_count 2000
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> name limit load]
            && $load > $fraction * $limit} {
            lappend pins [get_pins $name]
        }
    }
    lappend pins {*}[limit_violations 0]
    set block [ord::get_db_block]
    set buffered {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] in $buffered} continue
        lappend buffered [get_full_name $net]
        set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
        insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name macro_output_buffer -net_name macro_output_net
    }
    utl::info FLW 954 "Buffered [llength $buffered] memory outputs"
}

if {$driver_sizing} {
    size_drivers $block_input_slew
    buffer_macro_outputs [expr {$round <= $buffer_rounds ? 0.9 : 1.0}]
}

# Nets that a round adds get no parasitics until the next extraction, so
# the rounds after ACE_ECO_BUFFER_ROUNDS only resize cells for setup, which
# keeps every net's extraction valid, and add hold buffers.
if {$round <= $buffer_rounds} {
    repair_timing -setup_margin $::env(ACE_ECO_SETUP_MARGIN) -hold_margin $::env(ACE_ECO_HOLD_MARGIN) -verbose
} else {
    # Sizing a cell up can move its origin, which a locked cell refuses
    # (ODB-0359 stopped the top's round 5), so the cells are placed for the
    # repair and locked again before legalization.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            lappend locked $inst
        }
    }
    repair_timing -setup -setup_margin $::env(ACE_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(ACE_ECO_HOLD_MARGIN) -verbose
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
}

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
# Diodes of nets that are routed again go back before global routing ends,
# so that their pins are routed; the others after it
set later {}
foreach {iterm net_name others} $diode_pins {
    set net [diode_net $block $net_name $others]
    if {[dict exists $nets [$net getName]]} {
        $iterm connect $net
    } else {
        lappend later $iterm $net
    }
}
utl::info FLW 941 "ECO reroutes [dict size $nets] nets"

# A round that changes no cell and routes no net leaves the database as
# the round before left it, and so would every later round: each later
# round does what this one did or less (only the rounds up to
# ACE_ECO_BUFFER_ROUNDS buffer). The flow's stage script reads this file
# and ends the ECO with the round before.
set changes [open $::env(RESULTS_DIR)/6_0_eco_changes w]
puts $changes "[llength $changed] [dict size $nets]"
close $changes
if {$round > 1 && ![llength $changed] && ![dict size $nets]} {
    utl::info FLW 982 "Round $round changed no cell and routes no net, so the ECO ends with round [expr {$round - 1}]"
    exit
}
global_route -end_incremental
foreach {iterm net} $later {
    $iterm connect $net
}
if {$round <= $buffer_rounds} {
    utl::info FLW 969 "[expr {[llength $later] / 2}] diodes back on nets that are not routed again"
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again (one net in the engine's
# second ECO), so diodes are repaired and routed as in the flow's own
# detailed routing step.
# Each antenna round names its nets and how far its new diodes stand from
# the gates of their nets
proc diode_distances {block known} {
    set distances {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_antenna* [[$inst getMaster] getName]] || [dict exists $known [$inst getName]]} continue
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        set nearest ""
        set box [$inst getBBox]
        foreach other [$net getITerms] {
            set gate [$other getInst]
            if {$gate eq $inst || [string match sg13g2_antenna* [[$gate getMaster] getName]] || ![$other isInputSignal]} continue
            set gate_box [$gate getBBox]
            set distance [ord::dbu_to_microns [expr {abs([$gate_box xMin] - [$box xMin]) + abs([$gate_box yMin] - [$box yMin])}]]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend distances [format "%s %s %.1f um" [$inst getName] [$net getName] $nearest]
    }
    return $distances
}
proc antenna_nets {report} {
    set violations [check_antennas -report_file $report]
    set reader [open $report]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $reader]]
    close $reader
    utl::info FLW 984 "$violations antenna violations on nets [join [lmap {line net} $nets {set net}] {, }]"
    return $violations
}

# Diodes go only where no signal Metal1 runs, since a diode laid under a
# routed wire made detailed routing move the wire, and the moved wire then
# broke the rule on its own net. In round 1 of release 1.1's ECO each
# antenna round found nets that the round before had not touched (9, 3, 4,
# 2 and 1), and the development build repeated it. Free row space that
# signal Metal1 reaches is blocked for the repair and freed after it
# (flow/common/row_space.tcl).
source $::env(ACE_FLOW)/common/row_space.tcl
proc antenna_keepout {block} {
    set space [row_space $block [ord::microns_to_dbu $::env(ACE_DECAP_CLEARANCE)] \
        [ord::microns_to_dbu $::env(ACE_DECAP_LANDING)]]
    set height [dict get $space height]
    set blockages {}
    dict for {y row_list} [dict get $space rows] {
        set metal [row_space_merge [row_space_taken $space metal $y]]
        if {![llength $metal]} continue
        set cells [row_space_taken $space cells $y]
        foreach row $row_list {
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            foreach {first last} [row_space_free $row $cells] {
                set gap_start [expr {$origin + $first * $site}]
                set gap_end [expr {$origin + $last * $site}]
                foreach interval $metal {
                    set x0 [expr {max([lindex $interval 0], $gap_start)}]
                    set x1 [expr {min([lindex $interval 1], $gap_end)}]
                    if {$x1 > $x0} {
                        lappend blockages [odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $height}]]
                    }
                }
            }
        }
    }
    return $blockages
}

set antenna_rounds 0
while {[antenna_nets $::env(REPORTS_DIR)/6_eco_antennas_[expr {$antenna_rounds + 1}].log] && $antenna_rounds < 5} {
    set known [dict create]
    foreach inst [$block getInsts] {
        dict set known [$inst getName] 1
    }
    set keepout [antenna_keepout $block]
    repair_antennas
    foreach blockage $keepout {
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 985 "Antenna round [expr {$antenna_rounds + 1}] kept diodes off [llength $keepout] stretches of free row under signal Metal1"
    utl::info FLW 983 "Antenna round [expr {$antenna_rounds + 1}] diodes: [join [diode_distances $block $known] {, }]"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    incr antenna_rounds
}
if {[check_antennas]} {
    utl::error FLW 943 "Antenna violations remain after $antenna_rounds rounds of repair"
}

# DECAP, FILL AND SUPPLIES
source $::env(ACE_FLOW)/common/decap.tcl
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
