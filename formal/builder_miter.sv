// the table builder against its mutant, on the same inputs
module builder_miter (
    input  wire        clk,
    input  wire        reset,
    input  wire        hold,
    input  wire        start,
    input  wire [63:0] lengths,
    input  wire        start_parity
);

    wire        busy          [0:1];
    wire        done          [0:1];
    wire        done_parity   [0:1];
    wire        code_error    [0:1];
    wire        write_valid   [0:1];
    wire        write_parity  [0:1];
    wire [7:0]  write_address [0:1];
    wire [31:0] write_data    [0:1];

    wdec_table_builder u_original (
        .clk           (clk),
        .reset         (reset),
        .hold          (hold),
        .start         (start),
        .lengths       (lengths),
        .start_parity  (start_parity),
        .busy          (busy[0]),
        .done          (done[0]),
        .done_parity   (done_parity[0]),
        .code_error    (code_error[0]),
        .write_valid   (write_valid[0]),
        .write_parity  (write_parity[0]),
        .write_address (write_address[0]),
        .write_data    (write_data[0])
    );

    wdec_table_builder_mutant u_mutant (
        .clk           (clk),
        .reset         (reset),
        .hold          (hold),
        .start         (start),
        .lengths       (lengths),
        .start_parity  (start_parity),
        .busy          (busy[1]),
        .done          (done[1]),
        .done_parity   (done_parity[1]),
        .code_error    (code_error[1]),
        .write_valid   (write_valid[1]),
        .write_parity  (write_parity[1]),
        .write_address (write_address[1]),
        .write_data    (write_data[1])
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

    // cycles in a row out of reset with the builder idle and no start
    reg [4:0] quiet = 5'd0;
    always @(posedge clk) begin
        if (reset || start || busy[0]) begin
            quiet <= 5'd0;
        end else if (quiet != 5'd31) begin
            quiet <= quiet + 5'd1;
        end
    end

    reg       reset_before = 1'b1;
    reg       hold_before = 1'b0;
    reg [1:0] clear = 2'd0;
    always @(posedge clk) begin
        reset_before <= reset;
        hold_before <= hold;
        if (reset && !hold) begin
            clear <= (clear == 2'd2) ? 2'd2 : clear + 2'd1;
        end else begin
            clear <= 2'd0;
        end
    end

    wire run_starts;
    assign run_starts = hold && !reset && !(hold_before && !reset_before);

    always @(*) begin
        if (checking) begin
`ifndef OPEN_HOLD
            // spec BIST sequencer: bist_en rises only after every partition, its builder included,
            // has been idle for 16 cycles, and no header arrives while the run lasts
            if (run_starts) begin
                assume (quiet >= 5'd16);
            end
            if (hold) begin
                assume (!start);
            end
`endif
`ifdef RESET_RULE
            // spec Reset: a reset of the partition ends with at least two cycles of hold at 0
            if (reset_before && !reset) begin
`ifdef SHORT_RESET
                assume (clear >= 2'd1);
`else
                assume (clear == 2'd2);
`endif
            end
`endif
        end
    end

`define ORIGINAL u_original
`define MUTANT u_mutant
`define STAGE(st) `ORIGINAL.g_stage[st]

    // outputs, from the first reset edge
    always @(*) begin
        if (checking) begin
`ifndef WRITE_EXTRA
            assert (write_valid[0] == write_valid[1]);
`else
            if (write_valid[0] != write_valid[1]) begin
                assert (!write_valid[0] && write_address[0] == 8'd0);
            end
`endif
            assert (write_parity[0] == write_parity[1]);
            assert (write_address[0] == write_address[1]);
            assert (write_data[0] == write_data[1]);
            assert (done[0] == done[1]);
            assert (done_parity[0] == done_parity[1]);
            assert (code_error[0] == code_error[1]);
`ifdef BUSY_IN_RESET
            assert (busy[0] == busy[1]);
`elsif BUSY_OUT_OF_RESET
            // the header and stat_idle are reset while the partition is
            if (!reset) begin
                assert (busy[0] == busy[1]);
            end
`elsif BUSY_FREE
`else
            assert (busy[0] == busy[1]);
`endif
        end
    end

`ifdef LEMMAS
`ifdef SETTLED
    // an idle pipeline has run into the state that it would hold if it kept advancing
    wire [3:0] match_done;
    wire [3:0] stage_done;
    wire       station_done;

    genvar st;
    generate
        for (st = 0; st < 4; st = st + 1) begin : g_settled
            assign match_done[st] = `ORIGINAL.match_valid[st] == `STAGE(st).valid_in
                                    && `ORIGINAL.match_window[8*st +: 8] == `STAGE(st).base_window
                                    && `ORIGINAL.match_found[16*st +: 16] == `STAGE(st).found
                                    && `ORIGINAL.match_cumulative[4*st +: 4] == `STAGE(st).cumulative_in
                                    && `ORIGINAL.match_alive[st] == `STAGE(st).alive_in
                                    && `ORIGINAL.match_entry[32*st +: 32] == `STAGE(st).entry_in;
            if (st < 3) begin : g_state
                assign stage_done[st] = `ORIGINAL.stage_valid[st] == `ORIGINAL.match_valid[st]
                                        && `ORIGINAL.stage_window[8*st +: 8] == `ORIGINAL.match_window[8*st +: 8]
                                        && `ORIGINAL.stage_entry[32*st +: 32] == `STAGE(st).entry_out
                                        && `ORIGINAL.stage_alive[st] == `STAGE(st).keep
                                        && `ORIGINAL.stage_cumulative[4*st +: 4]
                                           == (`STAGE(st).keep ? `STAGE(st).cumulative[3:0] : `ORIGINAL.match_cumulative[4*st +: 4]);
            end else begin : g_last
                assign stage_done[st] = `ORIGINAL.stage_valid[st] == `ORIGINAL.match_valid[st]
                                        && `ORIGINAL.stage_window[8*st +: 8] == `ORIGINAL.match_window[8*st +: 8]
                                        && `ORIGINAL.stage_entry[32*st +: 32] == `STAGE(st).entry_out;
            end
        end
    endgenerate

    assign station_done = `ORIGINAL.write_parity == `ORIGINAL.parity
                          && `ORIGINAL.write_address == `ORIGINAL.stage_window[31:24]
                          && `ORIGINAL.write_data == `ORIGINAL.stage_entry[127:96];

    always @(*) begin
        if (checking) begin
            // an idle builder has counted its window back to 0
            if (!`ORIGINAL.running) begin
                assert (`ORIGINAL.counter[7:0] == 8'd0);
            end
            if (quiet >= 5'd1) begin
                assert (!busy[0]);
                assert (match_done[0]);
            end
            if (quiet >= 5'd2) begin
                assert (stage_done[0]);
                assert (`ORIGINAL.done_parity == `ORIGINAL.write_parity);
            end
            if (quiet >= 5'd3) assert (match_done[1]);
            if (quiet >= 5'd4) assert (stage_done[1]);
            if (quiet >= 5'd5) assert (match_done[2]);
            if (quiet >= 5'd6) assert (stage_done[2]);
            if (quiet >= 5'd7) assert (match_done[3]);
            if (quiet >= 5'd8) assert (stage_done[3]);
            if (quiet >= 5'd9) assert (station_done);
            if (hold && !reset) begin
                assert (quiet >= 5'd16);
            end
        end
    end
`endif

    // lengths over 8 are dropped on entry, so no length indexes past the resolve vectors
    integer n;
    always @(*) begin
        if (checking) begin
            for (n = 0; n < 16; n = n + 1) begin
                assert (`ORIGINAL.length_used[4*n +: 4] <= 4'd8);
                assert (`ORIGINAL.code_length[4*n +: 4] <= 4'd8);
            end
        end
    end

`define SAME(name) assert (`ORIGINAL.name == `MUTANT.name);
    // every register equal on both sides but those named below
    always @(*) begin
        if (checking) begin
            `SAME(length_used)
            `SAME(length_count)
            `SAME(length_bad)
            `SAME(parity)
            `SAME(step1)
            `SAME(step3)
            `SAME(first_code)
            `SAME(rank)
            `SAME(code)
            `SAME(mask)
            `SAME(code_valid)
            `SAME(code_length)
            `SAME(code_error)
            `SAME(running)
            `SAME(counter)
            `SAME(match_window)
            `SAME(match_found)
            `SAME(match_cumulative)
            `SAME(match_alive)
            `SAME(match_entry)
            `SAME(stage_window)
            `SAME(stage_entry)
            `SAME(stage_cumulative)
            `SAME(stage_alive)
            `SAME(write_parity)
            `SAME(write_address)
            `SAME(write_data)
            `SAME(done)
            `SAME(done_parity)
            `SAME(match_valid[2:0])
            `SAME(stage_valid[1:0])
`ifdef STEP2_RESET
            // the mutant's step2 takes step1 in the first reset cycle and is cleared by the second
            if (!reset_before || clear == 2'd2) begin
                `SAME(step2)
            end
`else
            `SAME(step2)
`endif
`ifdef WRITE_EXTRA
            // one stale valid passes the last stages of an idle pipeline, whose windows are 0
            if (`ORIGINAL.stage_valid[2] != `MUTANT.stage_valid[2]) begin
                assert (!`ORIGINAL.stage_valid[2] && `ORIGINAL.stage_window[23:16] == 8'd0 && quiet >= 5'd16);
            end
            if (`ORIGINAL.match_valid[3] != `MUTANT.match_valid[3]) begin
                assert (!`ORIGINAL.match_valid[3] && `ORIGINAL.match_window[31:24] == 8'd0);
            end
            if (`ORIGINAL.stage_valid[3] != `MUTANT.stage_valid[3]) begin
                assert (!`ORIGINAL.stage_valid[3] && `ORIGINAL.stage_window[31:24] == 8'd0);
            end
            if (`ORIGINAL.write_valid != `MUTANT.write_valid) begin
                assert (!`ORIGINAL.write_valid && `ORIGINAL.write_address == 8'd0);
            end
`else
            `SAME(stage_valid[3:2])
            `SAME(match_valid[3])
            `SAME(write_valid)
`endif
        end
    end
`endif

endmodule
