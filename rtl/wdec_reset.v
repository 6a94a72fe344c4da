module wdec_reset #(
    parameter UNITS = 6,
    parameter PARTS = 8,
    parameter PORTS = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    output reg  [UNITS-1:0] unit_rst_n,
    output reg  [PARTS-1:0] part_rst_n,
    output reg  [PORTS-1:0] port_rst_n
);

    wire sync_rst_n;
    wire chosen_rst_n;

    wdec_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (sync_rst_n)
    );

    // the tester drives reset directly, so the synchronizer is bypassed in test mode
    assign chosen_rst_n = test_mode ? rst_n : sync_rst_n;

    // registered fan-out, one copy for each top unit and each partition, and one for each
    // port gate of a top unit, so that a port closes in every cycle in which its unit's
    // registers sample the reset without waiting for that unit's reset tree
    always @(posedge clk) begin
        unit_rst_n <= {UNITS{chosen_rst_n}};
        part_rst_n <= {PARTS{chosen_rst_n}};
        port_rst_n <= {PORTS{chosen_rst_n}};
    end

endmodule
