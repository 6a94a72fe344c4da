module wdec_config (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request_valid,
    output wire        request_ready,
    input  wire [7:0]  request_opcode,
    input  wire [7:0]  request_tag,
    input  wire [63:0] request_word,
    input  wire        request_idle,

    input  wire [31:0] part_error,
    input  wire [1:0]  top_error,
    output wire        error_clear,

    output reg         bist_start,
    input  wire        bist_done,
    input  wire [63:0] bist_result,
    output reg         bist_taken,

    output wire        packet_valid,
    input  wire        packet_ready,
    output wire [63:0] packet_head,
    output wire [63:0] packet_data
);

    localparam OP_ECHO = 8'h00;
    localparam OP_READ_STATUS = 8'h01;
    localparam OP_BIST_START = 8'h02;

    localparam TYPE_ECHO = 8'h00;
    localparam TYPE_STATUS = 8'h01;
    localparam TYPE_BIST_RUN = 8'h02;
    localparam TYPE_BIST_REFUSED = 8'h03;
    localparam TYPE_UNKNOWN = 8'h0F;

    reg        pending;
    reg [7:0]  opcode;
    reg [7:0]  tag;
    reg [63:0] word;
    reg        idle;

    reg        answer_valid;
    reg        answer_bist;
    reg [63:0] answer_head;
    reg [63:0] answer_data;

    reg [7:0]  answer_type;
    reg [63:0] answer_value;

    reg [31:0] part_seen;

    wire take;
    wire bist_run;
    wire form;
    wire answered;

    assign request_ready = ~pending;
    assign take = request_valid & ~pending;
    assign bist_run = (opcode == OP_BIST_START) & idle;

    // an accepted BIST start is answered by its result
    assign form = pending & ~answer_valid & (~bist_run | bist_done);
    assign answered = answer_valid & packet_ready;

    // request register, one packet at a time
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            opcode <= 8'd0;
            tag <= 8'd0;
            word <= 64'd0;
            idle <= 1'b0;
        end else if (take) begin
            pending <= 1'b1;
            opcode <= request_opcode;
            tag <= request_tag;
            word <= request_word;
            idle <= request_idle;
        end else if (form) begin
            pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= take & (request_opcode == OP_BIST_START) & request_idle;
        end
    end

    // answer
    always @* begin
        case (opcode)
            OP_ECHO: begin
                answer_type = TYPE_ECHO;
                answer_value = word;
            end
            OP_READ_STATUS: begin
                answer_type = TYPE_STATUS;
                answer_value = {30'd0, top_error, part_seen | part_error};
            end
            OP_BIST_START: begin
                answer_type = idle ? TYPE_BIST_RUN : TYPE_BIST_REFUSED;
                answer_value = idle ? bist_result : 64'd0;
            end
            default: begin
                answer_type = TYPE_UNKNOWN;
                answer_value = word;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            answer_valid <= 1'b0;
            answer_bist <= 1'b0;
            answer_head <= 64'd0;
            answer_data <= 64'd0;
        end else if (form) begin
            answer_valid <= 1'b1;
            answer_bist <= bist_run;
            answer_head <= {answer_type, tag, 48'd0};
            answer_data <= answer_value;
        end else if (answered) begin
            answer_valid <= 1'b0;
        end
    end

    // flags are sampled and cleared in the same cycle, so a flag raised in that cycle survives
    assign error_clear = form & (opcode == OP_READ_STATUS);

    // partitions send error events, held here until a read status answers them
    always @(posedge clk) begin
        if (!rst_n) begin
            part_seen <= 32'd0;
        end else if (error_clear) begin
            part_seen <= 32'd0;
        end else begin
            part_seen <= part_seen | part_error;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_taken <= 1'b0;
        end else begin
            bist_taken <= answered & answer_bist;
        end
    end

    assign packet_valid = answer_valid;
    assign packet_head = answer_head;
    assign packet_data = answer_data;

endmodule
