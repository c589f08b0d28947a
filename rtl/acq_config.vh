// Lanes per partition, shared by both levels
`ifndef ACQ_CONFIG_VH
`define ACQ_CONFIG_VH

`define ACQ_LANES 8

`endif
