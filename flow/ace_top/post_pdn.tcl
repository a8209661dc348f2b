# STRAP BRIDGES
# pdngen stops the top's TopMetal1 straps one spacing short of every engine,
# because the engine's abstract obstructs the whole block on that layer.
# Where a strap lines up with an engine supply pin of its own net, a short
# piece of strap closes the gap, so the lattice runs on through the engines.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_limit [expr {round(10.0 * $dbu)}]
set bridges {}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ace_engine"} continue
        foreach geometry [[$inst findITerm $net_name] getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "TopMetal1"} continue
            lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    set pins [lsort -unique $pins]

    set stripes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            lappend stripes [list $swire $wire]
        }
    }

    foreach entry $stripes {
        lassign $entry swire wire
        set x0 [$wire xMin]
        set x1 [$wire xMax]
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$px0 != $x0 || $px1 != $x1} continue
            if {$py0 > [$wire yMax] && $py0 - [$wire yMax] <= $gap_limit} {
                set span [list [$wire yMax] $py0]
            } elseif {[$wire yMin] > $py1 && [$wire yMin] - $py1 <= $gap_limit} {
                set span [list $py1 [$wire yMin]]
            } else {
                continue
            }
            # The same strap can be listed twice, so each gap is closed once
            if {[dict exists $bridges $x0,$span]} continue
            dict set bridges $x0,$span 1
            odb::dbSBox_create $swire [$wire getTechLayer] $x0 [lindex $span 0] $x1 [lindex $span 1] STRIPE
        }
    }
}
utl::info FLW 911 "Bridged [dict size $bridges] strap ends to engine supply pins"
