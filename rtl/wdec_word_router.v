module wdec_word_router #(
    parameter CHUNKS = 8,
    parameter VIEW = 2
) (
    input  wire                   clk,
    input  wire                   reset,

    input  wire [3:0]             payload_count,
    input  wire [VIEW*256-1:0]    payload_view,
    output reg  [1:0]             payload_pop,

    input  wire [1:0]             block_valid,
    input  wire [3:0]             block_index,
    input  wire [1:0]             block_offsets_bad,
    input  wire [31:0]            block_pairs,
    input  wire [31:0]            block_length,

    input  wire [CHUNKS-1:0]      context_report,
    input  wire [CHUNKS-1:0]      context_need,
    input  wire [2*CHUNKS-1:0]    context_block,

    output wire                   grant,
    output wire                   grant_last,
    output reg  [1:0]             router_block,
    output reg  [CHUNKS-1:0]      word_valid,
    output reg  [32*CHUNKS-1:0]   word_data,

    output reg                    length_error
);

    localparam WAIT   = 2'd0;
    localparam ROUNDS = 2'd1;
    localparam DROP   = 2'd2;

    reg [1:0]  state;
    reg [16:0] pairs_left;
    reg [2:0]  word_offset;
    reg [13:0] beats_left;
    reg [15:0] words_taken;
    reg [15:0] length;
    reg        offsets_bad;

    wire parity;
    wire block_here;
    assign parity = router_block[0];
    assign block_here = block_valid[parity] & (block_index[2*parity +: 2] == router_block);

    // a context that has left the block counts as reported and needs no word. with no pair in the
    // next block it leaves that one too, so it can be two blocks ahead
    wire [CHUNKS-1:0] reported;
    wire [CHUNKS-1:0] needed;
    genvar c;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_report
            wire [1:0] block;
            wire       here;
            wire       ahead;
            assign block = context_block[2*c +: 2];
            assign here = block == router_block;
            assign ahead = (block == router_block + 2'd1) | (block == router_block + 2'd2);
            assign reported[c] = (context_report[c] & here) | ahead;
            assign needed[c] = context_need[c] & here;
        end
    endgenerate

    // word places in chunk order
    function [4:0] count_ones;
        input [CHUNKS-1:0] bits;
        input integer      upto;
        integer i;
        begin
            count_ones = 5'd0;
            for (i = 0; i < upto; i = i + 1) begin
                count_ones = count_ones + {4'd0, bits[i]};
            end
        end
    endfunction

    wire [4:0] words_needed;
    wire [5:0] words_present;
    wire [2:0] beats_seen;
    assign words_needed = count_ones(needed, CHUNKS);
    assign beats_seen = (payload_count > VIEW) ? VIEW[2:0] : payload_count[2:0];
    assign words_present = {beats_seen, 3'd0} - {3'd0, word_offset};

    assign grant = (state == ROUNDS) & (&reported) & ({1'b0, words_needed} <= words_present);
    assign grant_last = grant & (pairs_left <= CHUNKS);

    // words aligned to the read offset
    wire [32*CHUNKS-1:0] aligned;
    genvar w;
    generate
        for (w = 0; w < CHUNKS; w = w + 1) begin : g_align
            wire [7:0] index;
            assign index = {5'd0, word_offset} + w[7:0];
            assign aligned[32*w +: 32] = payload_view[32*index +: 32];
        end
    endgenerate

    wire [32*CHUNKS-1:0] picked;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_pick
            wire [4:0] place;
            assign place = count_ones(needed, c);
            assign picked[32*c +: 32] = aligned[32*place +: 32];
        end
    endgenerate

    integer k;
    always @(posedge clk) begin
        if (reset) begin
            word_valid <= {CHUNKS{1'b0}};
            word_data <= {32*CHUNKS{1'b0}};
        end else begin
            for (k = 0; k < CHUNKS; k = k + 1) begin
                word_valid[k] <= grant & needed[k];
                if (grant & needed[k]) begin
                    word_data[32*k +: 32] <= picked[32*k +: 32];
                end
            end
        end
    end

    // round walk, then drop what is left of the block
    wire [4:0]  offset_after;
    wire [15:0] taken_after;
    assign offset_after = {2'd0, word_offset} + words_needed;
    assign taken_after = words_taken + {11'd0, words_needed};

    wire [15:0] length_words;
    wire [13:0] length_beats;
    assign length_words = block_length[16*parity +: 16];
    assign length_beats = {1'b0, length_words[15:3]} + {13'd0, length_words[2:0] != 3'd0};

    // at most one beat is used up a round while a round needs eight words or fewer
    wire [1:0] beats_used;
    generate
        if (CHUNKS <= 8) begin : g_one_beat
            assign beats_used = {1'b0, offset_after[3] | offset_after[4]};
        end else begin : g_two_beats
            assign beats_used = offset_after[4:3];
        end
    endgenerate

    always @(*) begin
        payload_pop = 2'd0;
        if (grant) begin
            payload_pop = beats_used;
        end else if ((state == DROP) & (beats_left != 14'd0) & (payload_count != 4'd0)) begin
            payload_pop = 2'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= WAIT;
            router_block <= 2'd0;
            pairs_left <= 17'd0;
            word_offset <= 3'd0;
            beats_left <= 14'd0;
            words_taken <= 16'd0;
            length <= 16'd0;
            offsets_bad <= 1'b0;
            length_error <= 1'b0;
        end else begin
            length_error <= 1'b0;
            case (state)
                WAIT: begin
                    if (block_here) begin
                        pairs_left <= {1'b0, block_pairs[16*parity +: 16]};
                        beats_left <= length_beats;
                        words_taken <= 16'd0;
                        length <= block_length[16*parity +: 16];
                        offsets_bad <= block_offsets_bad[parity];
                        if (block_pairs[16*parity +: 16] == 16'd0) begin
                            state <= DROP;
                            length_error <= (block_length[16*parity +: 16] != 16'd0) & ~block_offsets_bad[parity];
                        end else begin
                            state <= ROUNDS;
                        end
                    end
                end
                ROUNDS: begin
                    if (grant) begin
                        pairs_left <= pairs_left - CHUNKS;
                        word_offset <= offset_after[2:0];
                        beats_left <= beats_left - {12'd0, beats_used};
                        words_taken <= taken_after;
                        if (grant_last) begin
                            state <= DROP;
                            length_error <= (taken_after != length) & ~offsets_bad;
                        end
                    end
                end
                default: begin
                    if (beats_left == 14'd0) begin
                        state <= WAIT;
                        router_block <= router_block + 2'd1;
                        word_offset <= 3'd0;
                    end else if (payload_count != 4'd0) begin
                        beats_left <= beats_left - 14'd1;
                        word_offset <= 3'd0;
                    end
                end
            endcase
        end
    end

endmodule
