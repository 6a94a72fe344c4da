module wdec_part_input #(
    parameter VIEW = 2
) (
    input  wire                  clk,
    input  wire                  reset,

    input  wire                  in_valid,
    input  wire                  in_header,
    input  wire [255:0]          in_data,
    output reg                   in_credit,

    output wire                  header_valid,
    output wire [231:0]          header_data,

    output reg  [3:0]            payload_count,
    output wire [VIEW*256-1:0]   payload_view,
    input  wire [1:0]            payload_pop,
    output wire                  empty
);

    localparam DEPTH = 8;

    // input register
    reg         beat_valid;
    reg         beat_header;
    reg [255:0] beat_data;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_header <= 1'b0;
            beat_data <= 256'd0;
        end else begin
            beat_valid <= in_valid;
            beat_header <= in_header;
            if (in_valid) begin
                beat_data <= in_data;
            end
        end
    end

    assign header_valid = beat_valid & beat_header;
    assign header_data = beat_data[231:0];

    // payload buffer, oldest beat at entry 0. a beat that the router frees is removed in the next
    // cycle, so that the router's decision does not reach every buffer register in its own cycle
    reg [255:0] buffer [0:DEPTH-1];
    reg [1:0]   pending;

    wire push;
    assign push = beat_valid & ~beat_header;

    always @(posedge clk) begin
        if (reset) begin
            payload_count <= 4'd0;
            pending <= 2'd0;
        end else begin
            case (payload_pop)
                2'd1: payload_count <= payload_count + {3'd0, push} - 4'd1;
                2'd2: payload_count <= payload_count + {3'd0, push} - 4'd2;
                default: payload_count <= payload_count + {3'd0, push};
            endcase
            pending <= payload_pop;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire [255:0] next_1;
            wire [255:0] next_2;
            if (slot + 1 < DEPTH) begin : g_next_1
                assign next_1 = buffer[slot+1];
            end else begin : g_last_1
                assign next_1 = 256'd0;
            end
            if (slot + 2 < DEPTH) begin : g_next_2
                assign next_2 = buffer[slot+2];
            end else begin : g_last_2
                assign next_2 = 256'd0;
            end

            always @(posedge clk) begin
                if (reset) begin
                    buffer[slot] <= 256'd0;
                end else if (slot < payload_count) begin
                    if (pending == 2'd1) begin
                        buffer[slot] <= next_1;
                    end else if (pending == 2'd2) begin
                        buffer[slot] <= next_2;
                    end
                end else if (push & (slot == payload_count)) begin
                    buffer[slot] <= beat_data;
                end
            end
        end

        for (slot = 0; slot < VIEW; slot = slot + 1) begin : g_view
            assign payload_view[slot*256 +: 256] = (pending == 2'd0) ? buffer[slot] : (pending == 2'd1) ? buffer[slot+1] : buffer[slot+2];
        end
    endgenerate

    assign empty = (payload_count == 4'd0) & ~beat_valid;

    // credit return, one pulse a beat
    reg [2:0] credits_owed;
    wire [2:0] credits_total;
    assign credits_total = credits_owed + {1'b0, payload_pop};

    always @(posedge clk) begin
        if (reset) begin
            credits_owed <= 3'd0;
            in_credit <= 1'b0;
        end else begin
            in_credit <= credits_total != 3'd0;
            credits_owed <= credits_total - {2'd0, credits_total != 3'd0};
        end
    end

endmodule
