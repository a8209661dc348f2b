# SCAN FLOPS
# Swap in the scan flops now: on this kit scan_replace crashes once the power
# grid is built. Chains are stitched after placement.
scan_replace

# PORTS
# Frame ports on the west edge and result ports on the east edge, each row
# centred on the die's height, alternating Metal3 and Metal5 a track apart.
# The middle channel lies a little above that centre, so the lowest pins of
# each row face the south engines. Test ports and rst_n sit on the south edge
# below the spine, and clk at the south-west corner.
source $::env(ACE_FLOW)/common/ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set track 0.42

set frame_ports [concat {frame_valid frame_config frame_last} [bus_ports frame_data] frame_ready]
set start [expr {round(($die_height - [llength $frame_ports] * $track) / 2.0 / $track) * $track}]
place_port_row $frame_ports west $start $track {Metal3 Metal5}

set result_ports [concat {rd_rst_n result_ready result_valid result_last} [bus_ports result_data]]
set result_ports [linsert $result_ports [expr {[llength $result_ports] / 2}] rd_clk]
set start [expr {round(($die_height - [llength $result_ports] * $track) / 2.0 / $track) * $track}]
place_port_row $result_ports east $start $track {Metal3 Metal5}

set test_ports [concat rst_n scan_en scan_mode [bus_ports scan_in] [bus_ports scan_out]]
set start [expr {round(($die_width - [llength $test_ports] * 0.48) / 2.0 / 0.48) * 0.48}]
place_port_row $test_ports south $start 0.48 {Metal2 Metal4}

place_port_row clk south 30.24 0.48 Metal4
