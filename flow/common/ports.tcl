# PORT ROWS
# Places the named ports in the given order along one die edge, from start
# (um along the edge) at step um apart, cycling through the layers. Ports
# end up FIXED, so the flow's own pin placer leaves them alone.
proc place_port_row {names edge start step layers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set depth 0.80
    set width 0.20
    set slot 0
    foreach name $names {
        set layer [lindex $layers [expr {$slot % [llength $layers]}]]
        set along [expr {$start + $slot * $step}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr slot
    }
    return [expr {$start + ($slot - 1) * $step}]
}

# Port names of a bus, bit 0 first
proc bus_ports {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp "^[string map {[ \\\\[ ] \\\\]} $base]\\\[(\\d+)\\\]\$" $name -> bit]} {
            lappend names [list $bit $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}
