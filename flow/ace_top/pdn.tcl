# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_sum.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_sum.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_sum.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 LATTICE
# The engines' straps sit at the same offsets from every copy's edge, and the
# spine is a whole number of pitches less one engine width, so one lattice
# taken from the north-west engine continues every engine strap across the
# die and fills the spine and channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set engine [$block findInst u_engine_0]
set engine_left [expr {[[$engine getBBox] xMin] / double($dbu)}]
set engine_width [expr {[[$engine getMaster] getWidth] / double($dbu)}]
set strap_width 3.2
set strap_pitch 75.6
set vdd_count [expr {int(floor(($engine_width - 40.0) / $strap_pitch)) + 1}]
set first_vdd [expr {round(($engine_width - ($vdd_count - 1) * $strap_pitch) / 2.0 / 0.005) * 0.005}]

proc lattice_offset {origin core_left pitch half_width} {
    set offset [expr {fmod($origin - $core_left, $pitch)}]
    if {$offset < $half_width} { set offset [expr {$offset + $pitch}] }
    return $offset
}
set vdd_offset [lattice_offset [expr {$engine_left + $first_vdd}] $core_left $strap_pitch [expr {$strap_width / 2.0}]]
set vss_offset [lattice_offset [expr {$engine_left + $first_vdd + $strap_pitch / 2.0}] $core_left $strap_pitch [expr {$strap_width / 2.0}]]

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $strap_width -pitch $strap_pitch \
    -offset $vdd_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $strap_width -pitch $strap_pitch \
    -offset $vss_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SUM MEMORY GRID
# In R90 the memories' Metal4 supply pins run east to west, under the
# TopMetal1 straps, which reach them through stacked vias.
define_pdn_grid -name sum -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid sum -layers {Metal4 TopMetal1}
