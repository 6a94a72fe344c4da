// the input stage and the word router, connected as in the partition
module router_input #(
    parameter CHUNKS = 4
) (
    input  wire                  clk,
    input  wire                  reset,

    input  wire                  in_valid,
    input  wire                  in_header,
    input  wire [255:0]          in_data,

    input  wire [1:0]            block_valid,
    input  wire [3:0]            block_index,
    input  wire [1:0]            block_offsets_bad,
    input  wire [31:0]           block_pairs,
    input  wire [31:0]           block_length,
    input  wire [32*CHUNKS-1:0]  block_words,

    input  wire [CHUNKS-1:0]     context_report,
    input  wire [CHUNKS-1:0]     context_need,
    input  wire [CHUNKS-1:0]     context_took,
    input  wire [2*CHUNKS-1:0]   context_block
);

    wire         in_credit;
    wire         header_valid;
    wire [231:0] header_data;
    wire [3:0]   payload_count;
    wire [511:0] payload_view;
    wire [1:0]   payload_pop;
    wire         empty;

    wdec_part_input #(
        .VIEW (2)
    ) u_input (
        .clk           (clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_header     (in_header),
        .in_data       (in_data),
        .in_credit     (in_credit),
        .header_valid  (header_valid),
        .header_data   (header_data),
        .payload_count (payload_count),
        .payload_view  (payload_view),
        .payload_pop   (payload_pop),
        .empty         (empty)
    );

    wire                 grant;
    wire                 grant_last;
    wire                 grant_ahead;
    wire [1:0]           router_block;
    wire [CHUNKS-1:0]    word_valid;
    wire [CHUNKS-1:0]    word_standby;
    wire [1:0]           word_block;
    wire [32*CHUNKS-1:0] word_data;
    wire                 length_error;

    wdec_word_router #(
        .CHUNKS (CHUNKS),
        .VIEW   (2)
    ) u_router (
        .clk               (clk),
        .reset             (reset),
        .payload_count     (payload_count),
        .payload_view      (payload_view),
        .payload_pop       (payload_pop),
        .block_valid       (block_valid),
        .block_index       (block_index),
        .block_offsets_bad (block_offsets_bad),
        .block_pairs       (block_pairs),
        .block_length      (block_length),
        .block_words       (block_words),
        .context_report    (context_report),
        .context_need      (context_need),
        .context_took      (context_took),
        .context_block     (context_block),
        .grant             (grant),
        .grant_last        (grant_last),
        .grant_ahead       (grant_ahead),
        .router_block      (router_block),
        .word_valid        (word_valid),
        .word_standby      (word_standby),
        .word_block        (word_block),
        .word_data         (word_data),
        .length_error      (length_error)
    );

    reg checking = 1'b0;
    always @(posedge clk) begin
        if (reset) begin
            checking <= 1'b1;
        end
    end

    // last cycle's slots, and the credits that the top holds for the partition
    reg                 reset_before;
    reg [1:0]           valid_before;
    reg [1:0]           past_before;
    reg [3:0]           index_before;
    reg [1:0]           offsets_bad_before;
    reg [31:0]          pairs_before;
    reg [31:0]          length_before;
    reg [32*CHUNKS-1:0] words_before;
    reg [3:0]           credits;

    wire [1:0] distance [0:1];
    assign distance[0] = router_block - block_index[1:0];
    assign distance[1] = router_block - block_index[3:2];

    always @(posedge clk) begin
        reset_before <= reset;
        valid_before <= block_valid;
        past_before <= {distance[1] == 2'd1 || distance[1] == 2'd2, distance[0] == 2'd1 || distance[0] == 2'd2};
        index_before <= block_index;
        offsets_bad_before <= block_offsets_bad;
        pairs_before <= block_pairs;
        length_before <= block_length;
        words_before <= block_words;
        if (reset) begin
            credits <= 4'd8;
        end else begin
            credits <= credits - {3'd0, in_valid & ~in_header} + {3'd0, in_credit};
        end
    end

    // words handed to each chunk in the router's block, with round 0 of the next one
    reg [15:0]       words_given [0:CHUNKS-1];
    reg [CHUNKS-1:0] ahead_given;
    integer g;
    always @(posedge clk) begin
        for (g = 0; g < CHUNKS; g = g + 1) begin
            if (reset) begin
                words_given[g] <= 16'd0;
                ahead_given[g] <= 1'b0;
            end else begin
                if (grant_ahead) begin
                    ahead_given[g] <= u_router.next_needed[g];
                end
                if (u_router.moving) begin
                    words_given[g] <= u_router.ahead_done ? {15'd0, ahead_given[g]} : 16'd0;
                end else if (grant) begin
                    words_given[g] <= words_given[g] + {15'd0, u_router.needed[g]};
                end
            end
        end
    end

    reg [19:0] words_sum [0:1];
    integer p;
    integer c;
    always @(*) begin
        for (p = 0; p < 2; p = p + 1) begin
            words_sum[p] = 20'd0;
            for (c = 0; c < CHUNKS; c = c + 1) begin
                words_sum[p] = words_sum[p] + {4'd0, block_words[32*c + 16*p +: 16]};
            end
        end
    end

    // well-formed blocks of one partition
    always @(*) begin
        if (!checking) begin
            assume (reset);
        end else begin
            if (in_valid && !in_header) begin
                assume (!reset_before && credits != 4'd0);
            end
            if (reset_before) begin
                assume (block_valid == 2'd0);
            end
            for (p = 0; p < 2; p = p + 1) begin
                if (!reset_before && valid_before[p] && !past_before[p]) begin
                    assume (block_valid[p]);
                end
                if (!reset_before && valid_before[p] && block_valid[p]) begin
                    assume (block_index[2*p +: 2] == index_before[2*p +: 2]);
                    assume (block_offsets_bad[p] == offsets_bad_before[p]);
                    assume (block_pairs[16*p +: 16] == pairs_before[16*p +: 16]);
                    assume (block_length[16*p +: 16] == length_before[16*p +: 16]);
                    for (c = 0; c < CHUNKS; c = c + 1) begin
                        assume (block_words[32*c + 16*p +: 16] == words_before[32*c + 16*p +: 16]);
                    end
                end
                if (block_valid[p]) begin
                    assume (block_index[2*p] == p[0]);
                    assume (!block_offsets_bad[p] && words_sum[p] == {4'd0, block_length[16*p +: 16]});
                end
            end
            for (c = 0; c < CHUNKS; c = c + 1) begin
                if (!u_router.fresh && context_need[c] && u_router.here[c]) begin
                    assume (words_given[c] < block_words[32*c + 16*router_block[0] +: 16]);
                end
            end
            assume (!length_error);
        end
    end

    // the two-beat arms of wdec_part_input.v lines 60 and 89
    always @(*) begin
        if (checking && !reset) begin
            cover (payload_pop == 2'd2);
            cover (u_input.pending == 2'd2 && u_input.payload_count != 4'd0);
        end
    end

endmodule
