module wdec_lane #(
    parameter QUEUE = 4,
    parameter BITS_DEPTH = 6,
    parameter FLOW_THROUGH = 0
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire        clock_enable,

    input  wire [1:0]  block_valid,
    input  wire [3:0]  block_index,
    input  wire [1:0]  block_built,
    input  wire [1:0]  block_empty,
    input  wire [1:0]  block_offsets_bad,
    input  wire [63:0] block_words,
    input  wire [63:0] block_symbols,
    input  wire [255:0] block_codebook,

    input  wire        write_valid,
    input  wire        write_parity,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire        bist_enable,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire        bist_data,
    output wire [63:0] table_data,

    input  wire [1:0]  router_block,
    input  wire        grant,
    input  wire        grant_last,
    input  wire        grant_ahead,
    input  wire [1:0]  word_valid,
    input  wire [1:0]  word_standby,
    input  wire [1:0]  word_block,
    input  wire [63:0] word_data,
    output wire [3:0]  context_block,
    output wire [1:0]  report,
    output wire [1:0]  need,
    output wire [1:0]  took,

    input  wire [1:0]  pop,
    input  wire [1:0]  pop_held,
    output wire [1:0]  pair_valid,
    output wire [1:0]  pair_queued,
    output wire [31:0] pair_data,

    output wire [1:0]  overrun
);

    wire lane_clk;

    wdec_clock_gate u_clock_gate (
        .clk       (clk),
        .reset     (reset),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
    );

    // the two contexts take turns on the tables
    reg phase;
    reg read_valid;
    reg read_table;

    wire [15:0] window;
    wire [1:0]  issue;
    wire [1:0]  parity;
    wire [19:0] head;
    wire [31:0] entry;

    wire [7:0] read_address;
    wire       read_request;
    wire       read_parity;
    assign read_address = phase ? window[15:8] : window[7:0];
    assign read_request = phase ? issue[1] : issue[0];
    assign read_parity = phase ? parity[1] : parity[0];

    // table macros, A for parity 0 and B for parity 1
    wire [31:0] table_a;
    wire [31:0] table_b;
    wire        write_a;
    wire        write_b;
    wire        read_a;
    wire        read_b;

    assign write_a = write_valid & ~write_parity;
    assign write_b = write_valid & write_parity;
    assign read_a = read_request & ~read_parity & ~write_a;
    assign read_b = read_request & read_parity & ~write_b;

    wdec_sram u_table_a (
        .clk        (clk),
        .enable     (bist_enable ? bist_valid : (write_a | read_a)),
        .write      (bist_enable ? bist_write : write_a),
        .address    (bist_enable ? bist_address : (write_a ? write_address : read_address)),
        .write_data (bist_enable ? {32{bist_data}} : write_data),
        .read_data  (table_a)
    );

    wdec_sram u_table_b (
        .clk        (clk),
        .enable     (bist_enable ? bist_valid : (write_b | read_b)),
        .write      (bist_enable ? bist_write : write_b),
        .address    (bist_enable ? bist_address : (write_b ? write_address : read_address)),
        .write_data (bist_enable ? {32{bist_data}} : write_data),
        .read_data  (table_b)
    );

    assign table_data = {table_b, table_a};
    assign entry = read_table ? table_b : table_a;

    always @(posedge lane_clk) begin
        if (reset) begin
            phase <= 1'b0;
            read_valid <= 1'b0;
            read_table <= 1'b0;
        end else begin
            phase <= ~phase;
            read_valid <= ~bist_enable & (read_parity ? read_b : read_a);
            read_table <= read_parity;
        end
    end

    genvar x;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_context
            wire decode_step;
            assign decode_step = (phase != x[0]);

            wdec_context #(
                .QUEUE        (QUEUE),
                .BITS_DEPTH   (BITS_DEPTH),
                .FLOW_THROUGH (FLOW_THROUGH)
            ) u_context (
                .clk               (lane_clk),
                .reset             (reset),
                .block_valid       (block_valid),
                .block_index       (block_index),
                .block_built       (block_built),
                .block_empty       (block_empty),
                .block_offsets_bad (block_offsets_bad),
                .block_words       (block_words[32*x +: 32]),
                .block_symbols     (block_symbols[32*x +: 32]),
                .decode_step       (decode_step),
                .read_valid        (decode_step & read_valid),
                .entry             (entry),
                .window            (window[8*x +: 8]),
                .issue             (issue[x]),
                .parity            (parity[x]),
                .router_block      (router_block),
                .grant             (grant),
                .grant_last        (grant_last),
                .grant_ahead       (grant_ahead),
                .word_valid        (word_valid[x]),
                .word_standby      (word_standby[x]),
                .word_block        (word_block),
                .word_data         (word_data[32*x +: 32]),
                .block             (context_block[2*x +: 2]),
                .report            (report[x]),
                .need              (need[x]),
                .took              (took[x]),
                .pop               (pop[x]),
                .pop_held          (pop_held[x]),
                .head_valid        (pair_valid[x]),
                .head_queued       (pair_queued[x]),
                .head              (head[10*x +: 10]),
                .overrun           (overrun[x])
            );

            // codebook expansion of the queue head
            wire [9:0]   pair;
            wire [127:0] codebook;
            assign pair = head[10*x +: 10];
            assign codebook = block_codebook[128*pair[9] +: 128];
            assign pair_data[16*x +: 8] = codebook[8*pair[3:0] +: 8];
            assign pair_data[16*x+8 +: 8] = pair[8] ? 8'd0 : codebook[8*pair[7:4] +: 8];
        end
    endgenerate

endmodule
