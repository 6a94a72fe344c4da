module wdec_west_in (
    input  wire         clk,
    input  wire         rst_n,
    // a copy of rst_n from the same fan-out stage that closes the port alone
    input  wire         port_rst_n,

    input  wire         west_in_valid,
    output wire         west_in_ready,
    input  wire [2:0]   west_in_dest,
    input  wire [255:0] west_in_data,

    output wire         beat_valid,
    output wire [2:0]   beat_dest,
    output wire [7:0]   beat_select,
    output wire [255:0] beat_data,
    output wire         beat_suspect,
    input  wire         beat_take,
    input  wire         resume
);

    // two entries written in turn; the dispatcher only moves the read pointer,
    // so its late take signal never reaches the 256-bit enables
    reg         ready_q;
    reg         hold;
    reg [1:0]   count;
    reg         write_ptr;
    reg         read_ptr;
    reg         read_ptr_fields;

    reg [2:0]   entry_dest [0:1];
    reg [7:0]   entry_select [0:1];
    reg [255:0] entry_data [0:1];
    reg [1:0]   entry_suspect;

    wire        accept;
    wire        suspect;
    wire [1:0]  count_next;
    wire        hold_next;

    assign accept = west_in_valid & ready_q;

    // a beat that may be a BIST start closes the port until the dispatcher has classified it
    assign suspect = (west_in_data[255:252] == 4'h2) & (west_in_data[247:240] == 8'h02);

    assign count_next = count + {1'b0, accept} - {1'b0, beat_take};
    assign hold_next = (hold & ~resume) | (accept & suspect);

    // port ready and occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            hold <= 1'b0;
            count <= 2'd0;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            read_ptr_fields <= 1'b0;
        end else begin
            ready_q <= (count_next != 2'd2) & ~hold_next;
            hold <= hold_next;
            count <= count_next;
            if (accept) begin
                write_ptr <= ~write_ptr;
            end
            if (beat_take) begin
                read_ptr <= ~read_ptr;
                read_ptr_fields <= ~read_ptr_fields;
            end
        end
    end

    // entries; while ready is high the entry at the write pointer is free, so it follows the port
    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_suspect <= 2'd0;
            for (e = 0; e < 2; e = e + 1) begin
                entry_dest[e] <= 3'd0;
                entry_select[e] <= 8'd0;
                entry_data[e] <= 256'd0;
            end
        end else begin
            for (e = 0; e < 2; e = e + 1) begin
                if (ready_q & (write_ptr == e[0])) begin
                    entry_dest[e] <= west_in_dest;
                    entry_select[e] <= 8'd1 << west_in_dest;
                    entry_data[e] <= west_in_data;
                    entry_suspect[e] <= suspect;
                end
            end
        end
    end

    // the port is closed in every cycle in which this unit's registers sample the reset
    assign west_in_ready = ready_q & port_rst_n;
    assign beat_valid = count != 2'd0;
    // the header fields that the dispatcher decodes get their own copy of the read pointer,
    // so they do not wait for the buffer tree of the 256-bit select
    wire [199:0] data_bulk;
    wire [55:0]  data_fields;

    assign data_bulk = read_ptr ? entry_data[1][199:0] : entry_data[0][199:0];
    assign data_fields = read_ptr_fields ? entry_data[1][255:200] : entry_data[0][255:200];

    assign beat_dest = entry_dest[read_ptr_fields];
    assign beat_select = entry_select[read_ptr_fields];
    assign beat_suspect = entry_suspect[read_ptr_fields];
    assign beat_data = {data_fields, data_bulk};

endmodule
