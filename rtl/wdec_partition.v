module wdec_partition #(
    parameter LANES = 4
)
`include "wdec_partition.vh"
endmodule
