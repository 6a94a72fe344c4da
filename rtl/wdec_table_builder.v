module wdec_table_builder (
    input  wire        clk,
    input  wire        reset,
    input  wire        hold,

    input  wire        start,
    input  wire [63:0] lengths,
    input  wire        start_parity,

    output wire        busy,
    output reg         done,
    output reg         done_parity,
    output reg         code_error,

    output reg         write_valid,
    output reg         write_parity,
    output reg  [7:0]  write_address,
    output reg  [31:0] write_data
);

    // setup step 1: lengths over 8 count as unused
    reg [63:0] length_used;
    reg [39:0] length_count;
    reg        length_bad;
    reg        step1;
    reg        step2;
    reg        step3;
    reg        parity;

    wire [63:0] lengths_kept;
    wire [39:0] counts;
    wire        lengths_over;

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_keep
            assign lengths_kept[4*s +: 4] = lengths[4*s+3] & (lengths[4*s +: 3] != 3'd0) ? 4'd0 : lengths[4*s +: 4];
        end
    endgenerate

    function [4:0] count_length;
        input [63:0] used;
        input [3:0]  length;
        integer i;
        begin
            count_length = 5'd0;
            for (i = 0; i < 16; i = i + 1) begin
                count_length = count_length + {4'd0, used[4*i +: 4] == length};
            end
        end
    endfunction

    genvar l;
    generate
        for (l = 1; l <= 8; l = l + 1) begin : g_count
            assign counts[5*(l-1) +: 5] = count_length(lengths_kept, l[3:0]);
        end
    endgenerate

    assign lengths_over = lengths != lengths_kept;

    always @(posedge clk) begin
        if (reset) begin
            length_used <= 64'd0;
            length_count <= 40'd0;
            length_bad <= 1'b0;
            parity <= 1'b0;
        end else if (start) begin
            length_used <= lengths_kept;
            length_count <= counts;
            length_bad <= lengths_over;
            parity <= start_parity;
        end
    end

    // setup step 2: left-aligned first code of each length, rank inside a length
    reg [107:0] first_code;
    reg [63:0]  rank;

    wire [107:0] first_next;
    wire [63:0]  rank_next;

    assign first_next[11:0] = 12'd0;
    generate
        for (l = 2; l <= 9; l = l + 1) begin : g_first
            assign first_next[12*(l-1) +: 12] = first_next[12*(l-2) +: 12] + ({7'd0, length_count[5*(l-2) +: 5]} << (9 - l));
        end
    endgenerate

    function [3:0] rank_of;
        input [63:0] used;
        input integer symbol;
        integer i;
        begin
            rank_of = 4'd0;
            for (i = 0; i < symbol; i = i + 1) begin
                rank_of = rank_of + {3'd0, used[4*i +: 4] == used[4*symbol +: 4]};
            end
        end
    endfunction

    generate
        for (s = 0; s < 16; s = s + 1) begin : g_rank
            assign rank_next[4*s +: 4] = rank_of(length_used, s);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            first_code <= 108'd0;
            rank <= 64'd0;
        end else if (step1) begin
            first_code <= first_next;
            rank <= rank_next;
        end
    end

    // setup step 3: code and mask of each symbol
    reg [127:0] code;
    reg [127:0] mask;
    reg [15:0]  code_valid;
    reg [63:0]  code_length;

    wire [127:0] code_next;
    wire [127:0] mask_next;
    wire [15:0]  valid_next;
    wire         over_subscribed;
    wire         empty_code;

    generate
        for (s = 0; s < 16; s = s + 1) begin : g_code
            wire [3:0]  length;
            wire [8:0]  length_hot;
            reg  [11:0] first;
            reg  [11:0] rank_aligned;
            wire [11:0] aligned;
            assign length = length_used[4*s +: 4];
            assign length_hot = 9'd1 << length;

            // one-hot selects keep the length decode off the adder's path
            integer j;
            always @(*) begin
                first = 12'd0;
                rank_aligned = 12'd0;
                for (j = 1; j <= 8; j = j + 1) begin
                    first = first | ({12{length_hot[j]}} & first_code[12*(j-1) +: 12]);
                    rank_aligned = rank_aligned | ({12{length_hot[j]}} & ({8'd0, rank[4*s +: 4]} << (8 - j)));
                end
            end
            assign aligned = first + rank_aligned;
            assign code_next[8*s +: 8] = aligned[7:0];
            assign mask_next[8*s +: 8] = ~(8'hff >> length);
            assign valid_next[s] = (length != 4'd0) & (aligned[11:8] == 4'd0);
        end
    endgenerate

    assign over_subscribed = first_code[107:96] > 12'd256;
    assign empty_code = first_code[107:96] == 12'd0;

    always @(posedge clk) begin
        if (reset) begin
            code <= 128'd0;
            mask <= 128'd0;
            code_valid <= 16'd0;
            code_length <= 64'd0;
            code_error <= 1'b0;
        end else begin
            code_error <= step2 & (length_bad | over_subscribed | empty_code);
            if (step2) begin
                code <= code_next;
                mask <= mask_next;
                code_valid <= valid_next;
                code_length <= length_used;
            end
        end
    end

    // codes that match a window
    function [15:0] match_codes;
        input [7:0]   window;
        input [127:0] codes;
        input [127:0] masks;
        input [15:0]  valids;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                match_codes[i] = valids[i] & ((window & masks[8*i +: 8]) == codes[8*i +: 8]);
            end
        end
    endfunction

    // the shortest matching code wins, as an over-subscribed code may match twice
    function [8:0] resolve;
        input [15:0] match;
        input [63:0] lens;
        reg   [8:0]  by_length;
        reg   [8:0]  shorter;
        integer i;
        begin
            by_length = 9'd0;
            for (i = 0; i < 16; i = i + 1) begin
                by_length[lens[4*i +: 4]] = by_length[lens[4*i +: 4]] | match[i];
            end
            shorter[0] = 1'b0;
            for (i = 1; i < 9; i = i + 1) begin
                shorter[i] = shorter[i-1] | by_length[i-1];
            end
            resolve = 9'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (match[i] & ~shorter[lens[4*i +: 4]]) begin
                    resolve = resolve | {1'b1, i[3:0], lens[4*i +: 4]};
                end
            end
        end
    endfunction

    // entry pipeline, one symbol in two stages: match, then resolve
    reg       running;
    reg [8:0] counter;

    reg [3:0]   match_valid;
    reg [31:0]  match_window;
    reg [63:0]  match_found;
    reg [15:0]  match_cumulative;
    reg [3:0]   match_alive;
    reg [127:0] match_entry;

    reg [3:0]   stage_valid;
    reg [31:0]  stage_window;
    reg [127:0] stage_entry;
    reg [11:0]  stage_cumulative;
    reg [2:0]   stage_alive;

    wire advance;
    assign advance = ~hold;

    genvar st;
    generate
        for (st = 0; st < 4; st = st + 1) begin : g_stage
            wire [7:0]  base_window;
            wire        alive_in;
            wire        valid_in;
            wire [3:0]  cumulative_in;
            wire [31:0] entry_in;
            if (st == 0) begin : g_head
                assign base_window = counter[7:0];
                assign alive_in = 1'b1;
                assign valid_in = running;
                assign cumulative_in = 4'd0;
                assign entry_in = 32'd0;
            end else begin : g_tail
                assign base_window = stage_window[8*(st-1) +: 8];
                assign alive_in = stage_alive[st-1];
                assign valid_in = stage_valid[st-1];
                assign cumulative_in = stage_cumulative[4*(st-1) +: 4];
                assign entry_in = stage_entry[32*(st-1) +: 32];
            end

            wire [7:0]  window;
            wire [15:0] found;
            assign window = base_window << cumulative_in;
            assign found = match_codes(window, code, mask, code_valid);

            always @(posedge clk) begin
                if (reset) begin
                    match_valid[st] <= 1'b0;
                    match_window[8*st +: 8] <= 8'd0;
                    match_found[16*st +: 16] <= 16'd0;
                    match_cumulative[4*st +: 4] <= 4'd0;
                    match_alive[st] <= 1'b0;
                    match_entry[32*st +: 32] <= 32'd0;
                end else if (advance) begin
                    match_valid[st] <= valid_in;
                    match_window[8*st +: 8] <= base_window;
                    match_found[16*st +: 16] <= found;
                    match_cumulative[4*st +: 4] <= cumulative_in;
                    match_alive[st] <= alive_in;
                    match_entry[32*st +: 32] <= entry_in;
                end
            end

            wire [8:0] result;
            wire [4:0] cumulative;
            wire       keep;
            assign result = resolve(match_found[16*st +: 16], code_length);
            assign cumulative = {1'b0, match_cumulative[4*st +: 4]} + {1'b0, result[3:0]};
            assign keep = match_alive[st] & result[8] & (cumulative <= 5'd8);

            wire [31:0] symbol_field;
            wire [31:0] length_field;
            wire [31:0] entry_out;
            assign symbol_field = {28'd0, keep ? result[7:4] : 4'd0} << (4*st);
            assign length_field = {12'd0, keep ? cumulative[3:0] : 4'd0, 16'd0} << (4*st);
            assign entry_out = match_entry[32*st +: 32] | symbol_field | length_field;

            always @(posedge clk) begin
                if (reset) begin
                    stage_valid[st] <= 1'b0;
                    stage_window[8*st +: 8] <= 8'd0;
                    stage_entry[32*st +: 32] <= 32'd0;
                end else if (advance) begin
                    stage_valid[st] <= match_valid[st];
                    stage_window[8*st +: 8] <= match_window[8*st +: 8];
                    stage_entry[32*st +: 32] <= entry_out;
                end
            end

            // the last stage passes on its entry alone
            if (st < 3) begin : g_state
                always @(posedge clk) begin
                    if (reset) begin
                        stage_alive[st] <= 1'b0;
                        stage_cumulative[4*st +: 4] <= 4'd0;
                    end else if (advance) begin
                        stage_alive[st] <= keep;
                        stage_cumulative[4*st +: 4] <= keep ? cumulative[3:0] : match_cumulative[4*st +: 4];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
            step3 <= 1'b0;
            running <= 1'b0;
            counter <= 9'd0;
        end else if (advance) begin
            step1 <= start;
            step2 <= step1;
            step3 <= step2;
            if (step3) begin
                running <= 1'b1;
                counter <= 9'd0;
            end else if (running) begin
                running <= counter != 9'd255;
                counter <= counter + 9'd1;
            end
        end
    end

    // write station toward the lanes
    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_parity <= 1'b0;
            write_address <= 8'd0;
            write_data <= 32'd0;
            done <= 1'b0;
            done_parity <= 1'b0;
        end else begin
            write_valid <= advance & stage_valid[3];
            write_parity <= parity;
            write_address <= stage_window[31:24];
            write_data <= stage_entry[127:96];
            done <= write_valid & (write_address == 8'd255);
            done_parity <= write_parity;
        end
    end

    assign busy = step1 | step2 | step3 | running | (|match_valid) | (|stage_valid) | write_valid | done;

endmodule
