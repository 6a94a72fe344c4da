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
    input  wire [32*CHUNKS-1:0]   block_words,

    input  wire [CHUNKS-1:0]      context_report,
    input  wire [CHUNKS-1:0]      context_need,
    input  wire [CHUNKS-1:0]      context_took,
    input  wire [2*CHUNKS-1:0]    context_block,

    output wire                   grant,
    output wire                   grant_last,
    output wire                   grant_ahead,
    output reg  [1:0]             router_block,
    output reg  [CHUNKS-1:0]      word_valid,
    output reg  [CHUNKS-1:0]      word_standby,
    output reg  [1:0]             word_block,
    output reg  [32*CHUNKS-1:0]   word_data,

    output reg                    length_error
);

    localparam [16:0] ROUND = CHUNKS[16:0];
    localparam [3:0]  VIEW_BEATS = VIEW[3:0];

    localparam ROUNDS = 1'b0;
    localparam DROP   = 1'b1;

    reg        state;
    reg        fresh;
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

    // a fresh block takes its figures from the header unit, later rounds from the router's own
    wire [15:0] header_pairs;
    wire [15:0] header_length;
    wire [13:0] header_beats;
    assign header_pairs = block_pairs[16*parity +: 16];
    assign header_length = block_length[16*parity +: 16];
    assign header_beats = {1'b0, header_length[15:3]} + {13'd0, header_length[2:0] != 3'd0};

    wire [16:0] pairs_now;
    wire [13:0] beats_now;
    wire [15:0] taken_now;
    wire [15:0] length_now;
    wire        offsets_bad_now;
    assign pairs_now = fresh ? {1'b0, header_pairs} : pairs_left;
    assign beats_now = fresh ? header_beats : beats_left;
    assign taken_now = fresh ? 16'd0 : words_taken;
    assign length_now = fresh ? header_length : length;
    assign offsets_bad_now = fresh ? block_offsets_bad[parity] : offsets_bad;

    // round 0 gives a word to every chunk that has one, whatever the contexts report, so it is
    // granted as soon as the header is here and can be held by a context still in the last block.
    // a context that has left the block counts as reported and needs no word. with no pair in the
    // next block it leaves that one too, so it can be two blocks ahead
    wire [CHUNKS-1:0] reported;
    wire [CHUNKS-1:0] needed;
    wire [CHUNKS-1:0] here;
    genvar c;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_report
            wire [1:0] block;
            wire       ahead;
            assign block = context_block[2*c +: 2];
            assign here[c] = block == router_block;
            assign ahead = (block == router_block + 2'd1) | (block == router_block + 2'd2);
            assign reported[c] = fresh | (context_report[c] & here[c]) | ahead;
            assign needed[c] = fresh ? (block_words[32*c + 16*parity +: 16] != 16'd0) : (context_need[c] & here[c]);
        end
    endgenerate

    // the next block's round 0 is granted from its first beat once this block's last beat is at
    // the head of the buffer, so that contexts that finish early start it without waiting for the
    // last rounds here. it takes a cycle with no grant of this block
    wire        next_parity;
    wire [1:0]  next_block;
    wire        next_here;
    wire [15:0] next_pairs;
    wire [15:0] next_length;
    wire [13:0] next_beats;
    wire        ahead_open;
    reg         ahead_done;
    reg  [4:0]  ahead_count;
    assign next_parity = ~parity;
    assign next_block = router_block + 2'd1;
    assign next_here = block_valid[next_parity] & (block_index[2*next_parity +: 2] == next_block);
    assign next_pairs = block_pairs[16*next_parity +: 16];
    assign next_length = block_length[16*next_parity +: 16];
    assign next_beats = {1'b0, next_length[15:3]} + {13'd0, next_length[2:0] != 3'd0};
    assign ahead_open = (state == ROUNDS) & ~fresh & ~ahead_done & (beats_left[13:1] == 13'd0)
                      & ({1'b0, payload_count} > {4'd0, beats_left[0]}) & next_here & ({1'b0, next_pairs} > ROUND);
    assign grant_ahead = ahead_open;

    wire [CHUNKS-1:0] next_needed;
    wire [4:0]        next_count;
    assign next_count = count_ones(next_needed, CHUNKS);
    genvar n;
    generate
        for (n = 0; n < CHUNKS; n = n + 1) begin : g_next
            assign next_needed[n] = block_words[32*n + 16*next_parity +: 16] != 16'd0;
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
    wire       rounds_open;
    assign words_needed = count_ones(needed, CHUNKS);
    assign beats_seen = (payload_count > VIEW_BEATS) ? VIEW_BEATS[2:0] : payload_count[2:0];
    assign words_present = {beats_seen, 3'd0} - {3'd0, word_offset};
    assign rounds_open = (state == ROUNDS) & (~fresh | (block_here & (header_pairs != 16'd0)));

    // a round needs at most a word a chunk and never more than the block has left, so that bound
    // is checked against the words present, from registers, instead of the count of the needs
    wire [15:0] words_remaining;
    wire        words_enough;
    assign words_remaining = length_now - taken_now;
    assign words_enough = ({11'd0, words_present} >= ROUND) | ({10'd0, words_present} >= words_remaining);

    assign grant = rounds_open & ~ahead_open & (&reported) & words_enough;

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

    // a chunk's word is known once every chunk ahead of it has reported, so it is offered before
    // the grant. a context that then finds its need in the decode of its closing pair takes it in
    // its next issue cycle, and the grant does not send it again
    wire [32*CHUNKS-1:0] picked;
    wire [CHUNKS-1:0]    known;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_pick
            wire [4:0] place;
            assign place = count_ones(needed, c);
            assign picked[32*c +: 32] = aligned[32*place +: 32];
            if (c == 0) begin : g_first
                assign known[c] = {1'b0, place} < words_present;
            end else begin : g_later
                assign known[c] = (&reported[c-1:0]) & ({1'b0, place} < words_present);
            end
        end
    endgenerate

    wire [32*CHUNKS-1:0] picked_next;
    wire [255:0]         next_beat;
    assign next_beat = beats_left[0] ? payload_view[511:256] : payload_view[255:0];
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_pick_next
            wire [4:0] place;
            assign place = count_ones(next_needed, c);
            assign picked_next[32*c +: 32] = next_beat[32*place +: 32];
        end
    endgenerate

    reg [CHUNKS-1:0] served;

    integer k;
    always @(posedge clk) begin
        if (reset) begin
            word_valid <= {CHUNKS{1'b0}};
            word_standby <= {CHUNKS{1'b0}};
            word_block <= 2'd0;
            word_data <= {32*CHUNKS{1'b0}};
            served <= {CHUNKS{1'b0}};
        end else begin
            word_block <= ahead_open ? next_block : router_block;
            for (k = 0; k < CHUNKS; k = k + 1) begin
                word_valid[k] <= (grant & needed[k] & ~served[k] & ~context_took[k]) | (ahead_open & next_needed[k]);
                word_standby[k] <= (state == ROUNDS) & ~fresh & ~grant & ~ahead_open & here[k] & known[k] & ~served[k] & ~context_took[k];
                served[k] <= ~grant & (served[k] | context_took[k]);
                word_data[32*k +: 32] <= ahead_open ? picked_next[32*k +: 32] : picked[32*k +: 32];
            end
        end
    end

    // round walk. the last grant also frees the rest of its beat, so that the next block's first
    // beat is at the head of the buffer in the following cycle
    wire [4:0]  offset_after;
    wire [15:0] taken_after;
    wire [1:0]  beats_used;
    wire [13:0] beats_after;
    assign offset_after = {2'd0, word_offset} + words_needed;
    assign taken_after = taken_now + {11'd0, words_needed};

    // the beats that a grant frees, counted whether or not the grant comes, so that the grant
    // only selects the outcome; the last round also frees the rest of its beat
    wire last_round;
    assign last_round = pairs_now <= ROUND;

    generate
        if (CHUNKS <= 8) begin : g_one_beat
            assign beats_used = {1'b0, offset_after[3] | offset_after[4]} + {1'b0, last_round & (offset_after[2:0] != 3'd0)};
        end else begin : g_two_beats
            assign beats_used = offset_after[4:3] + {1'b0, last_round & (offset_after[2:0] != 3'd0)};
        end
    endgenerate
    assign beats_after = beats_now - {12'd0, beats_used};
    assign grant_last = grant & last_round;

    wire drop_beat;
    assign drop_beat = (state == DROP) & (beats_left != 14'd0) & (payload_count != 4'd0);

    // moving on to the next block, with its round 0 done when it was granted ahead. a round 0 that
    // used a whole beat frees that beat as well
    wire moving;
    wire ahead_full;
    assign moving = (grant_last & (beats_after == 14'd0)) | ((state == DROP) & (beats_left == 14'd0));
    assign ahead_full = ahead_done & (ahead_count == 5'd8);

    always @(*) begin
        payload_pop = 2'd0;
        if (grant) begin
            payload_pop = beats_used + {1'b0, moving & ahead_full};
        end else if (drop_beat) begin
            payload_pop = 2'd1;
        end else if (moving) begin
            payload_pop = {1'b0, ahead_full};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state <= ROUNDS;
            fresh <= 1'b1;
            router_block <= 2'd0;
            pairs_left <= 17'd0;
            word_offset <= 3'd0;
            beats_left <= 14'd0;
            words_taken <= 16'd0;
            length <= 16'd0;
            offsets_bad <= 1'b0;
            length_error <= 1'b0;
            ahead_done <= 1'b0;
            ahead_count <= 5'd0;
        end else begin
            length_error <= 1'b0;
            if (ahead_open) begin
                ahead_done <= 1'b1;
                ahead_count <= next_count;
            end
            if (state == ROUNDS) begin
                if (fresh & block_here & (header_pairs == 16'd0)) begin
                    // no pair: the payload is dropped
                    fresh <= 1'b0;
                    state <= DROP;
                    beats_left <= header_beats;
                    length_error <= (header_length != 16'd0) & ~block_offsets_bad[parity];
                end else if (grant) begin
                    fresh <= 1'b0;
                    pairs_left <= pairs_now - ROUND;
                    word_offset <= grant_last ? 3'd0 : offset_after[2:0];
                    beats_left <= beats_after;
                    words_taken <= taken_after;
                    length <= length_now;
                    offsets_bad <= offsets_bad_now;
                    if (grant_last) begin
                        length_error <= (words_remaining != {11'd0, words_needed}) & ~offsets_bad_now;
                        if (beats_after != 14'd0) begin
                            state <= DROP;
                        end
                    end
                end
            end else if ((beats_left != 14'd0) & (payload_count != 4'd0)) begin
                beats_left <= beats_left - 14'd1;
                word_offset <= 3'd0;
            end
            if (moving) begin
                state <= ROUNDS;
                router_block <= next_block;
                ahead_done <= 1'b0;
                fresh <= ~ahead_done;
                word_offset <= ahead_done ? ahead_count[2:0] : 3'd0;
                pairs_left <= {1'b0, next_pairs} - ROUND;
                words_taken <= {11'd0, ahead_count};
                beats_left <= next_beats - {13'd0, ahead_full};
                length <= next_length;
                offsets_bad <= block_offsets_bad[next_parity];
            end
        end
    end

endmodule
