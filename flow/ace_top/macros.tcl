# ENGINE GRID
# The four engines stand in a 2 x 2 grid around the spine, each mirrored so
# that its port band (south end of its own east edge) faces the spine near
# the die's horizontal centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set side_margin 14.40
set clock_channel 37.80
set middle_channel 49.14

proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort $found]
}

set engines [instances_of $block ace_engine]
if {[llength $engines] != 4} {
    utl::error FLW 910 "Expected four engines, found [llength $engines]"
}
set engine_master [[ord::get_db] findMaster ace_engine]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set west_x [expr {$core_left + $side_margin}]
set east_x [expr {$core_right - $side_margin - $engine_width}]
set south_y [expr {$core_bottom + $clock_channel}]
set north_y [expr {$south_y + $engine_height + $middle_channel}]
set spine_left [expr {$west_x + $engine_width}]
set spine_right $east_x

foreach name $engines {x y orient} [list $west_x $north_y R0 $east_x $north_y MY $west_x $south_y MX $east_x $south_y R180] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# SIDE MARGINS AND PLAIN CHANNELS
# The strips between the die's side edges and the engines only carry wires
# from the ports into the channels. Cells pulled into them cannot be
# legalized, so they are blocked hard beside every engine. The channels
# between and below the engines are kept plain with soft blockages, so the
# global placer keeps the top's cells in the spine, whose channels would
# otherwise fill and push routes over the engines, while repair buffers on
# the long channel wires may still land there.
foreach name $engines {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < round(($core_left + $engine_width / 2.0) * $dbu)} {
        odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
    } else {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]
    }
}
set channel_bottom [expr {round(($south_y + $engine_height) * $dbu)}]
set channel_top [expr {round($north_y * $dbu)}]
set engine_bottom [expr {round($south_y * $dbu)}]
set spine_west [expr {round($spine_left * $dbu)}]
set spine_east [expr {round($spine_right * $dbu)}]
foreach {x0 y0 x1 y1} [list \
    [$core xMin] $channel_bottom $spine_west $channel_top \
    $spine_east $channel_bottom [$core xMax] $channel_top \
    [$core xMin] [$core yMin] $spine_west $engine_bottom \
    $spine_east [$core yMin] [$core xMax] $engine_bottom] {
    set channel [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $channel setSoft
}

# SUM MEMORIES
# Both stand in R90 at the spine's south end. R90 turns the master's south
# pin edge to the east, so each memory is followed by a channel for its
# pins: u_sum, its channel, u_sumsq, its channel, then the south-east
# engine. Cells keep 14 um clear of the pin edge, as at the banks. Beyond
# that the channels hold the memories' tie cells (sum_ties.tcl), and a soft
# blockage keeps the global placer's other cells out of them.
set pin_keepout 14.0
set sum_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sum_width [expr {[$sum_master getHeight] / double($dbu)}]
set pin_channel [expr {floor(($spine_right - $spine_left - 2 * $sum_width) / 2.0 / 0.48) * 0.48}]
set x $spine_left
foreach name [lmap base {u_sum u_sumsq} {lindex [lsearch -all -inline [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist] "$base.*"] 0}] {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R90 -exact
    set box [[$block findInst $name] getBBox]
    set keepout_end [expr {[$box xMax] + round($pin_keepout * $dbu)}]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] $keepout_end [$box yMax]
    set channel [odb::dbBlockage_create $block $keepout_end [$box yMin] [expr {[$box xMax] + round($pin_channel * $dbu)}] [$box yMax]]
    $channel setSoft
    set x [expr {$x + $sum_width + $pin_channel}]
}
