# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_bank_.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_bank_.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_bank_.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PATTERN
# VDD straps sit at a pitch of 75.6 um and VSS straps halfway between them,
# with one VDD strap more than VSS, so that each net's set is symmetric about
# the vertical centre line and mirrored copies land on the same positions.
# The straps run to the block's edges, where the top's straps meet them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width 3.2
set strap_pitch 75.6
set vdd_count [expr {int(floor(($die_width - 40.0) / $strap_pitch)) + 1}]
set first_vdd [expr {round(($die_width - ($vdd_count - 1) * $strap_pitch) / 2.0 / 0.005) * 0.005}]

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $strap_width -pitch $strap_pitch \
    -offset [expr {$first_vdd - $core_left}] -number_of_straps $vdd_count -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $strap_width -pitch $strap_pitch \
    -offset [expr {$first_vdd + $strap_pitch / 2.0 - $core_left}] \
    -number_of_straps [expr {$vdd_count - 1}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# Metal5 straps cross the banks' upright Metal4 supply pins and meet the
# TopMetal1 straps above.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
