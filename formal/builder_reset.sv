// reset values of the input register and the west entries, each against its mutant
module input_miter (
    input  wire         clk,
    input  wire         reset,
    input  wire         in_valid,
    input  wire         in_header,
    input  wire [255:0] in_data,
    input  wire [1:0]   payload_pop
);

    wire         in_credit     [0:1];
    wire         header_valid  [0:1];
    wire [231:0] header_data   [0:1];
    wire [3:0]   payload_count [0:1];
    wire [511:0] payload_view  [0:1];
    wire         empty         [0:1];

    wdec_part_input #(
        .VIEW (2)
    ) u_original (
        .clk           (clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_header     (in_header),
        .in_data       (in_data),
        .in_credit     (in_credit[0]),
        .header_valid  (header_valid[0]),
        .header_data   (header_data[0]),
        .payload_count (payload_count[0]),
        .payload_view  (payload_view[0]),
        .payload_pop   (payload_pop),
        .empty         (empty[0])
    );

    wdec_part_input_mutant #(
        .VIEW (2)
    ) u_mutant (
        .clk           (clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_header     (in_header),
        .in_data       (in_data),
        .in_credit     (in_credit[1]),
        .header_valid  (header_valid[1]),
        .header_data   (header_data[1]),
        .payload_count (payload_count[1]),
        .payload_view  (payload_view[1]),
        .payload_pop   (payload_pop),
        .empty         (empty[1])
    );

    // checks start with the first reset edge
    reg checking = 1'b0;
    always @(posedge clk) begin
        if (reset) begin
            checking <= 1'b1;
        end
    end

    always @(*) begin
        if (!checking) begin
            assume (reset);
        end
    end

    always @(*) begin
        if (checking) begin
            assert (in_credit[0] == in_credit[1]);
            assert (header_valid[0] == header_valid[1]);
            assert (header_data[0] == header_data[1]);
            assert (payload_count[0] == payload_count[1]);
            assert (payload_view[0] == payload_view[1]);
            assert (empty[0] == empty[1]);
`ifdef STATE
            assert (u_original.pending == u_mutant.pending);
`endif
        end
    end

`ifdef LEMMAS
    // pending differs only in the cycle after a reset edge, when the buffer is empty and clear
    integer n;
    always @(*) begin
        if (checking) begin
            assert (u_original.beat_valid == u_mutant.beat_valid);
            assert (u_original.beat_header == u_mutant.beat_header);
            assert (u_original.beat_data == u_mutant.beat_data);
            assert (u_original.payload_count == u_mutant.payload_count);
            assert (u_original.credits_owed == u_mutant.credits_owed);
            for (n = 0; n < 8; n = n + 1) begin
                assert (u_original.buffer[n] == u_mutant.buffer[n]);
            end
            if (u_original.pending != u_mutant.pending) begin
                assert (u_original.payload_count == 4'd0);
                for (n = 0; n < 8; n = n + 1) begin
                    assert (u_original.buffer[n] == 256'd0);
                end
            end
        end
    end
`endif

endmodule

module west_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         west_in_valid,
    input  wire [2:0]   west_in_dest,
    input  wire [255:0] west_in_data,
    input  wire         beat_take,
    input  wire         resume
);

    wire         west_in_ready [0:1];
    wire         beat_valid    [0:1];
    wire [2:0]   beat_dest     [0:1];
    wire [7:0]   beat_select   [0:1];
    wire [255:0] beat_data     [0:1];
    wire         beat_suspect  [0:1];

    wdec_west_in u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_rst_n    (rst_n),
        .west_in_valid (west_in_valid),
        .west_in_ready (west_in_ready[0]),
        .west_in_dest  (west_in_dest),
        .west_in_data  (west_in_data),
        .beat_valid    (beat_valid[0]),
        .beat_dest     (beat_dest[0]),
        .beat_select   (beat_select[0]),
        .beat_data     (beat_data[0]),
        .beat_suspect  (beat_suspect[0]),
        .beat_take     (beat_take),
        .resume        (resume)
    );

    wdec_west_in_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_rst_n    (rst_n),
        .west_in_valid (west_in_valid),
        .west_in_ready (west_in_ready[1]),
        .west_in_dest  (west_in_dest),
        .west_in_data  (west_in_data),
        .beat_valid    (beat_valid[1]),
        .beat_dest     (beat_dest[1]),
        .beat_select   (beat_select[1]),
        .beat_data     (beat_data[1]),
        .beat_suspect  (beat_suspect[1]),
        .beat_take     (beat_take),
        .resume        (resume)
    );

    reg checking = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    always @(*) begin
        if (!checking) begin
            assume (!rst_n);
        end
        // wdec_dispatch takes a beat only while beat_valid is set
        if (checking && beat_take) begin
            assume (beat_valid[0]);
        end
    end

    // the dispatcher reads the beat's fields only while beat_valid is set
    always @(*) begin
        if (checking) begin
            assert (west_in_ready[0] == west_in_ready[1]);
            assert (beat_valid[0] == beat_valid[1]);
`ifndef IDLE
            if (beat_valid[0]) begin
`endif
                assert (beat_dest[0] == beat_dest[1]);
                assert (beat_select[0] == beat_select[1]);
                assert (beat_data[0] == beat_data[1]);
                assert (beat_suspect[0] == beat_suspect[1]);
`ifndef IDLE
            end
`endif
        end
    end

`ifdef LEMMAS
    // the entries that hold a beat, the one at the read pointer first
    always @(*) begin
        if (checking) begin
            assert (u_original.ready_q == u_mutant.ready_q);
            assert (u_original.hold == u_mutant.hold);
            assert (u_original.count == u_mutant.count);
            assert (u_original.write_ptr == u_mutant.write_ptr);
            assert (u_original.read_ptr == u_mutant.read_ptr);
            assert (u_original.read_ptr_fields == u_original.read_ptr);
            assert (u_original.read_ptr_fields == u_mutant.read_ptr_fields);
            assert (u_original.count <= 2'd2);
            assert (u_original.entry_dest[0] == u_mutant.entry_dest[0]);
            assert (u_original.entry_dest[1] == u_mutant.entry_dest[1]);
            assert (u_original.entry_select[0] == u_mutant.entry_select[0]);
            assert (u_original.entry_select[1] == u_mutant.entry_select[1]);
            assert (u_original.entry_suspect == u_mutant.entry_suspect);
            assert (u_original.entry_data[0] == u_mutant.entry_data[0]);
            if (u_original.count == 2'd2 || (u_original.count == 2'd1 && u_original.read_ptr)) begin
                assert (u_original.entry_data[1] == u_mutant.entry_data[1]);
            end
            if (u_original.count != 2'd0) begin
                assert (u_original.write_ptr == (u_original.read_ptr ^ u_original.count[0]));
            end else begin
                assert (u_original.write_ptr == u_original.read_ptr);
            end
            // while ready is high the entry at the write pointer follows the port
            if (u_original.ready_q && u_original.write_ptr) begin
                assert (u_original.count != 2'd2);
            end
        end
    end
`endif

endmodule
