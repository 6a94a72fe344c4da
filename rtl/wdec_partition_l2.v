module wdec_partition_l2 #(
    parameter LANES = 2
)
`include "wdec_partition.vh"
endmodule
