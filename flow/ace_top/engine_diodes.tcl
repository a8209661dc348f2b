# ENGINE ANTENNA DIODES
# The engine's abstract carries no antenna data, so the router sees neither
# the gates behind an engine's input pins nor any diode behind its outputs.
# A diode goes beside every engine input pin and beside every gate that an
# engine output drives, and detailed placement then legalizes them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {block master net x y} {
    set name "engine_diode_$::engine_diode_index"
    incr ::engine_diode_index
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
set ::engine_diode_index 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ace_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $block $diode_master $net [$box xMin] [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            if {[[[$load getInst] getMaster] isBlock]} continue
            lassign [[$load getInst] getLocation] x y
            place_diode $block $diode_master $net $x $y
        }
    }
}
utl::info FLW 930 "Added $::engine_diode_index antenna diodes at the engines' pins"

global_connect
detailed_placement
check_placement -verbose
