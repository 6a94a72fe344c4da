module wdec_bus_station #(
    parameter DATA_WIDTH = 256,
    parameter CONTROL_WIDTH = 18,
    parameter UP_WIDTH = 60
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     down_valid_in,
    input  wire [DATA_WIDTH-1:0]    down_data_in,
    input  wire [CONTROL_WIDTH-1:0] down_control_in,
    output reg                      down_valid_out,
    output reg  [DATA_WIDTH-1:0]    down_data_out,
    output reg  [CONTROL_WIDTH-1:0] down_control_out,

    input  wire [UP_WIDTH-1:0]      up_in,
    output reg  [UP_WIDTH-1:0]      up_out
);

    // downward beat
    always @(posedge clk) begin
        if (!rst_n) begin
            down_valid_out <= 1'b0;
            down_control_out <= {CONTROL_WIDTH{1'b0}};
        end else begin
            down_valid_out <= down_valid_in;
            down_control_out <= down_control_in;
        end
    end

    // the data bus only moves with a beat, to keep the trunk quiet between beats
    always @(posedge clk) begin
        if (!rst_n) begin
            down_data_out <= {DATA_WIDTH{1'b0}};
        end else if (down_valid_in) begin
            down_data_out <= down_data_in;
        end
    end

    // upward flags and pulses
    always @(posedge clk) begin
        if (!rst_n) begin
            up_out <= {UP_WIDTH{1'b0}};
        end else begin
            up_out <= up_in;
        end
    end

endmodule
