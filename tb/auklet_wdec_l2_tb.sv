`include "tb/auklet_wdec_pins.svh"

module auklet_wdec_l2_tb;

  localparam int LANES = 2;
  localparam string CASE_FOLDER = "tests/cases_l2/";

`define WDEC_TB_DUT auklet_wdec_l2
`include "tb/auklet_wdec_tb.svh"
`undef WDEC_TB_DUT

endmodule
