module context_clock;

    reg clk = 1'b0;
    always @($global_clock) begin
        clk <= !clk;
    end

    (* anyseq *) reg         reset;
    (* anyseq *) reg         test_mode;
    (* anyseq *) reg [1:0]   block_valid;
    (* anyseq *) reg [3:0]   block_index;
    (* anyseq *) reg [1:0]   block_built;
    (* anyseq *) reg [1:0]   block_empty;
    (* anyseq *) reg [1:0]   block_offsets_bad;
    (* anyseq *) reg [31:0]  block_pairs;
    (* anyseq *) reg [31:0]  block_length;
    (* anyseq *) reg [255:0] block_words;
    (* anyseq *) reg [31:0]  block_symbols;
    (* anyseq *) reg [3:0]   payload_count;
    (* anyseq *) reg [511:0] payload_view;
    (* anyseq *) reg [7:0]   others_report;
    (* anyseq *) reg [7:0]   others_need;
    (* anyseq *) reg [7:0]   others_took;
    (* anyseq *) reg [15:0]  others_block;
    (* anyseq *) reg         decode_step;
    (* anyseq *) reg         read_valid;
    (* anyseq *) reg [31:0]  entry;
    (* anyseq *) reg         pop;
    (* anyseq *) reg         pop_held;

    context_miter u_miter (
        .clk               (clk),
        .reset             (reset),
        .test_mode         (test_mode),
        .block_valid       (block_valid),
        .block_index       (block_index),
        .block_built       (block_built),
        .block_empty       (block_empty),
        .block_offsets_bad (block_offsets_bad),
        .block_pairs       (block_pairs),
        .block_length      (block_length),
        .block_words       (block_words),
        .block_symbols     (block_symbols),
        .payload_count     (payload_count),
        .payload_view      (payload_view),
        .others_report     (others_report),
        .others_need       (others_need),
        .others_took       (others_took),
        .others_block      (others_block),
        .decode_step       (decode_step),
        .read_valid        (read_valid),
        .entry             (entry),
        .pop               (pop),
        .pop_held          (pop_held)
    );

endmodule
