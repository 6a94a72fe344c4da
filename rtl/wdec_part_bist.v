module wdec_part_bist #(
    parameter MACROS = 8
) (
    input  wire                 clk,
    input  wire                 reset,

    input  wire                 bist_en,
    input  wire                 bist_valid,
    input  wire                 bist_write,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_data,
    input  wire                 bist_compare,
    input  wire                 bist_expect,

    output reg                  enable,
    output reg                  valid,
    output reg                  write,
    output reg  [7:0]           address,
    output reg                  data,

    input  wire [32*MACROS-1:0] read_data,
    output reg  [MACROS-1:0]    fail
);

    reg compare;
    reg expect_pattern;
    reg compare_now;
    reg expect_now;

    always @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            valid <= 1'b0;
            write <= 1'b0;
            address <= 8'd0;
            data <= 1'b0;
            compare <= 1'b0;
            expect_pattern <= 1'b0;
            compare_now <= 1'b0;
            expect_now <= 1'b0;
        end else begin
            enable <= bist_en;
            valid <= bist_en & bist_valid;
            write <= bist_write;
            address <= bist_addr;
            data <= bist_data;
            compare <= bist_en & bist_valid & bist_compare & ~bist_write;
            expect_pattern <= bist_expect;
            compare_now <= compare;
            expect_now <= expect_pattern;
        end
    end

    // read data is checked in the cycle after the macro access
    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_macro
            wire mismatch;
            assign mismatch = expect_now ? ~&read_data[32*m +: 32] : |read_data[32*m +: 32];
            always @(posedge clk) begin
                if (reset) begin
                    fail[m] <= 1'b0;
                end else if (bist_en & ~enable) begin
                    fail[m] <= 1'b0;
                end else if (compare_now & mismatch) begin
                    fail[m] <= 1'b1;
                end
            end
        end
    endgenerate

endmodule
