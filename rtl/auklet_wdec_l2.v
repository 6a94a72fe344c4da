`define WDEC_PARTITION wdec_partition_l2
`define WDEC_LANES 2
module auklet_wdec_l2
`include "auklet_wdec.vh"
endmodule
`undef WDEC_PARTITION
`undef WDEC_LANES
