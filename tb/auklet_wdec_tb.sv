`include "tb/auklet_wdec_pins.svh"

module auklet_wdec_tb;

  localparam int LANES = 4;
  localparam string CASE_FOLDER = "tests/cases/";

`define WDEC_TB_DUT auklet_wdec
`include "tb/auklet_wdec_tb.svh"
`undef WDEC_TB_DUT

endmodule
