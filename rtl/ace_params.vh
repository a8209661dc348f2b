// Sizing of the correlation engine, set once for the whole design.
`ifndef ACE_PARAMS_VH
`define ACE_PARAMS_VH

`define ACE_ORDER_LANES 3

`endif
