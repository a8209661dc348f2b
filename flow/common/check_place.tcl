set failures {}

# DESIGN AND CONSTRAINTS
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ACE_DB)
sta::redirect_string_begin
read_sdc $::env(ACE_SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl

foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
        lappend failures "sdc: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# Scan inputs that scan_replace left open until the chains are stitched
# cannot be constrained yet, so they are counted apart.
set block [ord::get_db_block]
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set heading ""
set unstitched 0
foreach line [split $setup_log "\n"] {
    if {$line eq ""} continue
    if {![string match "  *" $line]} {
        set heading $line
        if {![string match "*unconstrained endpoints*" $heading]} {
            lappend failures "check_setup: $heading"
        }
        continue
    }
    set name [string trim $line]
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {[string match "*unconstrained endpoints*" $heading] && $iterm ne "NULL"
        && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
        incr unstitched
        continue
    }
    lappend failures "check_setup: $heading $name"
}
puts "check_place: $unstitched open scan inputs await stitching"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} { lappend failures "macro $name is off the manufacturing grid" }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            lappend failures "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells are judged against the rails only once legalized, so global placement
# gets the grid check that ignores standard cells.
set grid_args [expr {[info exists ::env(ACE_LEGALIZED)] && $::env(ACE_LEGALIZED) ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args} result] || !$result} {
        lappend failures "power grid of $net is not connected: $result"
    }
}

# VERDICT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_place: [llength $failures] failures"
    exit 1
}
puts "check_place: clean"
