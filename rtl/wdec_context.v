module wdec_context #(
    parameter QUEUE = 4,
    parameter BITS_DEPTH = 4,
    parameter FLOW_THROUGH = 0
) (
    input  wire        clk,
    input  wire        reset,

    input  wire [1:0]  block_valid,
    input  wire [3:0]  block_index,
    input  wire [1:0]  block_built,
    input  wire [1:0]  block_empty,
    input  wire [1:0]  block_offsets_bad,
    input  wire [31:0] block_words,
    input  wire [31:0] block_symbols,

    input  wire        decode_step,
    input  wire        read_valid,
    input  wire [31:0] entry,
    output wire [7:0]  window,
    output wire        issue,
    output wire        parity,

    input  wire [1:0]  router_block,
    input  wire        grant,
    input  wire        grant_last,
    input  wire        grant_ahead,
    input  wire        word_valid,
    input  wire        word_standby,
    input  wire [1:0]  word_block,
    input  wire [31:0] word_data,
    output reg  [1:0]  block,
    output wire        report,
    output wire        need,
    output wire        took,

    input  wire        pop,
    input  wire        pop_held,
    output wire        head_valid,
    output wire        head_queued,
    output wire [9:0]  head,

    output reg         overrun
);

    reg active;

    // the block that a load takes: the next one while a block is held, else the one waited for
    wire [1:0] target;
    wire       target_parity;
    wire       target_here;
    assign target = active ? block + 2'd1 : block;
    assign target_parity = target[0];

    // whether the headers of this block and the next are here, registered for the block of the
    // next cycle. a header that arrives is seen a cycle late, and one that is waited for stays
    reg [1:0] header_here;
    assign target_here = active ? header_here[1] : header_here[0];

    wire [15:0] target_words;
    wire [15:0] target_symbols;
    wire        target_need;
    assign target_words = block_words[16*target_parity +: 16];
    assign target_symbols = block_symbols[16*target_parity +: 16];
    assign target_need = target_words != 16'd0;

    // words and grants for this block, and for the target while this block is still decoded
    wire word_here;
    wire word_next;
    wire grant_next;
    assign word_here = active & word_valid & (word_block == block);
    assign word_next = word_valid & (word_block == target);
    // a grant names the router's block, and a grant ahead round 0 of the block after it
    wire grant_here;
    wire [1:0] router_next;
    assign router_next = router_block + 2'd1;
    assign grant_here = (grant & (router_block == block)) | (grant_ahead & (router_next == block));
    assign grant_next = (grant & (router_block == target)) | (grant_ahead & (router_next == target));

    // bit buffer, left-aligned. the rule keeps it at 47 bits or fewer, and a word always lands
    // below bit 16 of the fill
    reg [47:0] buffer;
    reg [8:0]  shift_pending;
    reg [5:0]  fill;
    reg [8:1]  fill_at_least;
    reg [15:0] words_left;
    reg [15:0] symbols_left;
    reg        words_none;
    reg        words_one;
    reg        symbols_none;
    reg [3:0]  allow;
    reg [3:0]  final_symbol;

    wire nothing_owed;
    assign nothing_owed = words_none & ~word_here;

    // usable symbols of the entry
    wire [3:0] cumulative [0:3];
    wire [8:0] cumulative_hot [0:3];
    wire [3:0] fits;
    wire [3:0] coded;
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_symbol
            assign cumulative[i] = entry[16+4*i +: 4];
            assign cumulative_hot[i] = 9'd1 << cumulative[i];
            assign fits[i] = |(cumulative_hot[i][8:1] & fill_at_least);
            assign coded[i] = cumulative[i] != 4'd0;
        end
    endgenerate

    wire [3:0] take;
    wire [3:0] last;
    wire       no_code;
    assign take[0] = read_valid & allow[0] & (coded[0] ? (fits[0] | nothing_owed) : (fill_at_least[8] | nothing_owed));
    assign take[1] = take[0] & allow[1] & coded[1] & (fits[1] | nothing_owed);
    assign take[2] = take[1] & allow[2] & coded[2] & (fits[2] | nothing_owed);
    assign take[3] = take[2] & allow[3] & coded[3] & (fits[3] | nothing_owed);
    assign last = take & ~{1'b0, take[3:1]};
    assign no_code = ~coded[0];

    wire [8:0] shift_hot;
    assign shift_hot[0] = ~take[0];
    assign shift_hot[8:1] = ({8{last[0] & coded[0]}} & cumulative_hot[0][8:1])
                          | {last[0] & no_code, 7'd0}
                          | ({8{last[1]}} & cumulative_hot[1][8:1])
                          | ({8{last[2]}} & cumulative_hot[2][8:1])
                          | ({8{last[3]}} & cumulative_hot[3][8:1]);

    // refill state
    reg       ready;
    reg       need_word;
    reg [5:0] held;
    reg       granted_all;
    reg [3:0] bits_count;
    reg       half;
    reg [4:0] half_bits;

    // early report: when the context waits on its own next pair, the decode that completes it
    // registers the report and the need directly, a cycle ahead of pair assembly
    wire       waiting;
    wire       pair_single;
    wire [1:0] closing;
    wire [3:0] closing_length;
    wire [6:0] held_left;
    wire       early_report_next;
    wire       early_need_next;
    // a report granted in the decode cycle counts as waiting, with the granted word added
    wire        granted_early;
    wire [6:0]  held_waiting;
    wire        words_waiting_any;
    assign granted_early = grant_here & ready & ~grant_last;
    assign waiting = active & ~granted_all & (bits_count == 4'd0) & (~ready | granted_early);
    assign held_waiting = {1'b0, held} + ((ready & need_word) ? 7'd32 : 7'd0);
    assign words_waiting_any = ~words_none & ~(words_one & ready & need_word);
    assign pair_single = ~half & (symbols_left == 16'd1);
    assign closing = (half | pair_single) ? 2'd0 : 2'd1;
    assign closing_length = (no_code & (closing == 2'd0)) ? 4'd8 : cumulative[closing];
    assign held_left = held_waiting - (half ? {2'd0, half_bits} : 7'd0) - 7'd16;
    assign early_report_next = decode_step & waiting & take[closing];
    assign early_need_next = ($signed(held_left) < $signed({3'd0, closing_length})) & words_waiting_any;

    // the held count of an early report is completed in the next cycle, off the macro's path
    reg       early_report;
    reg       early_need;
    reg [6:0] early_base;
    reg [3:0] early_length;

    wire [6:0] early_held;
    assign early_held = early_base - {3'd0, early_length};


    // pending shift, applied in the issue cycle
    reg [47:0] buffer_settled;
    reg [5:0]  fill_settled;
    integer t;
    always @(*) begin
        buffer_settled = 48'd0;
        fill_settled = 6'd0;
        for (t = 0; t < 9; t = t + 1) begin
            if (shift_pending[t]) begin
                buffer_settled = buffer_settled | (buffer << t);
                fill_settled = fill_settled | ((fill > t[5:0]) ? fill - t[5:0] : 6'd0);
            end
        end
    end

    // next block: the round 0 grant and word of the target block, taken while this block finishes
    reg        next_granted;
    reg        next_last;
    reg        standby_valid;
    reg [31:0] standby_word;

    wire        round_zero;
    wire        round_zero_last;
    wire        first_valid;
    wire [31:0] first_word;
    assign round_zero = next_granted | grant_next;
    assign round_zero_last = next_granted ? next_last : grant_last;
    assign first_valid = standby_valid | word_next;
    assign first_word = word_next ? word_data : standby_word;

    // leaving the block: every symbol decoded and no word owed or on its way. the last decode is
    // seen in its assembly cycle, and the grant of this cycle is left out, so that a load depends
    // on registers alone
    wire leaving;
    wire        report_now;
    wire        need_now;
    wire        granted;
    wire        owed_none;
    wire        finished;
    wire        load;

    assign report_now = ready | early_report;
    assign need_now = ready ? need_word : early_need;
    assign granted = active & grant_here & report_now;
    assign report = active & report_now;
    assign need = need_now;
    assign took = active & report_now & need_now & word_standby & (router_block == block);
    assign owed_none = granted_all | words_none;
    assign finished = active & ~word_here & owed_none & (leaving | symbols_none);
    assign load = (finished | ~active) & target_here;

    // a word is placed at the fill point in either cycle, and a load starts from the first word
    wire [5:0]  fill_now;
    wire [47:0] buffer_in;
    wire [5:0]  fill_in;
    assign fill_now = decode_step ? fill : fill_settled;
    // a word taken ahead of its grant is inserted like one that arrives; it can only be owed,
    // so the decisions above that look for a word on its way need not see it
    wire word_in;
    assign word_in = word_here | took;
    assign buffer_in = load ? (first_valid ? {first_word, 16'd0} : 48'd0)
                            : ((decode_step ? buffer : buffer_settled) | (word_in ? ({word_data, 16'd0} >> fill_now[3:0]) : 48'd0));
    assign fill_in = load ? (first_valid ? 6'd32 : 6'd0) : (fill_now + (word_in ? 6'd32 : 6'd0));

    assign window = buffer_in[47:40];
    assign parity = load ? target_parity : block[0];
    assign issue = load ? (block_built[target_parity] & (target_symbols != 16'd0))
                        : (active & block_built[block[0]] & (symbols_left != 16'd0));

    wire [8:1] fill_at_least_next;
    genvar m;
    generate
        for (m = 1; m <= 8; m = m + 1) begin : g_fill
            assign fill_at_least_next[m] = fill_in >= m;
        end
    endgenerate

    // decoded symbols, assembled a cycle later
    reg        decoded_valid;
    reg [3:0]  decoded_take;
    reg [15:0] decoded_symbol;
    reg [15:0] decoded_cumulative;
    reg        decoded_no_code;
    reg [3:0]  decoded_fits;

    assign leaving = decoded_valid & (|(decoded_take & final_symbol));

    // a symbol read past the chunk's bits, or a window with no code
    wire [3:0] decoded_last;
    wire       short;
    assign decoded_last = decoded_take & ~{1'b0, decoded_take[3:1]};
    assign short = decoded_no_code | (|(decoded_last & ~decoded_fits));

    // pair assembly. the decode's symbols are a prefix of the entry, so the chunk's last symbol
    // is found from the registered flags of the count left
    wire [2:0] taken_count;
    assign taken_count = decoded_valid ? {2'd0, decoded_take[0]} + {2'd0, decoded_take[1]} + {2'd0, decoded_take[2]} + {2'd0, decoded_take[3]} : 3'd0;

    reg [3:0] half_symbol;

    reg        half_next;
    reg [3:0]  half_symbol_next;
    reg [4:0]  half_bits_next;
    reg [15:0] symbols_next;
    reg [1:0]  push_count;
    reg [9:0]  push_entry [0:1];
    reg [4:0]  push_bits [0:1];

    // symbols and lengths of the entry; a window with no code gives symbol 0 of 8 bits
    wire [3:0] taken;
    wire [3:0] symbol [0:3];
    wire [3:0] point [0:3];
    wire [4:0] length [0:3];
    assign taken = decoded_valid ? decoded_take : 4'd0;
    assign symbol[0] = decoded_no_code ? 4'd0 : decoded_symbol[3:0];
    assign symbol[1] = decoded_symbol[7:4];
    assign symbol[2] = decoded_symbol[11:8];
    assign symbol[3] = decoded_symbol[15:12];
    assign point[0] = decoded_cumulative[3:0];
    assign point[1] = decoded_cumulative[7:4];
    assign point[2] = decoded_cumulative[11:8];
    assign point[3] = decoded_cumulative[15:12];
    assign length[0] = decoded_no_code ? 5'd8 : {1'b0, point[0]};
    assign length[1] = {1'b0, point[1] - point[0]};
    assign length[2] = {1'b0, point[2] - point[1]};
    assign length[3] = {1'b0, point[3] - point[2]};

    // pairs close on odd symbols, or on even ones with a half pair held; a chunk's last symbol
    // alone closes a pair of one
    always @(*) begin
        half_next = half;
        half_symbol_next = half_symbol;
        half_bits_next = half_bits;
        push_count = 2'd0;
        push_entry[0] = 10'd0;
        push_entry[1] = 10'd0;
        push_bits[0] = 5'd0;
        push_bits[1] = 5'd0;
        if (~half) begin
            if (taken[0] & final_symbol[0]) begin
                push_entry[0] = {block[0], 1'b1, 4'd0, symbol[0]};
                push_bits[0] = length[0];
                push_count = 2'd1;
            end else if (taken[1]) begin
                push_entry[0] = {block[0], 1'b0, symbol[1], symbol[0]};
                push_bits[0] = {1'b0, point[1]};
                push_count = 2'd1;
                if (taken[2] & final_symbol[2]) begin
                    push_entry[1] = {block[0], 1'b1, 4'd0, symbol[2]};
                    push_bits[1] = length[2];
                    push_count = 2'd2;
                end else if (taken[3]) begin
                    push_entry[1] = {block[0], 1'b0, symbol[3], symbol[2]};
                    push_bits[1] = {1'b0, point[3] - point[1]};
                    push_count = 2'd2;
                end else if (taken[2]) begin
                    half_next = 1'b1;
                    half_symbol_next = symbol[2];
                    half_bits_next = length[2];
                end
            end else if (taken[0]) begin
                half_next = 1'b1;
                half_symbol_next = symbol[0];
                half_bits_next = length[0];
            end
        end else if (taken[0]) begin
            push_entry[0] = {block[0], 1'b0, symbol[0], half_symbol};
            push_bits[0] = half_bits + length[0];
            push_count = 2'd1;
            half_next = 1'b0;
            if (taken[1] & final_symbol[1]) begin
                push_entry[1] = {block[0], 1'b1, 4'd0, symbol[1]};
                push_bits[1] = length[1];
                push_count = 2'd2;
            end else if (taken[2]) begin
                push_entry[1] = {block[0], 1'b0, symbol[2], symbol[1]};
                push_bits[1] = {1'b0, point[2] - point[0]};
                push_count = 2'd2;
                if (taken[3]) begin
                    half_next = 1'b1;
                    half_symbol_next = symbol[3];
                    half_bits_next = length[3];
                end
            end else if (taken[1]) begin
                half_next = 1'b1;
                half_symbol_next = symbol[1];
                half_bits_next = length[1];
            end
        end
        symbols_next = symbols_left - {13'd0, taken_count};
    end

    // pair queue
    function integer index_width;
        input integer size;
        integer w;
        begin
            w = 1;
            while ((1 << w) < size) begin
                w = w + 1;
            end
            index_width = w;
        end
    endfunction

    localparam QUEUE_INDEX = index_width(QUEUE);
    localparam BITS_INDEX = index_width(BITS_DEPTH);

    reg [9:0]             queue [0:QUEUE-1];
    reg [QUEUE_INDEX-1:0] queue_read;
    reg [QUEUE_INDEX-1:0] queue_write;
    reg [3:0]             queue_count;

    function [QUEUE_INDEX-1:0] wrap_queue;
        input [QUEUE_INDEX-1:0] position;
        input [1:0]             step;
        integer sum;
        begin
            sum = {{(32-QUEUE_INDEX){1'b0}}, position} + {30'd0, step};
            if (sum >= QUEUE) begin
                sum = sum - QUEUE;
            end
            wrap_queue = sum[QUEUE_INDEX-1:0];
        end
    endfunction

    // flow-through head: with the queue empty, the first pair of this cycle's assembly is offered
    // at once and, if taken, is written and read out in the same cycle
    assign head_queued = queue_count != 4'd0;

    generate
        if (FLOW_THROUGH) begin : g_flow
            assign head_valid = head_queued | (push_count != 2'd0);
            assign head = head_queued ? queue[queue_read] : push_entry[0];
        end else begin : g_queue
            assign head_valid = head_queued;
            assign head = queue[queue_read];
        end
    endgenerate

    // bit counts of finished pairs not yet reported, for the refill rule
    reg [4:0]            bits_fifo [0:BITS_DEPTH-1];
    reg [BITS_INDEX-1:0] bits_read;
    reg [BITS_INDEX-1:0] bits_write;

    function [BITS_INDEX-1:0] wrap_bits;
        input [BITS_INDEX-1:0] position;
        input [1:0]            step;
        integer sum;
        begin
            sum = {{(32-BITS_INDEX){1'b0}}, position} + {30'd0, step};
            if (sum >= BITS_DEPTH) begin
                sum = sum - BITS_DEPTH;
            end
            wrap_bits = sum[BITS_INDEX-1:0];
        end
    endfunction

    // a pair finished this cycle passes straight to the refill count. an early report has already
    // used the first pair pushed in this cycle, whose bits the held count takes now
    wire       bits_ready;
    wire [4:0] bits_head;
    wire       second_ready;
    wire [4:0] second_bits;
    assign bits_ready = (bits_count != 4'd0) | (push_count != 2'd0);
    assign bits_head = (bits_count != 4'd0) ? bits_fifo[bits_read] : push_bits[0];
    assign second_ready = early_report ? (push_count == 2'd2) : bits_ready;
    assign second_bits = early_report ? push_bits[1] : bits_head;

    wire [5:0] held_now;
    assign held_now = early_report ? (early_held[6] ? 6'd0 : early_held[5:0]) : held;

    wire [15:0] words_after;
    wire        words_after_any;
    assign words_after = words_left - {15'd0, need_now};
    assign words_after_any = ~words_none & ~(words_one & need_now);

    // the refill state is worked out for both outcomes of this cycle's grant, which comes late
    // from the router and only picks one of them
    reg       ready_idle;
    reg       need_idle;
    reg [5:0] held_idle;
    reg       pop_idle;
    reg       ready_granted;
    reg       need_granted;
    reg [5:0] held_granted;
    reg       pop_granted;
    reg [5:0] held_sum;
    reg [5:0] held_taken;

    always @(*) begin
        ready_idle = ready;
        need_idle = need_word;
        held_idle = held;
        pop_idle = early_report;
        held_taken = (held > {1'b0, bits_head}) ? held - {1'b0, bits_head} : 6'd0;
        if (early_report) begin
            held_idle = held_now;
            need_idle = early_need;
            ready_idle = 1'b1;
        end else if (active & ~ready & ~granted_all & bits_ready) begin
            held_idle = held_taken;
            need_idle = (held_taken < 6'd16) & ~words_none;
            ready_idle = 1'b1;
            pop_idle = 1'b1;
        end

        held_sum = held_now + (need_now ? 6'd32 : 6'd0);
        held_granted = (held_sum > {1'b0, second_bits}) ? held_sum - {1'b0, second_bits} : 6'd0;
        need_granted = (held_granted < 6'd16) & words_after_any;
        ready_granted = second_ready;
        pop_granted = second_ready;
        if (~second_ready) begin
            held_granted = held_sum;
        end
    end

    wire       ready_next;
    wire       need_next;
    wire [5:0] held_next;
    assign ready_next = granted ? (ready_granted & ~grant_last) : ready_idle;
    assign need_next = granted ? need_granted : need_idle;
    assign held_next = granted ? held_granted : held_idle;
    wire [1:0] bits_pop_granted;
    assign bits_pop_granted = {1'b0, early_report} + {1'b0, pop_granted & ~grant_last};

    // room for the next decode step; a load counts the new block's symbols. assembly pushes two
    // pairs a cycle at most, which four symbols exceed only when they close an odd chunk
    reg [3:0]  allow_next;
    reg [3:0]  final_next;
    reg [3:0]  queue_after;
    reg [3:0]  bits_after;
    reg [3:0]  total;
    reg [3:0]  completes;
    reg [15:0] symbols_room;
    reg [2:0]  room_taken;
    reg        half_room;
    reg        more;
    reg        exact;
    integer n;

    // the room count takes only the pops of rounds that no flow-through pair completed, which keeps
    // the assembly of every context off the path into allow. it errs by one entry at most, and only
    // for a context whose queue is not empty while another one's is
    wire [3:0] queue_room;
    generate
        if (FLOW_THROUGH) begin : g_room_held
            assign queue_room = queue_count + {2'd0, push_count} - {3'd0, pop_held};
        end else begin : g_room
            assign queue_room = queue_after;
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_pop_held;
            assign unused_pop_held = pop_held;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // at least a count of symbols, for counts up to 9
    function at_least;
        input [15:0] value;
        input [3:0]  count;
        begin
            at_least = (value[15:4] != 12'd0) | (value[3:0] >= count);
        end
    endfunction

    always @(*) begin
        queue_after = queue_count + {2'd0, push_count} - {3'd0, pop & head_valid};
        // this cycle's grant may free one more entry, which the next cycle sees
        bits_after = load ? 4'd0 : bits_count + {2'd0, push_count} - {3'd0, pop_idle};
        symbols_room = load ? target_symbols : symbols_left;
        room_taken = load ? 3'd0 : taken_count;
        half_room = load ? 1'b0 : half_next;
        for (n = 0; n < 4; n = n + 1) begin
            more = at_least(symbols_room, {1'b0, room_taken} + n[3:0] + 4'd1);
            exact = more & ~at_least(symbols_room, {1'b0, room_taken} + n[3:0] + 4'd2);
            total = {3'd0, half_room} + n[3:0] + 4'd1;
            completes = {1'b0, total[3:1]} + {3'd0, total[0] & exact};
            allow_next[n] = more & (completes <= 4'd2) & (completes <= QUEUE[3:0] - queue_room) & (completes <= BITS_DEPTH[3:0] - bits_after);
            final_next[n] = exact;
        end
    end

    // next values of the block, the words and the symbols, for the registered flags
    wire [1:0]  block_next;
    wire [15:0] words_next;
    wire [15:0] symbols_value;
    wire        zero_need;
    assign zero_need = round_zero & target_need;
    assign block_next = (load | finished) ? target : block;
    wire [15:0] words_loaded;
    assign words_loaded = target_words - {15'd0, zero_need};
    assign words_next = load ? words_loaded : (granted ? words_after : words_left);
    assign symbols_value = load ? target_symbols : symbols_next;

    function header_for;
        input [1:0] index;
        begin
            header_for = block_valid[index[0]] & (block_index[2*index[0] +: 2] == index);
        end
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            header_here <= 2'd0;
            words_none <= 1'b1;
            words_one <= 1'b0;
            symbols_none <= 1'b1;
        end else begin
            header_here <= {header_for(block_next + 2'd1), header_for(block_next)};
            words_none <= load ? (words_loaded == 16'd0) : (granted ? (words_after == 16'd0) : words_none);
            words_one <= load ? (words_loaded == 16'd1) : (granted ? (words_after == 16'd1) : words_one);
            symbols_none <= symbols_value == 16'd0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            block <= 2'd0;
            buffer <= 48'd0;
            shift_pending <= 9'd1;
            fill <= 6'd0;
            fill_at_least <= 8'd0;
            words_left <= 16'd0;
            symbols_left <= 16'd0;
            allow <= 4'd0;
            final_symbol <= 4'd0;
            decoded_valid <= 1'b0;
            decoded_take <= 4'd0;
            decoded_symbol <= 16'd0;
            decoded_cumulative <= 16'd0;
            decoded_no_code <= 1'b0;
            decoded_fits <= 4'd0;
            half <= 1'b0;
            half_symbol <= 4'd0;
            half_bits <= 5'd0;
            ready <= 1'b0;
            need_word <= 1'b0;
            held <= 6'd0;
            granted_all <= 1'b0;
            early_report <= 1'b0;
            early_need <= 1'b0;
            early_base <= 7'd0;
            early_length <= 4'd0;
            next_granted <= 1'b0;
            next_last <= 1'b0;
            standby_valid <= 1'b0;
            standby_word <= 32'd0;
            overrun <= 1'b0;
        end else begin
            overrun <= decoded_valid & short & ~block_offsets_bad[block[0]];
            allow <= allow_next;
            final_symbol <= final_next;
            early_report <= early_report_next;
            early_need <= early_need_next;
            early_base <= held_left + 7'd16;
            early_length <= closing_length;
            buffer <= buffer_in;
            fill <= fill_in;
            if (decode_step) begin
                shift_pending <= shift_hot;
            end else begin
                shift_pending <= 9'd1;
                fill_at_least <= fill_at_least_next;
            end
            half_symbol <= half_symbol_next;
            if (load) begin
                active <= 1'b1;
                block <= target;
                shift_pending <= 9'd1;
                fill_at_least <= fill_at_least_next;
                symbols_left <= target_symbols;
                half <= 1'b0;
                half_bits <= 5'd0;
                early_report <= 1'b0;
                next_granted <= 1'b0;
                standby_valid <= 1'b0;
                words_left <= words_next;
                if (round_zero) begin
                    held <= target_need ? 6'd32 : 6'd0;
                    ready <= 1'b0;
                    need_word <= 1'b0;
                    granted_all <= round_zero_last | block_empty[target_parity];
                end else begin
                    held <= 6'd0;
                    ready <= 1'b1;
                    need_word <= target_need;
                    granted_all <= block_empty[target_parity];
                end
            end else begin
                if (finished) begin
                    active <= 1'b0;
                    block <= target;
                    ready <= 1'b0;
                end else begin
                    ready <= ready_next;
                end
                need_word <= need_next;
                held <= held_next;
                words_left <= words_next;
                if (granted) begin
                    granted_all <= grant_last;
                end
                half <= half_next;
                half_bits <= half_bits_next;
                symbols_left <= symbols_next;
                if (grant_next) begin
                    next_granted <= 1'b1;
                    next_last <= grant_last;
                end
                if (word_next) begin
                    standby_valid <= 1'b1;
                    standby_word <= word_data;
                end
            end
            decoded_valid <= decode_step & take[0];
            if (decode_step) begin
                decoded_take <= take;
                decoded_symbol <= entry[15:0];
                decoded_cumulative <= entry[31:16];
                decoded_no_code <= no_code;
                decoded_fits <= fits;
            end
        end
    end

    // queue and bit-count storage
    integer e;
    always @(posedge clk) begin
        if (reset) begin
            queue_read <= {QUEUE_INDEX{1'b0}};
            queue_write <= {QUEUE_INDEX{1'b0}};
            queue_count <= 4'd0;
            bits_read <= {BITS_INDEX{1'b0}};
            bits_write <= {BITS_INDEX{1'b0}};
            bits_count <= 4'd0;
            for (e = 0; e < QUEUE; e = e + 1) begin
                queue[e] <= 10'd0;
            end
            for (e = 0; e < BITS_DEPTH; e = e + 1) begin
                bits_fifo[e] <= 5'd0;
            end
        end else begin
            if (push_count != 2'd0) begin
                queue[queue_write] <= push_entry[0];
                bits_fifo[bits_write] <= push_bits[0];
            end
            if (push_count == 2'd2) begin
                queue[wrap_queue(queue_write, 2'd1)] <= push_entry[1];
                bits_fifo[wrap_bits(bits_write, 2'd1)] <= push_bits[1];
            end
            queue_write <= wrap_queue(queue_write, push_count);
            queue_read <= wrap_queue(queue_read, {1'b0, pop & head_valid});
            queue_count <= queue_after;
            if (finished | load) begin
                bits_read <= {BITS_INDEX{1'b0}};
                bits_write <= {BITS_INDEX{1'b0}};
                bits_count <= 4'd0;
            end else begin
                bits_write <= wrap_bits(bits_write, push_count);
                bits_read <= granted ? wrap_bits(bits_read, bits_pop_granted) : wrap_bits(bits_read, {1'b0, pop_idle});
                bits_count <= granted ? bits_count + {2'd0, push_count} - {2'd0, bits_pop_granted}
                                      : bits_count + {2'd0, push_count} - {3'd0, pop_idle};
            end
        end
    end

endmodule
