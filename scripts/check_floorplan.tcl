# Floorplan and scan targets of a placed level, read from its database.
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with
#   ACE_ODB     placed database
#   ACE_LEVEL   ace_engine or ace_top
#   ACE_CONFIG  the level's flow config.mk

foreach name {ACE_ODB ACE_LEVEL ACE_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FLOORPLAN FAIL: $name is not set"
        exit 1
    }
}
set level $::env(ACE_LEVEL)
if {$level ni {ace_engine ace_top}} {
    puts "FLOORPLAN FAIL: unknown level $level"
    exit 1
}
foreach path [list $::env(ACE_ODB) $::env(ACE_CONFIG)] {
    if {![file readable $path]} {
        puts "FLOORPLAN FAIL: cannot read $path"
        exit 1
    }
}

read_db $::env(ACE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

set failures {}
set checked 0

proc fail {text} {
    lappend ::failures $text
    puts "  FAIL $text"
}

proc pass {text} {
    incr ::checked
    puts "  ok   $text"
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# TARGETS
# Utilization, pin-edge keep-out and channel width are the plan's figures.
set utilization_target 53.0
set utilization_tolerance 3.0
set pin_keepout_um 14.0
set channel_max_um 50.0

# INSTANCES BY KIND
set macros {}
set cells {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match "CORE_SPACER" $type] || [string match "*fill*" [$master getName]]} {
        continue
    }
    lappend cells $inst
    set name [$master getName]
    if {[regexp {^sg13g2_s?df} $name]} {
        incr flops
        if {[string match "sg13g2_sdf*" $name]} {
            incr scan_flops
        }
    }
}
if {[llength $cells] == 0} {
    fail "no standard cells in the database"
}

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used_area 0.0
set partition_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$level eq "ace_top" && [string match "ace_engine*" [$master getName]]} {
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    set used_area [expr {$used_area + $area}]
}
set own_area [expr {$core_area - $partition_area}]
set utilization [expr {100.0 * $used_area / $own_area}]
set text [format "utilization %.1f%% of %.0f um2 (target %.0f%% +/- %.0f)" $utilization $own_area $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
    pass $text
} else {
    fail $text
}

