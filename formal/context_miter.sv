// a context and the word router, connected as in the partition
module context_side #(
    parameter CHUNK = 5,
    parameter CHUNKS = 8,
    parameter MUTANT = 0
) (
    input  wire         clk,
    input  wire         lane_clk,
    input  wire         reset,

    input  wire [1:0]   block_valid,
    input  wire [3:0]   block_index,
    input  wire [1:0]   block_built,
    input  wire [1:0]   block_empty,
    input  wire [1:0]   block_offsets_bad,
    input  wire [31:0]  block_pairs,
    input  wire [31:0]  block_length,
    input  wire [255:0] block_words,
    input  wire [31:0]  block_symbols,

    input  wire [3:0]   payload_count,
    input  wire [511:0] payload_view,
    output wire [1:0]   payload_pop,

    input  wire [7:0]   others_report,
    input  wire [7:0]   others_need,
    input  wire [7:0]   others_took,
    input  wire [15:0]  others_block,

    input  wire         decode_step,
    input  wire         read_valid,
    input  wire [31:0]  entry,
    input  wire         pop,
    input  wire         pop_held,

    output wire         grant,
    output wire         grant_last,
    output wire         grant_ahead,
    output wire [1:0]   router_block,
    output wire [7:0]   word_valid,
    output wire [7:0]   word_standby,
    output wire [1:0]   word_block,
    output wire [255:0] word_data,
    output wire         length_error,

    output wire [7:0]   window,
    output wire         issue,
    output wire         parity,
    output wire [1:0]   block,
    output wire         report,
    output wire         need,
    output wire         took,
    output wire         head_valid,
    output wire         head_queued,
    output wire [9:0]   head,
    output wire         overrun
);

    localparam FLOW_THROUGH = (CHUNKS < 8) ? 1 : 0;

    wire [7:0]  context_report;
    wire [7:0]  context_need;
    wire [7:0]  context_took;
    wire [15:0] context_block;
    assign context_report = (others_report & ~(8'd1 << CHUNK)) | ({7'd0, report} << CHUNK);
    assign context_need = (others_need & ~(8'd1 << CHUNK)) | ({7'd0, need} << CHUNK);
    assign context_took = (others_took & ~(8'd1 << CHUNK)) | ({7'd0, took} << CHUNK);
    assign context_block = (others_block & ~(16'd3 << (2 * CHUNK))) | ({14'd0, block} << (2 * CHUNK));

    wire [CHUNKS-1:0]    chunk_valid;
    wire [CHUNKS-1:0]    chunk_standby;
    wire [32*CHUNKS-1:0] chunk_data;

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
        .block_words       (block_words[32*CHUNKS-1:0]),
        .context_report    (context_report[CHUNKS-1:0]),
        .context_need      (context_need[CHUNKS-1:0]),
        .context_took      (context_took[CHUNKS-1:0]),
        .context_block     (context_block[2*CHUNKS-1:0]),
        .grant             (grant),
        .grant_last        (grant_last),
        .grant_ahead       (grant_ahead),
        .router_block      (router_block),
        .word_valid        (chunk_valid),
        .word_standby      (chunk_standby),
        .word_block        (word_block),
        .word_data         (chunk_data),
        .length_error      (length_error)
    );

    assign word_valid = {{(8-CHUNKS){1'b0}}, chunk_valid};
    assign word_standby = {{(8-CHUNKS){1'b0}}, chunk_standby};
    assign word_data = {{(256-32*CHUNKS){1'b0}}, chunk_data};

    generate
        if (MUTANT) begin : g_mutant
            wdec_context_mutant #(
                .QUEUE        (5),
                .BITS_DEPTH   (6),
                .FLOW_THROUGH (FLOW_THROUGH)
            ) u_context (
                .clk               (lane_clk),
                .reset             (reset),
                .block_valid       (block_valid),
                .block_index       (block_index),
                .block_built       (block_built),
                .block_empty       (block_empty),
                .block_offsets_bad (block_offsets_bad),
                .block_words       (block_words[32*CHUNK +: 32]),
                .block_symbols     (block_symbols),
                .decode_step       (decode_step),
                .read_valid        (read_valid),
                .entry             (entry),
                .window            (window),
                .issue             (issue),
                .parity            (parity),
                .router_block      (router_block),
                .grant             (grant),
                .grant_last        (grant_last),
                .grant_ahead       (grant_ahead),
                .word_valid        (word_valid[CHUNK]),
                .word_standby      (word_standby[CHUNK]),
                .word_block        (word_block),
                .word_data         (word_data[32*CHUNK +: 32]),
                .block             (block),
                .report            (report),
                .need              (need),
                .took              (took),
                .pop               (pop),
                .pop_held          (pop_held),
                .head_valid        (head_valid),
                .head_queued       (head_queued),
                .head              (head),
                .overrun           (overrun)
            );
        end else begin : g_original
            wdec_context #(
                .QUEUE        (5),
                .BITS_DEPTH   (6),
                .FLOW_THROUGH (FLOW_THROUGH)
            ) u_context (
                .clk               (lane_clk),
                .reset             (reset),
                .block_valid       (block_valid),
                .block_index       (block_index),
                .block_built       (block_built),
                .block_empty       (block_empty),
                .block_offsets_bad (block_offsets_bad),
                .block_words       (block_words[32*CHUNK +: 32]),
                .block_symbols     (block_symbols),
                .decode_step       (decode_step),
                .read_valid        (read_valid),
                .entry             (entry),
                .window            (window),
                .issue             (issue),
                .parity            (parity),
                .router_block      (router_block),
                .grant             (grant),
                .grant_last        (grant_last),
                .grant_ahead       (grant_ahead),
                .word_valid        (word_valid[CHUNK]),
                .word_standby      (word_standby[CHUNK]),
                .word_block        (word_block),
                .word_data         (word_data[32*CHUNK +: 32]),
                .block             (block),
                .report            (report),
                .need              (need),
                .took              (took),
                .pop               (pop),
                .pop_held          (pop_held),
                .head_valid        (head_valid),
                .head_queued       (head_queued),
                .head              (head),
                .overrun           (overrun)
            );
        end
    endgenerate

endmodule

module context_miter #(
    parameter CHUNK = 5,
    parameter CHUNKS = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,

    input  wire [1:0]   block_valid,
    input  wire [3:0]   block_index,
    input  wire [1:0]   block_built,
    input  wire [1:0]   block_empty,
    input  wire [1:0]   block_offsets_bad,
    input  wire [31:0]  block_pairs,
    input  wire [31:0]  block_length,
    input  wire [255:0] block_words,
    input  wire [31:0]  block_symbols,

    input  wire [3:0]   payload_count,
    input  wire [511:0] payload_view,

    input  wire [7:0]   others_report,
    input  wire [7:0]   others_need,
    input  wire [7:0]   others_took,
    input  wire [15:0]  others_block,

    input  wire         decode_step,
    input  wire         read_valid,
    input  wire [31:0]  entry,
    input  wire         pop,
    input  wire         pop_held
);

    // the lane's clock gate (wdec_clock_gate): open while a block is held, in reset or in test
    // mode, with its enable latched while the clock is low
    reg  lane_open;
    wire lane_clk;
    always_latch begin
        if (!clk) begin
            lane_open = (|block_valid) | reset | test_mode;
        end
    end
    assign lane_clk = clk & lane_open;

    wire [1:0]   payload_pop     [0:1];
    wire         grant           [0:1];
    wire         grant_last      [0:1];
    wire         grant_ahead     [0:1];
    wire [1:0]   router_block    [0:1];
    wire [7:0]   word_valid      [0:1];
    wire [7:0]   word_standby    [0:1];
    wire [1:0]   word_block      [0:1];
    wire [255:0] word_data       [0:1];
    wire         length_error    [0:1];
    wire [7:0]   window          [0:1];
    wire         issue           [0:1];
    wire         parity          [0:1];
    wire [1:0]   block           [0:1];
    wire         report          [0:1];
    wire         need            [0:1];
    wire         took            [0:1];
    wire         head_valid      [0:1];
    wire         head_queued     [0:1];
    wire [9:0]   head            [0:1];
    wire         overrun         [0:1];

`ifdef MITER
    localparam SIDES = 2;
`elsif DIFFERS
    localparam SIDES = 2;
`else
    localparam SIDES = 1;
`endif

    genvar s;
    generate
        for (s = 0; s < SIDES; s = s + 1) begin : g_side
            // the packer's pop of queued pairs alone is a pop of a queued head
            wire side_pop_held;
            assign side_pop_held = pop_held & pop & head_queued[s];

            context_side #(
                .CHUNK  (CHUNK),
                .CHUNKS (CHUNKS),
                .MUTANT (s)
            ) u_side (
                .clk               (clk),
                .lane_clk          (lane_clk),
                .reset             (reset),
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
                .payload_pop       (payload_pop[s]),
                .others_report     (others_report),
                .others_need       (others_need),
                .others_took       (others_took),
                .others_block      (others_block),
                .decode_step       (decode_step),
                .read_valid        (read_valid),
                .entry             (entry),
                .pop               (pop),
                .pop_held          (side_pop_held),
                .grant             (grant[s]),
                .grant_last        (grant_last[s]),
                .grant_ahead       (grant_ahead[s]),
                .router_block      (router_block[s]),
                .word_valid        (word_valid[s]),
                .word_standby      (word_standby[s]),
                .word_block        (word_block[s]),
                .word_data         (word_data[s]),
                .length_error      (length_error[s]),
                .window            (window[s]),
                .issue             (issue[s]),
                .parity            (parity[s]),
                .block             (block[s]),
                .report            (report[s]),
                .need              (need[s]),
                .took              (took[s]),
                .head_valid        (head_valid[s]),
                .head_queued       (head_queued[s]),
                .head              (head[s]),
                .overrun           (overrun[s])
            );
        end
    endgenerate

    // checks start with the first reset edge
    reg checking = 1'b0;
    always @(posedge clk) begin
        if (reset) begin
            checking <= 1'b1;
        end
    end

    always @(*) begin
        if (!checking) begin
            assume (reset);
        end
    end

    // one or two blocks past, as wdec_header counts it
    function distance_past;
        input [1:0] unit;
        input [1:0] index;
        reg   [1:0] distance;
        begin
            distance = unit - index;
            distance_past = (distance == 2'd1) | (distance == 2'd2);
        end
    endfunction

    wire [1:0] freeable;
    assign freeable[0] = distance_past(router_block[0], block_index[1:0]) & distance_past(block[0], block_index[1:0]);
    assign freeable[1] = distance_past(router_block[0], block_index[3:2]) & distance_past(block[0], block_index[3:2]);

    // last cycle's slots
    reg         reset_before;
    reg [1:0]   valid_before;
    reg [3:0]   index_before;
    reg [1:0]   freeable_before;
    reg [1:0]   empty_before;
    reg [1:0]   offsets_bad_before;
    reg [31:0]  pairs_before;
    reg [31:0]  length_before;
    reg [255:0] words_before;
    reg [31:0]  symbols_before;
    always @(posedge clk) begin
        reset_before <= reset;
        valid_before <= block_valid;
        index_before <= block_index;
        freeable_before <= freeable;
        empty_before <= block_empty;
        offsets_bad_before <= block_offsets_bad;
        pairs_before <= block_pairs;
        length_before <= block_length;
        words_before <= block_words;
        symbols_before <= block_symbols;
    end

    // last cycle of the lane's own clock
    reg step_before;
    reg issue_before;
    reg lane_reset_before;
    always @(posedge lane_clk) begin
        step_before <= decode_step;
        issue_before <= issue[0];
        lane_reset_before <= reset;
    end

    localparam ROUND_SHIFT = (CHUNKS == 8) ? 3 : 2;

    wire [15:0] rounds_less [0:1];
    assign rounds_less[0] = (block_pairs[15:0] - 16'd1) >> ROUND_SHIFT;
    assign rounds_less[1] = (block_pairs[31:16] - 16'd1) >> ROUND_SHIFT;

    // what the partition guarantees the router and the context
    integer p;
    integer c;
    always @(*) begin
        if (checking) begin
            // wdec_header resets with the register that resets the router and the lanes
            if (reset_before) begin
                assume (block_valid == 2'd0);
            end
`ifdef OPEN_SLOTS
            // a plain stream, which shortens the search for a trace
            assume (others_report == 8'hff && others_need == 8'd0 && others_took == 8'd0);
            assume (others_block == {8{router_block[0]}});
            assume (block_length == 32'd0 && block_offsets_bad == 2'd0 && block_built == 2'b11);
`else
            // spec Blocks in flight: a block keeps its slot until the router and every context
            // are one or two blocks past it (wdec_header block_finished)
            for (p = 0; p < 2; p = p + 1) begin
                if (!reset_before && valid_before[p] && !freeable_before[p]) begin
                    assume (block_valid[p]);
                end
            end
`endif
            for (p = 0; p < 2; p = p + 1) begin
                // wdec_header writes a slot only while it is free, with a block of its parity
                if (!reset_before && valid_before[p] && block_valid[p]) begin
                    assume (block_index[2*p +: 2] == index_before[2*p +: 2]);
                    assume (block_empty[p] == empty_before[p]);
                    assume (block_offsets_bad[p] == offsets_bad_before[p]);
                    assume (block_pairs[16*p +: 16] == pairs_before[16*p +: 16]);
                    assume (block_length[16*p +: 16] == length_before[16*p +: 16]);
                    assume (block_symbols[16*p +: 16] == symbols_before[16*p +: 16]);
                    for (c = 0; c < 8; c = c + 1) begin
                        assume (block_words[32*c + 16*p +: 16] == words_before[32*c + 16*p +: 16]);
                    end
                end
                if (block_valid[p]) begin
                    assume (block_index[2*p] == p[0]);
`ifndef OPEN_HEADER
                    // wdec_header: N = 0 sets the empty flag and gives no pair, and a chunk holds
                    // 2 (P - 1) div C symbols and 0, 1 or 2 more
                    assume (block_empty[p] == (block_pairs[16*p +: 16] == 16'd0));
`ifndef OPEN_PAIRS
                    // P = (N + 1) div 2 of a 16-bit N
                    assume (block_pairs[16*p +: 16] <= 16'd32768);
`endif
                    if (block_pairs[16*p +: 16] == 16'd0) begin
                        assume (block_symbols[16*p +: 16] == 16'd0);
                    end else begin
                        assume (block_symbols[16*p +: 16] >= rounds_less[p] * 2
                                && block_symbols[16*p +: 16] <= rounds_less[p] * 2 + 16'd2);
                    end
`endif
                end
            end
            // spec Context: the lane issues for its two contexts in turn (wdec_lane phase)
            if (!lane_reset_before) begin
                assume (decode_step != step_before);
            end
            // spec Context: read data comes in the decode cycle after the context's own issue
            if (read_valid) begin
                assume (decode_step && issue_before && !lane_reset_before);
            end
        end
    end

`define ORIGINAL g_side[0].u_side.g_original.u_context
`define MUTANT g_side[1].u_side.g_mutant.u_context
`define ROUTER g_side[0].u_side.u_router
`define ROUTER_MUTANT g_side[1].u_side.u_router

    // a block whose header stays in its slot in this cycle
    function slot_of;
        input [1:0] index;
        begin
            slot_of = !reset_before && valid_before[index[0]] && !freeable_before[index[0]]
                      && index_before[2*index[0] +: 2] == index;
        end
    endfunction

    function header_before;
        input [1:0] index;
        begin
            header_before = valid_before[index[0]] && index_before[2*index[0] +: 2] == index;
        end
    endfunction

    // the router after a block's last grant: dropping the rest of the block, or one or two blocks
    // on and unable to come back while the block is held
    function away_from;
        input [1:0] index;
        begin
            away_from = (router_block[0] == index && `ROUTER.state == 1'b1)
                        || (router_block[0] == index + 2'd1 && !`ROUTER.ahead_done)
                        || (router_block[0] == index + 2'd2 && !`ROUTER.ahead_done && `ROUTER.fresh
                            && `ROUTER.state == 1'b0);
        end
    endfunction

    wire [1:0] held_block;
    wire       router_inside;
    assign held_block = `ORIGINAL.block;
    assign router_inside = `ROUTER.state == 1'b0 && !`ROUTER.fresh;

`ifdef LEMMAS
    // the context's own block and a round 0 granted ahead keep their slots
    integer q;
    always @(*) begin
        if (checking) begin
            if (!reset_before) begin
                assert (`ORIGINAL.header_here == {header_before(held_block + 2'd1), header_before(held_block)});
            end
            if (`ORIGINAL.active) begin
                assert (slot_of(held_block));
            end
            if (`ORIGINAL.next_granted) begin
                assert (slot_of(`ORIGINAL.target));
            end
            for (q = 0; q < 2; q = q + 1) begin
                if (!reset_before && valid_before[q] && freeable_before[q]) begin
                    assert (distance_past(held_block, index_before[2*q +: 2]));
                end
            end
            if (router_inside) begin
                assert (header_before(router_block[0]) && !block_empty[router_block[0][0]]);
            end
            if (`ROUTER.ahead_done) begin
                assert (header_before(router_block[0] + 2'd1) && !block_empty[!router_block[0][0]]);
            end
        end
    end
`endif

`ifdef MITER
    // what the lanes, the packer and the status see of each side
    integer k;
    always @(*) begin
        if (checking) begin
            assert (payload_pop[0] == payload_pop[1]);
            assert (grant[0] == grant[1]);
            assert (grant_last[0] == grant_last[1]);
            assert (grant_ahead[0] == grant_ahead[1]);
            assert (router_block[0] == router_block[1]);
            assert (word_valid[0] == word_valid[1]);
            assert (word_standby[0] == word_standby[1]);
            assert (word_block[0] == word_block[1]);
            assert (length_error[0] == length_error[1]);
            assert (issue[0] == issue[1]);
            assert (parity[0] == parity[1]);
            assert (block[0] == block[1]);
            assert (head_valid[0] == head_valid[1]);
            assert (overrun[0] == overrun[1]);
`ifndef CONTROL
            // a context takes a word only with its valid or standby flag
            for (k = 0; k < 8; k = k + 1) begin
                if (word_valid[0][k] || word_standby[0][k]) begin
                    assert (word_data[0][32*k +: 32] == word_data[1][32*k +: 32]);
                end
            end
            assert (window[0] == window[1]);
            assert (head[0] == head[1]);
`endif
`ifdef PORTS
            assert (report[0] == report[1]);
            assert (need[0] == need[1]);
            assert (took[0] == took[1]);
`endif
        end
    end

    wire ready_differs;
    wire early_differs;
    assign ready_differs = `ORIGINAL.ready != `MUTANT.ready;
    assign early_differs = `ORIGINAL.early_need != `MUTANT.early_need || `ORIGINAL.early_base != `MUTANT.early_base;

`ifdef LEMMAS
`define SAME(name) assert (`ORIGINAL.name == `MUTANT.name);
`define SAME_ROUTER(name) assert (`ROUTER.name == `ROUTER_MUTANT.name);
    // every register but those named below is equal on both sides
    integer n;
    always @(*) begin
        if (checking) begin
            `SAME_ROUTER(state)
            `SAME_ROUTER(fresh)
            `SAME_ROUTER(router_block)
            `SAME_ROUTER(pairs_left)
            `SAME_ROUTER(word_offset)
            `SAME_ROUTER(beats_left)
            `SAME_ROUTER(words_taken)
            `SAME_ROUTER(length)
            `SAME_ROUTER(offsets_bad)
            `SAME_ROUTER(length_error)
            `SAME_ROUTER(ahead_done)
            `SAME_ROUTER(ahead_count)
            `SAME_ROUTER(word_valid)
            `SAME_ROUTER(word_standby)
            `SAME_ROUTER(word_block)
            `SAME_ROUTER(served)
            // the words of later chunks are placed by this chunk's need
            `SAME_ROUTER(word_data[32*CHUNK+31:0])

            `SAME(active)
            `SAME(block)
            `SAME(header_here)
            `SAME(words_none)
            `SAME(words_one)
            `SAME(symbols_none)
            `SAME(buffer)
            `SAME(shift_pending)
            `SAME(fill)
            `SAME(fill_at_least)
            `SAME(words_left)
            `SAME(symbols_left)
            `SAME(allow)
            `SAME(final_symbol)
            `SAME(decoded_valid)
            `SAME(decoded_take)
            `SAME(decoded_symbol)
            `SAME(decoded_cumulative)
            `SAME(decoded_no_code)
            `SAME(decoded_fits)
            `SAME(half)
            `SAME(half_symbol)
            `SAME(half_bits)
            `SAME(need_word)
            `SAME(held)
            `SAME(granted_all)
            `SAME(early_report)
            `SAME(early_length)
            `SAME(next_granted)
            `SAME(next_last)
            `SAME(standby_valid)
            `SAME(standby_word)
            `SAME(overrun)
            `SAME(queue_read)
            `SAME(queue_write)
            `SAME(queue_count)
            `SAME(bits_read)
            `SAME(bits_write)
            `SAME(bits_count)
            for (n = 0; n < 5; n = n + 1) begin
                assert (`ORIGINAL.queue[n] == `MUTANT.queue[n]);
            end
            for (n = 0; n < 6; n = n + 1) begin
                assert (`ORIGINAL.bits_fifo[n] == `MUTANT.bits_fifo[n]);
            end
`ifdef HOLDS_READY
            // ready stays set after the last grant until the context leaves the block, and the
            // early report's need and base, worked out from ready, follow it for a cycle
            if (ready_differs) begin
                assert (`MUTANT.ready && `ORIGINAL.active && `ORIGINAL.granted_all && away_from(held_block));
                assert (!word_standby[0][CHUNK]);
            end
            if (early_differs) begin
                assert (!`ORIGINAL.early_report);
            end
`else
            `SAME(ready)
            `SAME(early_need)
            `SAME(early_base)
`endif
        end
    end
`endif

`ifdef REACH
    always @(*) begin
        if (checking) begin
            cover (ready_differs && `ROUTER.state == 1'b1);
            cover (ready_differs && router_block[0] == held_block + 2'd1);
            cover (ready_differs && router_block[0] == held_block + 2'd2);
            cover (early_differs && !ready_differs);
        end
    end
`endif
`endif

`ifdef BRANCH
    // the report branch of wdec_context.v line 473: a finished pair, neither reported nor
    // reported early, while the context waits for a grant
    wire waiting_granted;
    wire late_report;
    assign waiting_granted = `ORIGINAL.active && !`ORIGINAL.ready && !`ORIGINAL.granted_all;
    assign late_report = waiting_granted && `ORIGINAL.bits_ready && !`ORIGINAL.early_report;

    always @(*) begin
        if (checking) begin
            assert (!late_report);
        end
    end

`ifdef LEMMAS
    // flags follow their counts, assembly and the early report follow a decode, no grant comes
    // after the last one, and a waiting context holds no unreported pair
    always @(*) begin
        if (checking) begin
            assert (`ORIGINAL.symbols_none == (`ORIGINAL.symbols_left == 16'd0));
            assert (`ORIGINAL.words_none == (`ORIGINAL.words_left == 16'd0));
            assert (`ORIGINAL.words_one == (`ORIGINAL.words_left == 16'd1));
            assert (`ORIGINAL.bits_count <= 4'd6 && `ORIGINAL.queue_count <= 4'd5);
            if (`ORIGINAL.decoded_valid || `ORIGINAL.early_report) begin
                assert (step_before && !lane_reset_before);
            end
            if (`ORIGINAL.decoded_valid) begin
                assert (`ORIGINAL.queue_count + `ORIGINAL.push_count <= 4'd5
                        && `ORIGINAL.bits_count + `ORIGINAL.push_count <= 4'd6);
            end
            if (`ORIGINAL.allow[0]) begin
                assert (!`ORIGINAL.symbols_none);
            end
            if (!`ORIGINAL.active) begin
                assert (`ORIGINAL.symbols_none && `ORIGINAL.allow == 4'd0 && !`ORIGINAL.decoded_valid
                        && !`ORIGINAL.early_report);
            end
            if (`ORIGINAL.active && `ORIGINAL.granted_all) begin
                assert (away_from(held_block)
                        || (block_empty[held_block[0]] && !(router_inside && router_block[0] == held_block)));
            end
            if (`ORIGINAL.next_granted && `ORIGINAL.next_last) begin
                assert (away_from(`ORIGINAL.target));
            end
            if (`ORIGINAL.next_granted && !`ORIGINAL.next_last) begin
                assert ((router_block[0] == `ORIGINAL.target && router_inside)
                        || (router_block[0] + 2'd1 == `ORIGINAL.target && `ROUTER.ahead_done));
            end
            if (waiting_granted) begin
                assert (`ORIGINAL.bits_count == 4'd0);
            end
        end
    end
`endif

`ifdef REACH
    always @(*) begin
        if (checking) begin
            cover (waiting_granted && `ORIGINAL.decoded_valid);
            cover (waiting_granted && `ORIGINAL.early_report && `ORIGINAL.push_count != 2'd0);
        end
    end
`endif
`endif

`ifdef SYMBOLS
    // bit 15 of the count that the issue of wdec_context.v line 240 compares with 0
    always @(*) begin
        if (checking) begin
            assert (!`ORIGINAL.symbols_left[15]);
        end
    end

`ifdef LEMMAS
    // the count never exceeds a chunk's symbols at C = 4, and a decode never takes more than
    // the count left
    integer a;
    always @(*) begin
        if (checking) begin
            assert (`ORIGINAL.symbols_left <= 16'd16384);
            assert (`ORIGINAL.symbols_none == (`ORIGINAL.symbols_left == 16'd0));
            for (a = 0; a < 4; a = a + 1) begin
                if (`ORIGINAL.allow[a]) begin
                    assert (`ORIGINAL.symbols_left > a);
                end
            end
            if (`ORIGINAL.decoded_valid) begin
                assert (step_before && !lane_reset_before);
                assert ({13'd0, `ORIGINAL.taken_count} <= `ORIGINAL.symbols_left);
            end
            if (!`ORIGINAL.active) begin
                assert (`ORIGINAL.symbols_none && `ORIGINAL.allow == 4'd0 && !`ORIGINAL.decoded_valid);
            end
        end
    end
`endif
`endif

`ifdef DIFFERS
    // the mutant context asks the lane for a read in another issue cycle than the original
    always @(*) begin
        if (checking) begin
            cover (!decode_step && issue[0] != issue[1]);
        end
    end
`endif

endmodule
