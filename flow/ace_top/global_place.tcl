# WEST CHANNEL
# Global placement spreads some of the input stage's skid flops and
# multiplexers into the frame channel, up to 1.4 mm from the spine where
# their clock gate's tree ends. That set the clock skew, the port register
# skew and the input hold misses. Neither a placement region nor a hard
# blockage kept them out, so every logic cell west of the spine is moved
# beside the cells in the spine that it connects to. Only buffers stay, and
# resizing then buffers the long input nets before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_west [[[$block findInst u_engine_0] getBBox] xMax]
set engine_south [[[$block findInst u_engine_2] getBBox] yMin]

set stranded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
    if {[string match sg13g2_inv_* [$master getName]]} continue
    lassign [$inst getLocation] x y
    # Cells over the engines' edges count too, and the clock trunk's
    # channel along the south edge is left alone
    if {$x < $spine_west && $y >= $engine_south} {
        lappend stranded $inst
    }
}

# A cell whose only neighbours are stranded too waits for them to move
set moved 0
set farthest 0
for {set pass 0} {$pass < 4 && [llength $stranded] > 0} {incr pass} {
    set waiting {}
    foreach inst $stranded {
        # The mean over nets of each net's pins in the spine, so that a
        # select line to every multiplexer counts as much as a data net
        set x_sum 0.0
        set y_sum 0.0
        set neighbours 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET TIEOFF}} continue
            set net_x 0
            set net_y 0
            set pins 0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] other_x other_y
                if {$other_x < $spine_west} continue
                incr net_x $other_x
                incr net_y $other_y
                incr pins
            }
            if {$pins == 0} continue
            set x_sum [expr {$x_sum + $net_x / double($pins)}]
            set y_sum [expr {$y_sum + $net_y / double($pins)}]
            incr neighbours
        }
        if {$neighbours == 0} {
            lappend waiting $inst
            continue
        }
        lassign [$inst getLocation] x y
        set new_x [expr {round($x_sum / $neighbours)}]
        set new_y [expr {round($y_sum / $neighbours)}]
        set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
        $inst setLocation $new_x $new_y
        incr moved
    }
    set stranded $waiting
}
# Cells that reach no cell in the spine within four passes go to its west edge
foreach inst $stranded {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, $spine_west - $x)}]
    $inst setLocation $spine_west $y
    utl::warn FLW 945 "[$inst getName] ([[$inst getMaster] getName]) connects to no cell in the spine, moved to its west edge"
    incr moved
}
utl::info FLW 946 "Moved $moved logic cells from west of the spine into it, the farthest by [expr {$farthest / $dbu}] um"

# TIE CELLS
# The floorplan gives each constant input a tie cell of its own, 4,568 of
# them at the reset pins of flops without a reset, which is 2.4 points of
# the top's utilization. Ties of one kind whose loads lie in one 20 um bin
# now share a cell, up to the cells' fanout limit of 8.
set bin [expr {20 * $dbu}]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isFixed]} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    dict lappend groups [list $master [expr {$x / $bin}] [expr {$y / $bin}]] [list $inst $net [lindex $loads 0]]
}

set inputs 0
set kept 0
dict for {key ties} $groups {
    for {set first 0} {$first < [llength $ties]} {incr first 8} {
        set group [lrange $ties $first [expr {$first + 7}]]
        lassign [lindex $group 0] keeper keeper_net
        set x_sum 0
        set y_sum 0
        foreach tie $group {
            lassign $tie inst net load
            lassign [[$load getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
            if {$inst ne $keeper} {
                $load connect $keeper_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
        }
        $keeper setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        incr kept
        incr inputs [llength $group]
    }
}
utl::info FLW 947 "Tie cells shared: $kept cells for $inputs constant inputs"

source $::env(ACE_FLOW)/common/scan_stitch.tcl