# MACRO PLACEMENT
# pins_south: the master's pin edge (its bottom) faces south in this orientation
proc pins_south {orient} {
    return [expr {$orient in {R0 MY}}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one macro matching /$pattern/, found [llength $found]"
        return ""
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if {$level eq "ace_engine"} {
    foreach {index strip} {0 north 1 north 2 south 3 south} {
        set inst [find_macro "u_bank_${index}\[./\].*"]
        if {$inst eq ""} {
            continue
        }
        set orient [$inst getOrient]
        lassign [centre $inst] x y
        set in_north [expr {$y > $die_y0 + $die_height / 2}]
        set facing [expr {[pins_south $orient] ? "south" : "north"}]
        set wanted_facing [expr {$strip eq "north" ? "south" : "north"}]
        set text "u_bank_$index in the $strip strip, pins facing $wanted_facing (found $orient at y $y, pins $facing)"
        if {($strip eq "north") == $in_north && $facing eq $wanted_facing} {
            pass $text
        } else {
            fail $text
        }
    }
} else {
    foreach {index corner orient_wanted} {0 NW R0 1 NE MY 2 SW MX 3 SE R180} {
        set inst [find_macro "u_engine_${index}"]
        if {$inst eq ""} {
            continue
        }
        set orient [$inst getOrient]
        lassign [centre $inst] x y
        set north [expr {$y > $die_y0 + $die_height / 2}]
        set east [expr {$x > $die_x0 + $die_width / 2}]
        set found_corner "[expr {$north ? "N" : "S"}][expr {$east ? "E" : "W"}]"
        set text "u_engine_$index in $corner in $orient_wanted (found $found_corner in $orient)"
        if {$found_corner eq $corner && $orient eq $orient_wanted} {
            pass $text
        } else {
            fail $text
        }
    }
    foreach name {u_sum u_sumsq} {
        set inst [find_macro "${name}\[./\].*"]
        if {$inst eq ""} {
            continue
        }
        set orient [$inst getOrient]
        lassign [centre $inst] x y
        set text "$name in R90 in the south half of the spine (found $orient at $x $y)"
        if {$orient eq "R90" && $y < $die_y0 + $die_height / 2 && abs($x - ($die_x0 + $die_width / 2)) < 450.0} {
            pass $text
        } else {
            fail $text
        }
    }
}

# KEEP-OUTS
set legalized [expr {[info exists ::env(ACE_LEGALIZED)] && $::env(ACE_LEGALIZED)}]
# No standard cell may lie within the keep-out in front of a memory's pin edge.
foreach inst $macros {
    if {![string match "RM_IHPSG13*" [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$orient in {R0 MY}} {
        set y0 [expr {[um [$box yMin]] - $pin_keepout_um}]
        set y1 [um [$box yMin]]
    } elseif {$orient in {MX R180}} {
        set y0 [um [$box yMax]]
        set y1 [expr {[um [$box yMax]] + $pin_keepout_um}]
    } else {
        # rotated memories have their pin edge on a side; R90 puts it east
        set y0 [um [$box yMin]]
        set y1 [um [$box yMax]]
        if {$orient in {R90 MXR90}} {
            set x0 [um [$box xMax]]
            set x1 [expr {$x0 + $pin_keepout_um}]
        } else {
            set x1 [um [$box xMin]]
            set x0 [expr {$x1 - $pin_keepout_um}]
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set bbox [$blockage getBBox]
        if {[um [$bbox xMin]] <= $x0 + 0.01 && [um [$bbox xMax]] >= $x1 - 0.01 &&
            [um [$bbox yMin]] <= $y0 + 0.01 && [um [$bbox yMax]] >= $y1 - 0.01} {
            set covered 1
        }
    }
    set text [format "hard blockage over the %.0f um keep-out at the pins of %s" $pin_keepout_um [$inst getName]]
    if {$covered} {
        pass $text
    } else {
        fail $text
    }

    # Global placement may still overlap a blockage, so cells are counted only once legalized.
    if {!$legalized} {
        continue
    }
    set intruders 0
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[um [$cbox xMax]] > $x0 && [um [$cbox xMin]] < $x1 && [um [$cbox yMax]] > $y0 && [um [$cbox yMin]] < $y1} {
            incr intruders
        }
    }
    set text [format "keep-out of %.0f um at the pins of %s: %d cells inside" $pin_keepout_um [$inst getName] $intruders]
    if {$intruders == 0} {
        pass $text
    } else {
        fail $text
    }
}

# CHANNELS BETWEEN PARTITIONS
if {$level eq "ace_top"} {
    set engines {}
    foreach inst $macros {
        if {[string match "ace_engine*" [[$inst getMaster] getName]]} {
            lappend engines $inst
        }
    }
    foreach first $engines {
        foreach second $engines {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_x > 0 && $overlap_y < 0} {
                set gap [um [expr {-$overlap_y}]]
            } elseif {$overlap_y > 0 && $overlap_x < 0} {
                set gap [um [expr {-$overlap_x}]]
            } else {
                continue
            }

            # Engines side by side face each other across the spine, which holds
            # the top's logic, and engines one above the other have a plain channel.
            if {$overlap_y > 0} {
                puts [format "  note %s to %s: the spine, %.1f um" [$first getName] [$second getName] $gap]
                continue
            }
            set text [format "plain channel %s to %s: %.1f um (at most %.0f um)" [$first getName] [$second getName] $gap $channel_max_um]
            if {$gap <= $channel_max_um} {
                pass $text
            } else {
                fail $text
            }
        }
    }
}

# PIN SIDES
proc pin_side {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set distances [list [expr {$x - $::die_x0}] west [expr {$::die_x1 - $x}] east [expr {$y - $::die_y0}] south [expr {$::die_y1 - $y}] north]
            set best ""
            set nearest 1e9
            foreach {distance side} $distances {
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $side
                }
            }
            lappend sides [list $best $x $y]
        }
    }
    return $sides
}

