`ifndef AUKLET_WDEC_PINS
`define AUKLET_WDEC_PINS

// pin activity of the table macros, which the macro model writes and the bench reads. a macro
// is numbered 8p + 2l + t, as its BIST result bit
package auklet_wdec_pins;
  localparam int MACROS = 64;

  int bench_cycle = 0;
  bit present [MACROS] = '{default: 1'b0};
  int read_cycle [MACROS] = '{default: -1};
  int write_cycle [MACROS] = '{default: -1};
  int write_address [MACROS];
endpackage

`endif
