module wdec_status (
    input  wire        clk,
    input  wire        rst_n,
    // a copy of rst_n from the same fan-out stage that closes the port alone
    input  wire        port_rst_n,

    input  wire        packet_valid,
    output wire        packet_ready,
    input  wire [63:0] packet_head,
    input  wire [63:0] packet_data,

    output wire        west_st_valid,
    input  wire        west_st_ready,
    output wire [63:0] west_st_data
);

    reg        out_valid;
    reg [63:0] out_data;
    reg        next_valid;
    reg [63:0] next_data;

    wire load;
    wire sent;

    // a packet is taken only when both beats are free, so west_st_ready only steers the shift
    assign packet_ready = ~out_valid & ~next_valid;
    assign load = packet_valid & packet_ready;
    assign sent = out_valid & west_st_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 64'd0;
        end else if (load) begin
            out_valid <= 1'b1;
            out_data <= packet_head;
        end else if (sent) begin
            out_valid <= next_valid;
            out_data <= next_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_data <= 64'd0;
        end else if (load) begin
            next_valid <= 1'b1;
            next_data <= packet_data;
        end else if (sent) begin
            next_valid <= 1'b0;
        end
    end

    // the port is closed in every cycle in which this unit's registers sample the reset
    assign west_st_valid = out_valid & port_rst_n;
    assign west_st_data = out_data;

endmodule
