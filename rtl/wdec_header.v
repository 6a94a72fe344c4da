module wdec_header #(
    parameter CHUNKS = 8
) (
    input  wire                   clk,
    input  wire                   reset,

    input  wire                   header_valid,
    input  wire [231:0]           header_data,
    output reg                    hdr_ready,

    output wire                   build_start,
    output wire [63:0]            build_lengths,
    output wire                   build_parity,
    input  wire                   build_busy,
    input  wire                   build_done,
    input  wire                   build_done_parity,

    input  wire [1:0]             router_block,
    input  wire [1:0]             packer_block,
    input  wire [2*CHUNKS-1:0]    context_block,

    output reg  [1:0]             block_valid,
    output reg  [3:0]             block_index,
    output reg  [1:0]             block_built,
    output reg  [1:0]             block_offsets_bad,
    output wire [1:0]             block_empty,
    output wire [31:0]            block_pairs,
    output wire [31:0]            block_length,
    output reg  [32*CHUNKS-1:0]   block_words,
    output reg  [32*CHUNKS-1:0]   block_symbols,
    output wire [255:0]           block_codebook,

    output reg                    offsets_error,
    output wire                   busy
);

    localparam [15:0] ROUND = CHUNKS[15:0];

    // header beats and the block counter of the next header
    reg        second_beat;
    reg [1:0]  header_block;
    reg        token_pending;

    wire parity;
    wire first_arrives;
    wire second_arrives;
    assign parity = header_block[0];
    assign first_arrives = header_valid & ~second_beat;
    assign second_arrives = header_valid & second_beat;

    assign build_start = first_arrives;
    assign build_lengths = header_data[199:136];
    assign build_parity = parity;

    // fields kept by parity
    reg [15:0]  weights [0:1];
    reg [15:0]  length [0:1];
    reg [127:0] codebook [0:1];

    always @(posedge clk) begin
        if (reset) begin
            weights[0] <= 16'd0;
            weights[1] <= 16'd0;
            length[0] <= 16'd0;
            length[1] <= 16'd0;
            codebook[0] <= 128'd0;
            codebook[1] <= 128'd0;
        end else if (first_arrives) begin
            weights[parity] <= header_data[231:216];
            length[parity] <= header_data[215:200];
            codebook[parity] <= header_data[135:8];
        end
    end

    wire [16:0] pairs_wide [0:1];
    assign pairs_wide[0] = ({1'b0, weights[0]} + 17'd1) >> 1;
    assign pairs_wide[1] = ({1'b0, weights[1]} + 17'd1) >> 1;

    assign block_pairs = {pairs_wide[1][15:0], pairs_wide[0][15:0]};
    assign block_length = {length[1], length[0]};
    assign block_codebook = {codebook[1], codebook[0]};
    assign block_empty = {weights[1] == 16'd0, weights[0] == 16'd0};

    // rounds of the arriving block, of which only the last may be partly filled
    // with M = P - 1 the last round is M div C, its pairs M mod C + 1 and its rotation the last
    // round mod C, so that a single decrement of N leads the chain
    wire [16:0] pairs;
    wire [15:0] pairs_less;
    wire [15:0] last_round;
    wire [15:0] last_index;
    wire [15:0] last_shift;
    wire        odd;
    assign pairs = pairs_wide[parity];
    assign odd = weights[parity][0];
    assign pairs_less = (weights[parity] - 16'd1) >> 1;
    assign last_round = pairs_less / ROUND;
    assign last_index = pairs_less % ROUND;
    assign last_shift = last_round % ROUND;

    // chunk word counts from the offsets
    wire [16*CHUNKS-1:0] offset;
    assign offset = header_data[16*CHUNKS-1:0];

    wire [CHUNKS-1:0] offset_order;
    wire              offsets_bad;

    genvar c;
    generate
        for (c = 0; c < CHUNKS; c = c + 1) begin : g_chunk
            if (c < CHUNKS - 1) begin : g_inner
                assign offset_order[c] = offset[16*(c+1) +: 16] < offset[16*c +: 16];
            end else begin : g_outer
                assign offset_order[c] = offset[16*c +: 16] > length[parity];
            end
        end
    endgenerate

    assign offsets_bad = (offset[15:0] != 16'd0) | (|offset_order);

    integer k;
    reg [15:0] words_next [0:CHUNKS-1];
    reg [15:0] symbols_next [0:CHUNKS-1];
    reg [15:0] place;
    reg [1:0]  last_symbols;

    always @(*) begin
        for (k = 0; k < CHUNKS; k = k + 1) begin
            if (offsets_bad) begin
                words_next[k] = 16'd0;
            end else if (k < CHUNKS - 1) begin
                words_next[k] = offset[16*(k+1) +: 16] - offset[16*k +: 16];
            end else begin
                words_next[k] = length[parity] - offset[16*k +: 16];
            end
            place = (k[15:0] + ROUND - last_shift) % ROUND;
            if (place > last_index) begin
                last_symbols = 2'd0;
            end else if (odd & (place == last_index)) begin
                last_symbols = 2'd1;
            end else begin
                last_symbols = 2'd2;
            end
            if (pairs == 17'd0) begin
                symbols_next[k] = 16'd0;
            end else begin
                symbols_next[k] = {last_round[14:0], 1'b0} + {14'd0, last_symbols};
            end
        end
    end

    wire [1:0] block_finished;

    // block table
    integer b;
    always @(posedge clk) begin
        if (reset) begin
            second_beat <= 1'b0;
            header_block <= 2'd0;
            block_valid <= 2'd0;
            block_index <= 4'd0;
            block_built <= 2'd0;
            block_offsets_bad <= 2'd0;
            block_words <= {32*CHUNKS{1'b0}};
            block_symbols <= {32*CHUNKS{1'b0}};
            offsets_error <= 1'b0;
        end else begin
            offsets_error <= second_arrives & offsets_bad;
            if (first_arrives) begin
                second_beat <= 1'b1;
            end
            if (second_arrives) begin
                second_beat <= 1'b0;
                header_block <= header_block + 2'd1;
                block_valid[parity] <= 1'b1;
                // a block with no pair can be freed while its table is still written, and the
                // flag that such a late build leaves must not pass to the new block
                block_built[parity] <= 1'b0;
                block_offsets_bad[parity] <= offsets_bad;

                // constant part-selects only: a select offset by parity reads back wrongly
                // from a netlist in some simulators
                if (parity) begin
                    block_index[3:2] <= header_block;
                    for (b = 0; b < CHUNKS; b = b + 1) begin
                        block_words[32*b + 16 +: 16] <= words_next[b];
                        block_symbols[32*b + 16 +: 16] <= symbols_next[b];
                    end
                end else begin
                    block_index[1:0] <= header_block;
                    for (b = 0; b < CHUNKS; b = b + 1) begin
                        block_words[32*b +: 16] <= words_next[b];
                        block_symbols[32*b +: 16] <= symbols_next[b];
                    end
                end
            end
            if (build_done) begin
                block_built[build_done_parity] <= 1'b1;
            end
            for (b = 0; b < 2; b = b + 1) begin
                if (block_finished[b]) begin
                    block_valid[b] <= 1'b0;
                    block_built[b] <= 1'b0;
                end
            end
        end
    end

    // a block is finished when the router, every context and the packer are one or two blocks past it.
    // a unit can wait two blocks ahead, because the header of that block is only taken after this one is freed
    function past;
        input [1:0] unit;
        input [1:0] index;
        reg   [1:0] distance;
        begin
            distance = unit - index;
            past = (distance == 2'd1) | (distance == 2'd2);
        end
    endfunction


    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_free
            wire [1:0]        index;
            wire [CHUNKS-1:0] contexts_past;
            assign index = block_index[2*p +: 2];
            for (c = 0; c < CHUNKS; c = c + 1) begin : g_past
                assign contexts_past[c] = past(context_block[2*c +: 2], index);
            end
            assign block_finished[p] = block_valid[p] & past(router_block, index) & past(packer_block, index) & (&contexts_past);
        end
    endgenerate

    // header token
    wire token_allowed;
    assign token_allowed = ~token_pending & ~hdr_ready & ~second_beat & ~build_busy & ~block_valid[parity] & ~header_valid;

    always @(posedge clk) begin
        if (reset) begin
            hdr_ready <= 1'b0;
            token_pending <= 1'b0;
        end else begin
            hdr_ready <= token_allowed;
            if (hdr_ready) begin
                token_pending <= 1'b1;
            end else if (first_arrives) begin
                token_pending <= 1'b0;
            end
        end
    end

    assign busy = second_beat;

endmodule
