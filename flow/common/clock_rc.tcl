# CLOCK WIRES
# Clock nets are routed on the upper layers (ACE_CLOCK_LAYERS, applied in
# fastroute.tcl), so the tree is built and repaired with Metal5's resistance
# and capacitance instead of the platform's mean of the lower layers. With
# the mean, the 3 mm root wire from the south-west pin came out at 1.1 ns.
set_wire_rc -clock -layer Metal5
