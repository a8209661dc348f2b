# CLOCK PIN SLEW
# A register clock pin far out on a leaf net can break the clock slew limit.
# A buffer in front of each such pin put it about 0.2 ns after the rest of
# the tree (in the top's run H, 30 of the 31 latest clock sinks), so the
# pins are taken over by a copy of their net's driver instead. The copy is
# driven from the driver's own input and placed at the centre of a group of
# slow pins no more than a cluster's span apart, so a pin keeps about its
# arrival. Where the driver is not a buffer, or its input net has no room
# for another load under the fanout limit of 8, each pin gets a buffer of
# its own as before.

proc clock_db_iterm {block pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL"} {
        return $iterm
    }
    # The database escapes the brackets of bus-bit flop names
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc clock_free_index {block prefix} {
    set index 0
    while {[$block findInst ${prefix}_buffer_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
        incr index
    }
    return $index
}

proc clock_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A new buffer on input_net, placed at the centre of the iterms, that takes
# the iterms over
proc clock_take_over {block master input_net iterms prefix} {
    set index [clock_free_index $block $prefix]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set local [odb::dbNet_create $block ${prefix}_net_$index]
    $local setSigType CLOCK
    $buffer setLocation {*}[clock_centre $iterms]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $local
    foreach iterm $iterms {
        $iterm connect $local
    }
    return $local
}

# Returns the nets whose loads changed
proc relieve_clock_pins {block threshold span_um prefix} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
    set max_fanout 8

    # Slow pins by net
    set slow [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $threshold} continue
        set iterm [clock_db_iterm $block $pin]
        if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend slow [[$iterm getNet] getName] $iterm
    }

    set touched [dict create]
    set copies 0
    set moved 0
    set buffers 0
    set pins 0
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

        set driver [clock_net_driver $net]
        set input_net "NULL"
        if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            set input_net [[[$driver getInst] findITerm A] getNet]
        }

        # Where every load of the net is slow, the driver itself moves to
        # the last group, so that it is not left without loads
        set last [expr {[llength $groups] - 1}]
        set move_driver [expr {$input_net ne "NULL" && [llength $iterms] == [clock_net_loads $net]}]
        for {set index 0} {$index <= $last} {incr index} {
            set members [lindex $groups $index 2]
            if {$move_driver && $index == $last} {
                set driver_inst [$driver getInst]
                $driver_inst setPlacementStatus PLACED
                $driver_inst setLocation {*}[clock_centre $members]
                dict set touched [$input_net getName] $input_net
                incr moved
            } elseif {$input_net ne "NULL" && [clock_net_loads $input_net] < $max_fanout} {
                dict set touched [$input_net getName] $input_net
                set local [clock_take_over $block $master $input_net $members $prefix]
                dict set touched [$local getName] $local
                incr copies
            } else {
                foreach iterm $members {
                    set local [clock_take_over $block $master $net [list $iterm] $prefix]
                    dict set touched [$local getName] $local
                    incr buffers
                }
            }
        }
    }
    utl::info FLW 942 "$pins register clock pins over $threshold ns of slew: $copies copies of their drivers, $moved drivers moved, $buffers pin buffers"
    return [dict values $touched]
}
