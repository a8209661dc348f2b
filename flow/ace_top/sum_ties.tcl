# SUM MEMORY TIE CELLS
# About 200 pins of each memory are tied (BIST inputs, bit mask, delay
# select), each by a tie cell of its own. Left to the placer they gather in
# the spine and their nets run down the pin channels, which overflowed
# global routing. Each is fixed in its pin channel instead, on the row of
# its pin, packed outwards from the 14 um keep-out at the pin edge. This
# runs once the rows are cut at the macros, since a row that holds a fixed
# cell is not cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_channel_limit [expr {round(50.0 * $dbu)}]
set pin_keepout [expr {round(14.0 * $dbu)}]

set rows [dict create]
foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_ties 0
set core_y0 [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set edge [expr {[[$inst getBBox] xMax] + $pin_keepout}]
    set next_free [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set tie ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tie [$other getInst]
            }
        }
        if {$tie eq ""} continue
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        set row_y [expr {$core_y0 + (($pin_y - $core_y0) / $row_height) * $row_height}]
        if {![dict exists $rows $row_y]} {
            utl::error FLW 912 "No row at y = $row_y for the tie cell of [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set row ""
        foreach candidate [dict get $rows $row_y] {
            if {[[$candidate getBBox] xMin] < $edge + $pin_channel_limit - $pin_keepout && [[$candidate getBBox] xMax] > $edge} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            utl::error FLW 915 "No row beside [$inst getName] at y = $row_y for its tie cells"
        }
        set origin [[$row getBBox] xMin]
        set x [expr {[dict exists $next_free $row_y] ? [dict get $next_free $row_y] : max($edge, [[$row getBBox] xMin])}]
        set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
        $tie setOrient [$row getOrient]
        $tie setLocation $x $row_y
        $tie setPlacementStatus FIRM
        dict set next_free $row_y [expr {$x + [[$tie getMaster] getWidth]}]
        if {[dict get $next_free $row_y] > $edge + $pin_channel_limit - $pin_keepout} {
            utl::error FLW 913 "Tie cells of [$inst getName] overflow its pin channel on row y = $row_y"
        }
        incr fixed_ties
    }
}
utl::info FLW 914 "Fixed $fixed_ties tie cells beside the sum memories' pins"
