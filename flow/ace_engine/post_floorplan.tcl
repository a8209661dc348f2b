# SCAN FLOPS
# Swap in the scan flops now: on this kit scan_replace crashes once the power
# grid is built. Chains are stitched after placement.
scan_replace

# PORT BAND
# Every signal port sits on Metal3 in one band at the south end of the east
# edge, starting 20 um above the south bank strip, with the clock in the
# band's middle. Pins are three tracks apart.
source $::env(ACE_FLOW)/common/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set track 0.42
set band_bottom [expr {ceil(($core_bottom + $bank_height + 20.0) / $track) * $track}]

set order [concat {rst_n scan_en scan_mode} [bus_ports scan_in] {load_valid load_last load_ready} \
    [bus_ports load_data] cfg_valid [bus_ports cfg_data] {res_ready res_valid res_last} \
    [bus_ports res_data] [bus_ports scan_out]]
set half [expr {[llength $order] / 2}]
set order [linsert $order $half clk]

set signal_ports [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $order] != [llength $signal_ports] || [llength [lsort -unique $order]] != [llength $order]} {
    utl::error FLW 902 "Port band lists [llength $order] ports, the block has [llength $signal_ports]"
}
set band_top [place_port_row $order east $band_bottom [expr {3 * $track}] Metal3]
utl::info FLW 900 [format "Placed %d ports from y = %.2f to %.2f um" [llength $order] $band_bottom $band_top]
