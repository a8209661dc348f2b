# GLOBAL ROUTING CAPACITY
# The frame bus enters the spine between the west engines' port bands and
# under the TopMetal1 straps, whose via stacks to the rails take part of
# every row's horizontal tracks. There the shared layer adjustments left an
# overflow of 60 to 435 after the stock rounds of rerouting, and more rounds
# sent the bus around the engines along the die's edges. The top's cells
# are sparse in the channels, so global routing counts every track of
# Metal3 and above.
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.0

source $::env(ACE_FLOW)/ace_top/engine_diodes.tcl
