module wdec_packer #(
    parameter CHUNKS = 8
) (
    input  wire                   clk,
    input  wire                   reset,
    // a copy of reset from the same register stage that closes the port alone
    input  wire                   port_reset,

    input  wire [1:0]             block_valid,
    input  wire [3:0]             block_index,
    input  wire [31:0]            block_pairs,

    input  wire [CHUNKS-1:0]      pair_valid,
    input  wire [CHUNKS-1:0]      pair_queued,
    input  wire [16*CHUNKS-1:0]   pair_data,
    output wire [CHUNKS-1:0]      pop,
    output wire [CHUNKS-1:0]      pop_held,
    output reg  [1:0]             packer_block,

    output wire                   out_valid,
    input  wire                   out_ready,
    output wire [127:0]           out_data,
    output wire                   empty
);

    localparam [16:0] ROUND = CHUNKS[16:0];

    reg        active;
    reg [16:0] pairs_left;
    reg [3:0]  rotation;

    wire parity;
    wire here;
    assign parity = packer_block[0];
    assign here = block_valid[parity] & (block_index[2*parity +: 2] == packer_block);

    // place j of round r takes the pair of chunk (j + r) mod C
    wire [CHUNKS-1:0] place_used;
    wire [CHUNKS-1:0] place_ready;
    wire [16*CHUNKS-1:0] places;
    wire [CHUNKS-1:0] chunk_used;

    genvar j;
    generate
        for (j = 0; j < CHUNKS; j = j + 1) begin : g_place
            wire [16:0] chunk;
            wire [16:0] sum;
            assign sum = j + {13'd0, rotation};
            assign chunk = (sum >= ROUND) ? sum - ROUND : sum;
            assign place_used[j] = pairs_left > j;
            assign place_ready[j] = ~place_used[j] | (|(pair_valid & ({{CHUNKS-1{1'b0}}, 1'b1} << chunk)));
            assign places[16*j +: 16] = place_used[j] ? pair_data[16*chunk +: 16] : 16'd0;

            wire [16:0] place;
            wire [16:0] difference;
            assign difference = j + ROUND - {13'd0, rotation};
            assign place = (difference >= ROUND) ? difference - ROUND : difference;
            assign chunk_used[j] = pairs_left > place;
        end
    endgenerate

    // two-entry output buffer
    reg         head_valid;
    reg [127:0] head_data;
    reg         spare_valid;
    reg [127:0] spare_data;

    wire send;
    wire write;
    wire room;
    wire [127:0] beat;
    assign room = ~spare_valid;
    assign pop = {CHUNKS{send}} & chunk_used;

    // a beat of eight pairs is one round of eight, or two rounds of four joined in a half-beat
    // register. a block that ends on its first round writes that half alone, so that a beat
    // never holds two blocks
    generate
        if (CHUNKS == 8) begin : g_round
            assign send = active & room & (&place_ready);
            assign write = send;
            assign beat = places;
            assign pop_held = pop;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [CHUNKS-1:0] unused_queued;
            assign unused_queued = pair_queued;
            /* verilator lint_on UNUSEDSIGNAL */
        end else begin : g_join
            reg                 half_valid;
            reg [16*CHUNKS-1:0] half_data;
            wire [127:0]        joined;
            wire [127:0]        alone;

            wire closing;
            assign closing = half_valid | (pairs_left <= ROUND);
            assign send = active & (room | ~closing) & (&place_ready);
            assign write = send & closing;
            assign joined = {places, half_data};
            assign alone = {{16*CHUNKS{1'b0}}, places};
            assign beat = half_valid ? joined : alone;

            // the same round taken from queued pairs alone, for the contexts' room count
            wire [CHUNKS-1:0] held_ready;
            for (j = 0; j < CHUNKS; j = j + 1) begin : g_held
                assign held_ready[j] = ~chunk_used[j] | pair_queued[j];
            end
            assign pop_held = {CHUNKS{active & (room | ~closing) & (&held_ready)}} & chunk_used;

            always @(posedge clk) begin
                if (reset) begin
                    half_valid <= 1'b0;
                    half_data <= {16*CHUNKS{1'b0}};
                end else if (send) begin
                    half_valid <= ~closing;
                    half_data <= places;
                end
            end
        end
    endgenerate

    wire taken;
    assign taken = head_valid & out_ready;

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            packer_block <= 2'd0;
            pairs_left <= 17'd0;
            rotation <= 4'd0;
        end else if (~active) begin
            if (here) begin
                pairs_left <= {1'b0, block_pairs[16*parity +: 16]};
                rotation <= 4'd0;
                if (block_pairs[16*parity +: 16] == 16'd0) begin
                    packer_block <= packer_block + 2'd1;
                end else begin
                    active <= 1'b1;
                end
            end
        end else if (send) begin
            pairs_left <= pairs_left - ROUND;
            rotation <= (rotation == ROUND[3:0] - 4'd1) ? 4'd0 : rotation + 4'd1;
            if (pairs_left <= ROUND) begin
                active <= 1'b0;
                packer_block <= packer_block + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            head_data <= 128'd0;
            spare_valid <= 1'b0;
            spare_data <= 128'd0;
        end else begin
            if (~head_valid | taken) begin
                if (spare_valid) begin
                    head_valid <= 1'b1;
                    head_data <= spare_data;
                    spare_valid <= write;
                    spare_data <= beat;
                end else begin
                    head_valid <= write;
                    head_data <= beat;
                end
            end else if (write) begin
                spare_valid <= 1'b1;
                spare_data <= beat;
            end
        end
    end

    // the port is closed in every cycle in which the partition's registers sample the reset
    assign out_valid = head_valid & ~port_reset;
    assign out_data = head_data;
    assign empty = ~head_valid & ~spare_valid;

endmodule
