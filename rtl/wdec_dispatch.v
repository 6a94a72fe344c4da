module wdec_dispatch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [2:0]   beat_dest,
    input  wire [7:0]   beat_select,
    input  wire [255:0] beat_data,
    input  wire         beat_suspect,
    output wire         beat_take,
    output wire         resume,

    input  wire [7:0]   token,
    input  wire [7:0]   credit,

    output wire         request_valid,
    input  wire         request_ready,
    output wire [7:0]   request_opcode,
    output wire [7:0]   request_tag,
    output wire [63:0]  request_word,
    output wire         request_idle,

    output reg  [1:0]   error_flags,
    input  wire         error_clear,
    output wire         empty,

    output reg          south_valid,
    output reg          south_header,
    output reg  [1:0]   south_dest,
    output reg  [255:0] south_data,
    output reg          north_valid,
    output reg          north_header,
    output reg  [1:0]   north_dest,
    output reg  [255:0] north_data
);

    localparam F_IDLE = 2'd0;
    localparam F_PENDING = 2'd1;
    localparam F_PAYLOAD = 2'd2;
    localparam F_LAST = 2'd3;

    localparam KIND_HEADER = 4'h1;
    localparam KIND_CONFIG = 4'h2;

    integer p;
    integer q;
    integer r;

    // framing, one machine a destination
    reg [1:0]  frame_state [0:7];
    reg [13:0] current_beats [0:7];
    reg [13:0] pending_beats [0:7];
    reg [7:0]  pending_last;

    // header slots, tokens and credits, one set a partition
    reg [255:0] slot_first [0:7];
    reg [255:0] slot_second [0:7];
    reg [7:0]   slot_half;
    reg [7:0]   slot_full;
    reg [1:0]   tokens [0:7];
    reg [3:0]   credits [0:7];

    // header release, one machine a trunk
    reg         south_release;
    reg [1:0]   south_release_part;
    reg         north_release;
    reg [1:0]   north_release_part;

    // beat classes
    wire [1:0]  state_now;
    wire        at_header;
    wire        is_payload;
    wire        is_first;
    wire        is_second;
    wire        is_config;
    wire        is_unknown;
    wire [3:0]  kind;
    wire        last;
    wire [13:0] beats;
    wire        north_side;
    wire        all_idle;
    wire        bist_accept;

    assign kind = beat_data[255:252];
    assign last = beat_data[248];
    assign beats = {1'b0, beat_data[215:203]} + {13'd0, |beat_data[202:200]};
    assign north_side = beat_dest[2];

    // destination lookups through the one-hot select, to keep the decoder off the take path
    reg [1:0] state_select;

    always @* begin
        state_select = 2'd0;
        for (r = 0; r < 8; r = r + 1) begin
            state_select = state_select | ({2{beat_select[r]}} & frame_state[r]);
        end
    end

    assign state_now = state_select;

    // a half-filled slot means the next beat of that destination is the header's second beat
    assign is_second = |(slot_half & beat_select);
    assign at_header = ~is_second & ((state_now == F_IDLE) | (state_now == F_PENDING));
    assign is_payload = ~is_second & ((state_now == F_PAYLOAD) | (state_now == F_LAST));
    assign is_first = at_header & (kind == KIND_HEADER);
    assign is_config = at_header & (kind == KIND_CONFIG);
    assign is_unknown = at_header & (kind != KIND_HEADER) & (kind != KIND_CONFIG);

    // release start, lowest partition first; a header whose second beat is here, or a token
    // that arrives now, starts it at once
    wire [7:0] arriving;
    wire [7:0] candidate;
    reg        south_start;
    reg [1:0]  south_start_part;
    reg        north_start;
    reg [1:0]  north_start_part;

    assign arriving = {8{beat_valid}} & slot_half & beat_select;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_candidate
            assign candidate[g] = (slot_full[g] | arriving[g]) & ((tokens[g] != 2'd0) | token[g]);
        end
    endgenerate

    always @* begin
        south_start = 1'b0;
        south_start_part = 2'd0;
        north_start = 1'b0;
        north_start_part = 2'd0;
        for (q = 3; q >= 0; q = q - 1) begin
            if (candidate[q]) begin
                south_start = ~south_release;
                south_start_part = q[1:0];
            end
            if (candidate[q + 4]) begin
                north_start = ~north_release;
                north_start_part = q[1:0];
            end
        end
    end

    wire south_busy;
    wire north_busy;
    wire trunk_free;
    wire has_credit;
    wire slot_free;

    assign south_busy = south_start | south_release;
    assign north_busy = north_start | north_release;
    assign trunk_free = north_side ? ~north_busy : ~south_busy;

    wire [7:0] credit_left;

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_credit_left
            assign credit_left[g] = credits[g] != 4'd0;
        end
    endgenerate

    assign has_credit = |(credit_left & beat_select);
    assign slot_free = ~|((slot_half | slot_full) & beat_select);

    wire take_payload;
    wire take_first;
    wire take_second;
    wire take_config;
    wire take_unknown;

    assign take_payload = beat_valid & is_payload & has_credit & trunk_free;
    assign take_first = beat_valid & is_first & slot_free;
    assign take_second = beat_valid & is_second;
    assign take_config = beat_valid & is_config & request_ready;
    assign take_unknown = beat_valid & is_unknown;

    // a beat for a partition without credit, or a header for a full slot, holds the whole stream
    assign beat_take = take_payload | take_first | take_second | take_config | take_unknown;

    // configuration packets
    assign all_idle = (frame_state[0] == F_IDLE) & (frame_state[1] == F_IDLE) & (frame_state[2] == F_IDLE) & (frame_state[3] == F_IDLE) & (frame_state[4] == F_IDLE) & (frame_state[5] == F_IDLE) & (frame_state[6] == F_IDLE) & (frame_state[7] == F_IDLE) & (slot_half == 8'd0);

    assign request_valid = beat_valid & is_config;
    assign request_opcode = beat_data[247:240];
    assign request_tag = beat_data[239:232];
    assign request_word = beat_data[63:0];
    assign request_idle = all_idle;

    // an accepted BIST start keeps the port closed until the run has reported
    assign bist_accept = is_config & (request_opcode == 8'h02) & all_idle;
    assign resume = beat_take & beat_suspect & ~bist_accept;

    // framing
    always @(posedge clk) begin
        if (!rst_n) begin
            pending_last <= 8'd0;
            for (p = 0; p < 8; p = p + 1) begin
                frame_state[p] <= F_IDLE;
                current_beats[p] <= 14'd0;
                pending_beats[p] <= 14'd0;
            end
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                if (beat_select[p]) begin
                    if (take_first) begin
                        case (frame_state[p])
                            F_IDLE: begin
                                pending_beats[p] <= beats;
                                current_beats[p] <= beats;
                                if (!last) begin
                                    frame_state[p] <= F_PENDING;
                                end else if (beats != 14'd0) begin
                                    frame_state[p] <= F_LAST;
                                end
                            end
                            default: begin
                                pending_beats[p] <= beats;
                                pending_last[p] <= last;
                                current_beats[p] <= pending_beats[p];
                                if (pending_beats[p] != 14'd0) begin
                                    frame_state[p] <= F_PAYLOAD;
                                end else if (!last) begin
                                    frame_state[p] <= F_PENDING;
                                end else if (beats != 14'd0) begin
                                    current_beats[p] <= beats;
                                    frame_state[p] <= F_LAST;
                                end else begin
                                    frame_state[p] <= F_IDLE;
                                end
                            end
                        endcase
                    end
                    if (take_payload) begin
                        current_beats[p] <= current_beats[p] - 14'd1;
                        if (current_beats[p] == 14'd1) begin
                            if (frame_state[p] == F_LAST) begin
                                frame_state[p] <= F_IDLE;
                            end else if (!pending_last[p]) begin
                                frame_state[p] <= F_PENDING;
                            end else if (pending_beats[p] != 14'd0) begin
                                current_beats[p] <= pending_beats[p];
                                frame_state[p] <= F_LAST;
                            end else begin
                                frame_state[p] <= F_IDLE;
                            end
                        end
                    end
                end
            end
        end
    end

    // header slots; an empty slot may take any header-kind beat of its partition, so the
    // data enables stay clear of the take logic
    always @(posedge clk) begin
        if (!rst_n) begin
            for (p = 0; p < 8; p = p + 1) begin
                slot_first[p] <= 256'd0;
                slot_second[p] <= 256'd0;
            end
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                if (beat_valid & beat_select[p] & ~slot_half[p] & ~slot_full[p] & (kind == KIND_HEADER)) begin
                    slot_first[p] <= beat_data;
                end
                if (beat_valid & beat_select[p] & slot_half[p]) begin
                    slot_second[p] <= beat_data;
                end
            end
        end
    end

    wire [7:0] released;

    assign released[3:0] = {4{south_release}} & (4'd1 << south_release_part);
    assign released[7:4] = {4{north_release}} & (4'd1 << north_release_part);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_half <= 8'd0;
            slot_full <= 8'd0;
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                if (take_first & beat_select[p]) begin
                    slot_half[p] <= 1'b1;
                end else if (take_second & beat_select[p]) begin
                    slot_half[p] <= 1'b0;
                    slot_full[p] <= 1'b1;
                end else if (released[p]) begin
                    slot_full[p] <= 1'b0;
                end
            end
        end
    end

    // tokens and credits
    wire [7:0] spent;

    assign spent = {8{take_payload}} & beat_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (p = 0; p < 8; p = p + 1) begin
                tokens[p] <= 2'd0;
                credits[p] <= 4'd8;
            end
        end else begin
            for (p = 0; p < 8; p = p + 1) begin
                if (token[p] & ~released[p]) begin
                    tokens[p] <= tokens[p] + 2'd1;
                end else if (~token[p] & released[p]) begin
                    tokens[p] <= tokens[p] - 2'd1;
                end
                if (credit[p] & ~spent[p]) begin
                    credits[p] <= credits[p] + 4'd1;
                end else if (~credit[p] & spent[p]) begin
                    credits[p] <= credits[p] - 4'd1;
                end
            end
        end
    end

    // release machines: first beat in the start cycle, second beat in the next
    always @(posedge clk) begin
        if (!rst_n) begin
            south_release <= 1'b0;
            south_release_part <= 2'd0;
            north_release <= 1'b0;
            north_release_part <= 2'd0;
        end else begin
            south_release <= south_start;
            north_release <= north_start;
            if (south_start) begin
                south_release_part <= south_start_part;
            end
            if (north_start) begin
                north_release_part <= north_start_part;
            end
        end
    end

    // trunk registers
    always @(posedge clk) begin
        if (!rst_n) begin
            south_valid <= 1'b0;
            south_header <= 1'b0;
            south_dest <= 2'd0;
        end else begin
            south_valid <= south_start | south_release | (take_payload & ~north_side);
            south_header <= south_start | south_release;
            if (south_start) begin
                south_dest <= south_start_part;
            end else if (south_release) begin
                south_dest <= south_release_part;
            end else begin
                south_dest <= beat_dest[1:0];
            end
        end
    end

    // the data follows the head beat of this trunk whether or not it is taken, valid qualifies it
    always @(posedge clk) begin
        if (!rst_n) begin
            south_data <= 256'd0;
        end else if (south_start) begin
            south_data <= slot_first[{1'b0, south_start_part}];
        end else if (south_release) begin
            south_data <= slot_second[{1'b0, south_release_part}];
        end else if (beat_valid & ~north_side) begin
            south_data <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            north_valid <= 1'b0;
            north_header <= 1'b0;
            north_dest <= 2'd0;
        end else begin
            north_valid <= north_start | north_release | (take_payload & north_side);
            north_header <= north_start | north_release;
            if (north_start) begin
                north_dest <= north_start_part;
            end else if (north_release) begin
                north_dest <= north_release_part;
            end else begin
                north_dest <= beat_dest[1:0];
            end
        end
    end

    // the data follows the head beat of this trunk whether or not it is taken, valid qualifies it
    always @(posedge clk) begin
        if (!rst_n) begin
            north_data <= 256'd0;
        end else if (north_start) begin
            north_data <= slot_first[{1'b1, north_start_part}];
        end else if (north_release) begin
            north_data <= slot_second[{1'b1, north_release_part}];
        end else if (beat_valid & north_side) begin
            north_data <= beat_data;
        end
    end

    // stream error flags
    always @(posedge clk) begin
        if (!rst_n) begin
            error_flags <= 2'd0;
        end else begin
            error_flags[0] <= (error_flags[0] & ~error_clear) | (take_first & (beat_data[234:232] != beat_dest));
            error_flags[1] <= (error_flags[1] & ~error_clear) | take_unknown;
        end
    end

    assign empty = (slot_half == 8'd0) & (slot_full == 8'd0) & ~south_valid & ~north_valid;

endmodule
