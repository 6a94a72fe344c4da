`define WDEC_PARTITION wdec_partition
`define WDEC_LANES 4
module auklet_wdec
`include "auklet_wdec.vh"
endmodule
`undef WDEC_PARTITION
`undef WDEC_LANES
