# CRITICAL PATH PULL
# The sum memories fill the spine's south half, and their pin channels are
# closed to the global placer, so cells of the accumulator that placement
# leaves over an engine are legalized into the clock channel along the
# south edge. The high half's carry chain then ran out and back twice, up
# to 340 um west of the spine, and the tree's repair ended at -1.59 ns on
# A_DIN of u_sum. Each gate or buffer on a path below ACE_PULL_SLACK whose
# other pins lie on average over ACE_PULL_DISTANCE away is moved to their
# centre, and legalization then finds it the nearest free site there.
set pull_slack $::env(ACE_PULL_SLACK)
set pull_distance [expr {$::env(ACE_PULL_DISTANCE) * [$block getDbUnitsPerMicron]}]

for {set pass 1} {$pass <= 2} {incr pass} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $pull_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isFixed]} continue
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            dict set candidates [$inst getName] $inst
        }
    }

    set moved 0
    dict for {name inst} $candidates {
        set x_sum 0.0
        set y_sum 0.0
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set net_x 0
            set net_y 0
            set pins 0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [$other getAvgXY] found other_x other_y
                if {!$found} {
                    lassign [[$other getInst] getLocation] other_x other_y
                }
                incr net_x $other_x
                incr net_y $other_y
                incr pins
            }
            if {$pins == 0} continue
            set x_sum [expr {$x_sum + $net_x / double($pins)}]
            set y_sum [expr {$y_sum + $net_y / double($pins)}]
            incr nets
        }
        if {$nets == 0} continue
        lassign [$inst getLocation] x y
        set new_x [expr {round($x_sum / $nets)}]
        set new_y [expr {round($y_sum / $nets)}]
        if {abs($new_x - $x) + abs($new_y - $y) < $pull_distance} continue
        $inst setLocation $new_x $new_y
        incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    utl::info FLW 990 [format "Pull pass %d: %d of %d cells on paths under %.2f ns moved, worst slack %.3f ns" \
        $pass $moved [dict size $candidates] $pull_slack [sta::worst_slack -max]]
    if {$moved == 0} break
}
