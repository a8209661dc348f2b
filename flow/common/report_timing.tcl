# DESIGN
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ACE_DB)
read_sdc $::env(ACE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SLACK
set reports $::env(ACE_REPORTS)
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/hold_paths.rpt
report_tns -digits 3 > $reports/tns.rpt
check_setup -verbose > $reports/check_setup.rpt

# LOGIC DEPTH OF THE WORST PATHS
set depth_file [open $reports/worst_depth.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    # Stages driven on the path, less the launching register or port
    set cells -1
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr cells
        }
    }
    set cells [expr {max($cells, 0)}]
    puts $depth_file [format "%8.3f %3d %s -> %s" [get_property $path slack] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $depth_file

# AREA AND CELLS
set block [ord::get_db_block]
set buffers 0
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]} {
        incr buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set summary [format "wns_ns %.3f tns_ns %.3f hold_ns %.3f cells %d buffers %d cell_area_um2 %.0f macro_area_um2 %.0f core_area_um2 %.0f utilization_pct %.1f" \
    $wns $tns $hold $cells $buffers $cell_area $macro_area $core_area $utilization]
puts "timing: $summary"
set out [open $reports/summary.txt w]
puts $out $summary
close $out
