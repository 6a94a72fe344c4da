module wdec_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // synchronizer stages carry no reset, they are what makes the reset safe
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
