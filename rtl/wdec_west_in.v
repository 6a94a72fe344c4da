module wdec_west_in (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         west_in_valid,
    output wire         west_in_ready,
    input  wire [2:0]   west_in_dest,
    input  wire [255:0] west_in_data,

    output wire         beat_valid,
    output wire [2:0]   beat_dest,
    output wire [255:0] beat_data,
    output wire         beat_suspect,
    input  wire         beat_take,
    input  wire         resume
);

    reg         ready_q;
    reg         hold;

    reg         head_valid;
    reg [2:0]   head_dest;
    reg [255:0] head_data;
    reg         head_suspect;

    reg         skid_valid;
    reg [2:0]   skid_dest;
    reg [255:0] skid_data;
    reg         skid_suspect;

    wire accept;
    wire suspect;
    wire head_free;
    wire skid_valid_next;
    wire hold_next;

    assign accept = west_in_valid & ready_q;

    // a beat that may be a BIST start closes the port until the dispatcher has classified it
    assign suspect = (west_in_data[255:252] == 4'h2) & (west_in_data[247:240] == 8'h02);

    assign head_free = ~head_valid | beat_take;
    assign skid_valid_next = skid_valid ? ~head_free : (accept & ~head_free);
    assign hold_next = (hold & ~resume) | (accept & suspect);

    // port ready
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            hold <= 1'b0;
        end else begin
            ready_q <= ~skid_valid_next & ~hold_next;
            hold <= hold_next;
        end
    end

    // head register, fed by the skid entry first
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= skid_valid | accept;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_dest <= 3'd0;
            head_data <= 256'd0;
            head_suspect <= 1'b0;
        end else if (head_free) begin
            if (skid_valid) begin
                head_dest <= skid_dest;
                head_data <= skid_data;
                head_suspect <= skid_suspect;
            end else begin
                head_dest <= west_in_dest;
                head_data <= west_in_data;
                head_suspect <= suspect;
            end
        end
    end

    // skid entry, written only while empty
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_dest <= 3'd0;
            skid_data <= 256'd0;
            skid_suspect <= 1'b0;
        end else if (~skid_valid) begin
            skid_dest <= west_in_dest;
            skid_data <= west_in_data;
            skid_suspect <= suspect;
        end
    end

    assign west_in_ready = ready_q;
    assign beat_valid = head_valid;
    assign beat_dest = head_dest;
    assign beat_data = head_data;
    assign beat_suspect = head_suspect;

endmodule
