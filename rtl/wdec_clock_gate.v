module wdec_clock_gate (
    input  wire clk,
    input  wire reset,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    // reset opens the gate so that gated registers see their reset
    wire open_gate;
    assign open_gate = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

endmodule
