module wdec_bist_seq #(
    parameter FLAGS = 64
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        quiet,

    output reg         bist_en,
    output reg         command_valid,
    output reg         command_write,
    output reg  [7:0]  command_addr,
    output reg         command_data,
    output reg         command_compare,
    output reg         command_expect,

    input  wire [FLAGS-1:0] fail,
    output wire             done,
    output reg  [FLAGS-1:0] result,
    input  wire             taken,
    output reg              resume
);

    localparam S_IDLE = 3'd0;
    localparam S_DRAIN = 3'd1;
    localparam S_SETUP = 3'd2;
    localparam S_RUN = 3'd3;
    localparam S_FLUSH = 3'd4;
    localparam S_REPORT = 3'd5;

    // quiet cycles before the run, more than a round trip through the stations
    localparam DRAIN_CYCLES = 5'd16;
    // bist_en reaches the partitions ahead of the first operation
    localparam SETUP_CYCLES = 5'd4;
    // last compare back up the stations
    localparam FLUSH_CYCLES = 5'd16;

    reg [2:0] state;
    reg [4:0] count;
    reg [2:0] element;
    reg [7:0] addr;
    reg       phase;

    reg       op_write;
    reg       op_value;
    wire      down;
    wire      single;
    wire      last_op;
    wire      last_addr;

    // march C- elements 0 to 5: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
    assign down = (element == 3'd3) | (element == 3'd4);
    assign single = (element == 3'd0) | (element == 3'd5);
    assign last_addr = down ? (addr == 8'd0) : (addr == 8'd255);
    assign last_op = single | phase;

    always @* begin
        case (element)
            3'd0: begin
                op_write = 1'b1;
                op_value = 1'b0;
            end
            3'd1: begin
                op_write = phase;
                op_value = phase;
            end
            3'd2: begin
                op_write = phase;
                op_value = ~phase;
            end
            3'd3: begin
                op_write = phase;
                op_value = phase;
            end
            3'd4: begin
                op_write = phase;
                op_value = ~phase;
            end
            default: begin
                op_write = 1'b0;
                op_value = 1'b0;
            end
        endcase
    end

    // sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            count <= 5'd0;
            element <= 3'd0;
            addr <= 8'd0;
            phase <= 1'b0;
            bist_en <= 1'b0;
            resume <= 1'b0;
        end else begin
            resume <= 1'b0;
            case (state)
                S_IDLE: begin
                    count <= 5'd0;
                    if (start) begin
                        state <= S_DRAIN;
                    end
                end
                S_DRAIN: begin
                    if (!quiet) begin
                        count <= 5'd0;
                    end else if (count == DRAIN_CYCLES - 5'd1) begin
                        count <= 5'd0;
                        bist_en <= 1'b1;
                        state <= S_SETUP;
                    end else begin
                        count <= count + 5'd1;
                    end
                end
                S_SETUP: begin
                    if (count == SETUP_CYCLES - 5'd1) begin
                        count <= 5'd0;
                        element <= 3'd0;
                        addr <= 8'd0;
                        phase <= 1'b0;
                        state <= S_RUN;
                    end else begin
                        count <= count + 5'd1;
                    end
                end
                S_RUN: begin
                    if (!last_op) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (!last_addr) begin
                            addr <= down ? addr - 8'd1 : addr + 8'd1;
                        end else if (element == 3'd5) begin
                            state <= S_FLUSH;
                        end else begin
                            element <= element + 3'd1;
                            addr <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
                        end
                    end
                end
                S_FLUSH: begin
                    if (count == FLUSH_CYCLES - 5'd1) begin
                        count <= 5'd0;
                        state <= S_REPORT;
                    end else begin
                        count <= count + 5'd1;
                    end
                end
                S_REPORT: begin
                    if (taken) begin
                        bist_en <= 1'b0;
                        resume <= 1'b1;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // command register
    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_write <= 1'b0;
            command_addr <= 8'd0;
            command_data <= 1'b0;
            command_compare <= 1'b0;
            command_expect <= 1'b0;
        end else begin
            command_valid <= state == S_RUN;
            command_write <= (state == S_RUN) & op_write;
            command_addr <= addr;
            command_data <= op_write & op_value;
            command_compare <= (state == S_RUN) & ~op_write;
            command_expect <= ~op_write & op_value;
        end
    end

    // result
    always @(posedge clk) begin
        if (!rst_n) begin
            result <= {FLAGS{1'b0}};
        end else if ((state == S_FLUSH) & (count == FLUSH_CYCLES - 5'd1)) begin
            result <= fail;
        end
    end

    assign done = state == S_REPORT;

endmodule
