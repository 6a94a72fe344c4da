module wdec_context #(
    parameter QUEUE = 4,
    parameter BITS_DEPTH = 6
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
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output reg  [1:0]  block,
    output wire        report,
    output wire        need,

    input  wire        pop,
    output wire        head_valid,
    output wire [9:0]  head,

    output reg         overrun
);

    reg active;

    assign parity = block[0];

    wire here;
    wire load;
    assign here = block_valid[parity] & (block_index[2*parity +: 2] == block);
    assign load = ~active & here;

    // left-aligned bit buffer. the shift found in a decode step is applied in the next cycle
    reg [63:0] buffer;
    reg [8:0]  shift_pending;
    reg [6:0]  fill;
    reg [8:1]  fill_at_least;
    reg [15:0] words_left;
    reg [15:0] symbols_left;
    reg [3:0]  allow;

    wire nothing_owed;
    assign nothing_owed = (words_left == 16'd0) & ~word_valid;
    assign issue = active & block_built[parity] & (symbols_left != 16'd0);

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


    // pending shift, applied in the issue cycle
    reg [63:0] buffer_settled;
    reg [6:0]  fill_settled;
    integer t;
    always @(*) begin
        buffer_settled = 64'd0;
        fill_settled = 7'd0;
        for (t = 0; t < 9; t = t + 1) begin
            if (shift_pending[t]) begin
                buffer_settled = buffer_settled | (buffer << t);
                fill_settled = fill_settled | ((fill > t[6:0]) ? fill - t[6:0] : 7'd0);
            end
        end
    end

    // a word is placed at the fill point in either cycle
    wire [6:0]  fill_now;
    wire [63:0] buffer_in;
    wire [6:0]  fill_in;
    assign fill_now = decode_step ? fill : fill_settled;
    assign buffer_in = (decode_step ? buffer : buffer_settled) | (word_valid ? ({word_data, 32'd0} >> fill_now) : 64'd0);
    assign fill_in = fill_now + (word_valid ? 7'd32 : 7'd0);

    assign window = buffer_in[63:56];

    wire [8:1] fill_at_least_next;
    genvar m;
    generate
        for (m = 1; m <= 8; m = m + 1) begin : g_fill
            assign fill_at_least_next[m] = fill_in >= m;
        end
    endgenerate

    // decoded symbols, handled a cycle later
    reg        decoded_valid;
    reg [3:0]  decoded_take;
    reg [15:0] decoded_symbol;
    reg [15:0] decoded_cumulative;
    reg        decoded_no_code;
    reg [3:0]  decoded_fits;

    // a symbol read past the chunk's bits, or a window with no code
    wire [3:0] decoded_last;
    wire       short;
    assign decoded_last = decoded_take & ~{1'b0, decoded_take[3:1]};
    assign short = decoded_no_code | (|(decoded_last & ~decoded_fits));

    // pair assembly
    reg       half;
    reg [3:0] half_symbol;
    reg [4:0] half_bits;

    reg        half_next;
    reg [3:0]  half_symbol_next;
    reg [4:0]  half_bits_next;
    reg [15:0] symbols_next;
    reg [1:0]  push_count;
    reg [9:0]  push_entry [0:1];
    reg [4:0]  push_bits [0:1];
    reg [3:0]  previous;
    reg [3:0]  symbol;
    reg [4:0]  length;
    integer k;

    always @(*) begin
        half_next = half;
        half_symbol_next = half_symbol;
        half_bits_next = half_bits;
        symbols_next = symbols_left;
        push_count = 2'd0;
        push_entry[0] = 10'd0;
        push_entry[1] = 10'd0;
        push_bits[0] = 5'd0;
        push_bits[1] = 5'd0;
        previous = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            symbol = decoded_symbol[4*k +: 4];
            length = {1'b0, decoded_cumulative[4*k +: 4] - previous};
            if ((k == 0) & decoded_no_code) begin
                symbol = 4'd0;
                length = 5'd8;
            end
            if (decoded_valid & decoded_take[k]) begin
                previous = decoded_cumulative[4*k +: 4];
                if (~half_next) begin
                    if (symbols_next == 16'd1) begin
                        push_entry[push_count[0]] = {parity, 1'b1, 4'd0, symbol};
                        push_bits[push_count[0]] = length;
                        push_count = push_count + 2'd1;
                    end else begin
                        half_next = 1'b1;
                        half_symbol_next = symbol;
                        half_bits_next = length;
                    end
                end else begin
                    push_entry[push_count[0]] = {parity, 1'b0, symbol, half_symbol_next};
                    push_bits[push_count[0]] = half_bits_next + length;
                    push_count = push_count + 2'd1;
                    half_next = 1'b0;
                end
                symbols_next = symbols_next - 16'd1;
            end
        end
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

    assign head_valid = queue_count != 4'd0;
    assign head = queue[queue_read];

    // bit counts of finished pairs, for the refill rule
    reg [4:0]            bits_fifo [0:BITS_DEPTH-1];
    reg [BITS_INDEX-1:0] bits_read;
    reg [BITS_INDEX-1:0] bits_write;
    reg [3:0]            bits_count;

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

    // a pair finished this cycle passes straight to the refill count
    wire       bits_ready;
    wire [4:0] bits_head;
    assign bits_ready = (bits_count != 4'd0) | (push_count != 2'd0);
    assign bits_head = (bits_count != 4'd0) ? bits_fifo[bits_read] : push_bits[0];

    // refill handshake
    reg       ready;
    reg       need_word;
    reg [6:0] held;
    reg       granted_all;

    assign report = active & ready;
    assign need = need_word;

    wire granted;
    assign granted = grant & report & (router_block == block);

    wire [15:0] words_after;
    assign words_after = words_left - {15'd0, need_word};

    reg       ready_next;
    reg       need_next;
    reg [6:0] held_next;
    reg       bits_pop;
    reg [6:0] held_sum;

    always @(*) begin
        ready_next = ready;
        need_next = need_word;
        held_next = held;
        bits_pop = 1'b0;
        held_sum = 7'd0;
        if (granted) begin
            held_sum = held + (need_word ? 7'd32 : 7'd0);
            if (grant_last) begin
                ready_next = 1'b0;
            end else if (bits_ready) begin
                held_next = (held_sum > {2'd0, bits_head}) ? held_sum - {2'd0, bits_head} : 7'd0;
                need_next = (held_next < 7'd16) & (words_after != 16'd0);
                ready_next = 1'b1;
                bits_pop = 1'b1;
            end else begin
                held_next = held_sum;
                ready_next = 1'b0;
            end
        end else if (active & ~ready & ~granted_all & bits_ready) begin
            held_next = (held > {2'd0, bits_head}) ? held - {2'd0, bits_head} : 7'd0;
            need_next = (held_next < 7'd16) & (words_left != 16'd0);
            ready_next = 1'b1;
            bits_pop = 1'b1;
        end
    end

    // room for the next decode step
    reg [3:0] allow_next;
    reg [3:0] queue_after;
    reg [3:0] bits_after;
    reg [3:0] total;
    reg [3:0] completes;
    integer n;
    always @(*) begin
        queue_after = queue_count + {2'd0, push_count} - {3'd0, pop & head_valid};
        bits_after = bits_count + {2'd0, push_count} - {3'd0, bits_pop};
        for (n = 0; n < 4; n = n + 1) begin
            total = {3'd0, half_next} + n[3:0] + 4'd1;
            completes = {1'b0, total[3:1]} + {3'd0, total[0] & (symbols_next == n[15:0] + 16'd1)};
            allow_next[n] = (symbols_next > n[15:0]) & (completes <= QUEUE[3:0] - queue_after) & (completes <= BITS_DEPTH[3:0] - bits_after);
        end
    end

    wire finished;
    // with every pair decoded and no word owed, the rest of the block's rounds need nothing from this context
    assign finished = active & (symbols_left == 16'd0) & ~decoded_valid & ~word_valid & (granted_all | (words_left == 16'd0));

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            block <= 2'd0;
            buffer <= 64'd0;
            shift_pending <= 9'd1;
            fill <= 7'd0;
            fill_at_least <= 8'd0;
            words_left <= 16'd0;
            symbols_left <= 16'd0;
            allow <= 4'd0;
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
            held <= 7'd0;
            granted_all <= 1'b0;
            overrun <= 1'b0;
        end else begin
            overrun <= decoded_valid & short & ~block_offsets_bad[parity];
            allow <= allow_next;
            if (load) begin
                active <= 1'b1;
                buffer <= 64'd0;
                shift_pending <= 9'd1;
                fill <= 7'd0;
                fill_at_least <= 8'd0;
                words_left <= block_words[16*parity +: 16];
                symbols_left <= block_symbols[16*parity +: 16];
                half <= 1'b0;
                ready <= 1'b1;
                need_word <= block_words[16*parity +: 16] != 16'd0;
                held <= 7'd0;
                granted_all <= block_empty[parity];
            end else begin
                if (finished) begin
                    active <= 1'b0;
                    block <= block + 2'd1;
                    ready <= 1'b0;
                end else begin
                    ready <= ready_next;
                end
                need_word <= need_next;
                held <= held_next;
                if (granted) begin
                    words_left <= words_after;
                    granted_all <= grant_last;
                end
                buffer <= buffer_in;
                fill <= fill_in;
                if (decode_step) begin
                    shift_pending <= shift_hot;
                end else begin
                    shift_pending <= 9'd1;
                    fill_at_least <= fill_at_least_next;
                end
                half <= half_next;
                half_symbol <= half_symbol_next;
                half_bits <= half_bits_next;
                symbols_left <= symbols_next;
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
                bits_read <= wrap_bits(bits_read, {1'b0, bits_pop});
                bits_count <= bits_after;
            end
        end
    end

endmodule