if {$level eq "ace_engine"} {
    set rules {{* east south_half}}
} else {
    set rules {
        {frame_* west any}
        {result_* east any}
        {rd_clk east any}
        {rd_rst_n east any}
        {scan_* south any}
        {rst_n south any}
        {clk * sw_corner}
    }
}
set misplaced 0
set unplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule ""
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq ""} {
        fail "pin $name has no side rule"
        continue
    }
    lassign $rule pattern side where
    set places [pin_side $bterm]
    if {[llength $places] == 0} {
        incr unplaced
        continue
    }
    incr pins
    foreach place $places {
        lassign $place found x y
        set good [expr {$side eq "*" || $found eq $side}]
        if {$where eq "south_half" && $y > $die_y0 + $die_height / 2} {
            set good 0
        }
        if {$where eq "sw_corner" && ($x - $die_x0 > 200.0 || $y - $die_y0 > 200.0)} {
            set good 0
        }
        if {!$good} {
            incr misplaced
            puts "    $name on the $found edge at $x $y"
        }
    }
}
set text "$pins signal pins on their edges: $misplaced misplaced, $unplaced unplaced"
if {$misplaced == 0 && $unplaced == 0 && $pins > 0} {
    pass $text
} else {
    fail $text
}

# SCAN
set text "$scan_flops of $flops flip-flops are scan flip-flops"
if {$flops > 0 && $scan_flops == $flops} {
    pass $text
} else {
    fail $text
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan data pins,
# across any buffers, to its scan_out port. A chain must hold flops of one
# clock only and must not end on a synchronizer's first stage, and every
# scan flop must lie on exactly one chain. Chains that leave through a
# hardened block are the block's own and are checked there.
proc trace_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set cell [$candidate getInst]
                foreach pin {CLK A} {
                    if {[$cell findITerm $pin] ne "NULL"} { set next [$cell findITerm $pin]; break }
                }
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# The scan data loads of a net, through any buffers
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0 && [llength $pending] < 10000} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            set pin [[$load getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $cell]
            } elseif {[[$cell getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $cell]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]] && $pin eq "A"} {
                set output [[$cell findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

set on_chain [dict create]
set chain_count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set members {}
    set end ""
    set clocks {}
    while {$net ne "NULL" && $end eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set end "a net with [llength $loads] chain loads ([$net getName])"
            break
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            port { set end $object }
            block { set end "block [$object getName]" }
            flop {
                if {[dict exists $on_chain [$object getName]] || [llength $members] > 100000} {
                    set end "a loop at [$object getName]"
                    break
                }
                dict set on_chain [$object getName] $index
                lappend members $object
                lappend clocks [trace_clock [$object findITerm CLK]]
                set net [[$object findITerm Q] getNet]
            }
        }
    }
    if {[string match "block *" $end] && [llength $members] == 0} {
        pass "scan chain $index runs through [lindex $end 1]"
        continue
    }
    incr chain_count
    set clocks [lsort -unique $clocks]
    set text "scan chain $index: [llength $members] flops on [join $clocks {, }] from scan_in\[$index\] to $end"
    if {$end ne "scan_out\[$index\]" || [llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        fail $text
    } elseif {[string match *stage_1* [[lindex $members end] getName]]} {
        fail "$text, ending on the synchronizer stage [[lindex $members end] getName]"
    } else {
        pass $text
    }
}
set enable_sources [dict create]
foreach inst $cells {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    set iterm [$inst findITerm SCE]
    set source ""
    for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { set source unconnected; break }
        foreach port [$net getBTerms] { set source [$port getName] }
        if {$source ne ""} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { set source "[$net getName]"; break }
        set iterm [$driver findITerm A]
    }
    dict incr enable_sources $source
}
set text "scan enable sources of the scan flip-flops: $enable_sources"
if {[dict keys $enable_sources] eq "scan_en"} {
    pass $text
} else {
    fail $text
}
set text "$chain_count chains hold [dict size $on_chain] of $scan_flops scan flip-flops"
if {$chain_count > 0 && [dict size $on_chain] == $scan_flops} {
    pass $text
} else {
    fail $text
}

# ROUTING LAYERS
set wanted_top [expr {$level eq "ace_engine" ? "Metal5" : "TopMetal1"}]
set config [open $::env(ACE_CONFIG)]
set found_top ""
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> value]} {
        set found_top $value
    }
}
close $config
set text "top routing layer $wanted_top in the flow settings (found '$found_top')"
if {$found_top eq $wanted_top} {
    pass $text
} else {
    fail $text
}

puts ""
if {[llength $failures] == 0 && $checked > 0} {
    puts "FLOORPLAN PASS: $checked checks on $level"
    exit 0
}
puts "FLOORPLAN FAIL: [llength $failures] of [expr {$checked + [llength $failures]}] checks on $level"
exit 1
