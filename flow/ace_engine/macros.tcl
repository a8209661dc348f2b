# BANK STRIPS
# The banks' pins lie on the master's south edge, so the north strip stays in
# R0 and the south strip is mirrored (MX) to face its pins north. Each strip
# sits flush with the core's side edges, leaving a gap in the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc bank_macro {block index} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "u_bank_${index}*" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 901 "No macro found for bank $index"
}

foreach {index side strip} {0 west north 1 east north 2 west south 3 east south} {
    set inst [bank_macro $block $index]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
    set y [expr {$strip eq "north" ? $core_top - $height : $core_bottom}]
    set orient [expr {$strip eq "north" ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set bank($index) $inst
}

# KEEP-OUTS
# Cells stay 14 um clear of every pin edge, so the 400-odd pins of each bank
# escape on Metal2 and Metal3 without global routing overflow there. The
# gap between the two banks of a strip is open to logic.
set pin_keepout 14.0
foreach index {0 1 2 3} {
    set box [$bank($index) getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {$index in {0 1}} {
        set y1 [$box yMin]
        set y0 [expr {$y1 - round($pin_keepout * $dbu)}]
    } else {
        set y0 [$box yMax]
        set y1 [expr {$y0 + round($pin_keepout * $dbu)}]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
