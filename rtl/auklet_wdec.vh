(
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,
    input  wire          scan_en,
    // scan_in[7:0] feed the top's own chains, which are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [47:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [47:0]   scan_out,

    input  wire          west_in_valid,
    output wire          west_in_ready,
    input  wire [2:0]    west_in_dest,
    input  wire [255:0]  west_in_data,

    output wire          west_st_valid,
    input  wire          west_st_ready,
    output wire [63:0]   west_st_data,

    output wire [7:0]    east_valid,
    input  wire [7:0]    east_ready,
    output wire [1023:0] east_data
);

    localparam LANES = `WDEC_LANES;
    localparam MACROS = 2 * LANES;
    localparam UP_WIDTH = 28 + 4 * MACROS;

    // reset fan-out
    wire [8:0] unit_rst_n;
    wire [7:0] part_rst_n;
    wire [1:0] port_rst_n;

    wdec_reset #(
        .UNITS (9),
        .PARTS (8),
        .PORTS (2)
    ) u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .unit_rst_n (unit_rst_n),
        .part_rst_n (part_rst_n),
        .port_rst_n (port_rst_n)
    );

    // west input
    wire         beat_valid;
    wire [2:0]   beat_dest;
    wire [7:0]   beat_select;
    wire [255:0] beat_data;
    wire         beat_suspect;
    wire         beat_take;
    wire         dispatch_resume;
    wire         bist_resume;

    wdec_west_in u_west_in (
        .clk           (clk),
        .rst_n         (unit_rst_n[0]),
        .port_rst_n    (port_rst_n[0]),
        .west_in_valid (west_in_valid),
        .west_in_ready (west_in_ready),
        .west_in_dest  (west_in_dest),
        .west_in_data  (west_in_data),
        .beat_valid    (beat_valid),
        .beat_dest     (beat_dest),
        .beat_select   (beat_select),
        .beat_data     (beat_data),
        .beat_suspect  (beat_suspect),
        .beat_take     (beat_take),
        .resume        (dispatch_resume | bist_resume)
    );

    // dispatcher
    wire [7:0]   part_token;
    wire [7:0]   part_credit;
    wire [7:0]   part_idle;
    wire [8*MACROS-1:0] part_fail;
    wire [31:0]  part_error;
    wire [7:0]   top_token;
    wire [7:0]   top_credit;
    wire [7:0]   top_idle;
    wire [8*MACROS-1:0] top_fail;
    wire [31:0]  top_part_error;

    wire         request_valid;
    wire         request_ready;
    wire [7:0]   request_opcode;
    wire [7:0]   request_tag;
    wire [63:0]  request_word;
    wire         request_idle;
    wire [1:0]   stream_error;
    wire         error_clear;
    wire         dispatch_empty;

    wire         south_valid;
    wire         south_header;
    wire [1:0]   south_dest;
    wire [255:0] south_data;
    wire         north_valid;
    wire         north_header;
    wire [1:0]   north_dest;
    wire [255:0] north_data;

    wdec_dispatch u_dispatch (
        .clk            (clk),
        .rst_n          (unit_rst_n[1]),
        .beat_valid     (beat_valid),
        .beat_dest      (beat_dest),
        .beat_select    (beat_select),
        .beat_data      (beat_data),
        .beat_suspect   (beat_suspect),
        .beat_take      (beat_take),
        .resume         (dispatch_resume),
        .token          (top_token),
        .credit         (top_credit),
        .request_valid  (request_valid),
        .request_ready  (request_ready),
        .request_opcode (request_opcode),
        .request_tag    (request_tag),
        .request_word   (request_word),
        .request_idle   (request_idle),
        .error_flags    (stream_error),
        .error_clear    (error_clear),
        .empty          (dispatch_empty),
        .south_valid    (south_valid),
        .south_header   (south_header),
        .south_dest     (south_dest),
        .south_data     (south_data),
        .north_valid    (north_valid),
        .north_header   (north_header),
        .north_dest     (north_dest),
        .north_data     (north_data)
    );

    // configuration and status
    wire         bist_start;
    wire         bist_done;
    wire [63:0]  bist_result;
    wire [8*MACROS-1:0] bist_flags;
    wire         bist_taken;
    wire         packet_valid;
    wire         packet_ready;
    wire [63:0]  packet_head;
    wire [63:0]  packet_data;

    wdec_config u_config (
        .clk            (clk),
        .rst_n          (unit_rst_n[2]),
        .request_valid  (request_valid),
        .request_ready  (request_ready),
        .request_opcode (request_opcode),
        .request_tag    (request_tag),
        .request_word   (request_word),
        .request_idle   (request_idle),
        .part_error     (top_part_error),
        .top_error      (stream_error),
        .error_clear    (error_clear),
        .bist_start     (bist_start),
        .bist_done      (bist_done),
        .bist_result    (bist_result),
        .bist_taken     (bist_taken),
        .packet_valid   (packet_valid),
        .packet_ready   (packet_ready),
        .packet_head    (packet_head),
        .packet_data    (packet_data)
    );

    wdec_status u_status (
        .clk           (clk),
        .rst_n         (unit_rst_n[3]),
        .port_rst_n    (port_rst_n[1]),
        .packet_valid  (packet_valid),
        .packet_ready  (packet_ready),
        .packet_head   (packet_head),
        .packet_data   (packet_data),
        .west_st_valid (west_st_valid),
        .west_st_ready (west_st_ready),
        .west_st_data  (west_st_data)
    );

    // memory BIST
    wire        bist_en;
    wire        bist_valid;
    wire        bist_write;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_expect;
    wire        trunks_quiet;

    wdec_bist_seq #(
        .FLAGS (8 * MACROS)
    ) u_bist_seq (
        .clk             (clk),
        .rst_n           (unit_rst_n[4]),
        .start           (bist_start),
        .quiet           (trunks_quiet),
        .bist_en         (bist_en),
        .command_valid   (bist_valid),
        .command_write   (bist_write),
        .command_addr    (bist_addr),
        .command_data    (bist_data),
        .command_compare (bist_compare),
        .command_expect  (bist_expect),
        .fail            (top_fail),
        .done            (bist_done),
        .result          (bist_flags),
        .taken           (bist_taken),
        .resume          (bist_resume)
    );

    // the result packet keeps bit 8p + 2l + b whatever the lane count; missing lanes read 0
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_result
            if (MACROS < 8) begin : g_pad
                assign bist_result[8*p +: 8] = {{(8 - MACROS){1'b0}}, bist_flags[MACROS*p +: MACROS]};
            end else begin : g_full
                assign bist_result[8*p +: 8] = bist_flags[8*p +: 8];
            end
        end
    endgenerate

    // south trunk, partitions 0 to 3
    wire         south_mid_valid;
    wire [255:0] south_mid_data;
    wire [16:0]  south_mid_control;
    wire [UP_WIDTH-1:0] south_mid_up;
    wire         south_end_valid;
    wire [255:0] south_part_data;
    wire [16:0]  south_end_control;
    wire [3:0]   south_part_valid;
    wire         south_part_header;
    wire [1:0]   south_part_dest;
    wire         south_bist_en;
    wire         south_bist_valid;
    wire         south_bist_write;
    wire [7:0]   south_bist_addr;
    wire         south_bist_data;
    wire         south_bist_compare;
    wire         south_bist_expect;
    wire [UP_WIDTH-1:0] south_top_up;

    wdec_bus_station #(
        .DATA_WIDTH    (256),
        .CONTROL_WIDTH (17),
        .UP_WIDTH      (UP_WIDTH)
    ) u_south_station0 (
        .clk              (clk),
        .rst_n            (unit_rst_n[5]),
        .down_valid_in    (south_valid),
        .down_data_in     (south_data),
        .down_control_in  ({south_header, south_dest, bist_en, bist_valid, bist_write, bist_addr, bist_data, bist_compare, bist_expect}),
        .down_valid_out   (south_mid_valid),
        .down_data_out    (south_mid_data),
        .down_control_out (south_mid_control),
        .up_in            (south_mid_up),
        .up_out           (south_top_up)
    );

    wdec_bus_station #(
        .DATA_WIDTH    (256),
        .CONTROL_WIDTH (17),
        .UP_WIDTH      (UP_WIDTH)
    ) u_south_station1 (
        .clk              (clk),
        .rst_n            (unit_rst_n[6]),
        .down_valid_in    (south_mid_valid),
        .down_data_in     (south_mid_data),
        .down_control_in  (south_mid_control),
        .down_valid_out   (south_end_valid),
        .down_data_out    (south_part_data),
        .down_control_out (south_end_control),
        .up_in            ({part_error[15:0], part_fail[4*MACROS-1:0], part_idle[3:0], part_token[3:0], part_credit[3:0]}),
        .up_out           (south_mid_up)
    );

    assign {south_part_header, south_part_dest, south_bist_en, south_bist_valid, south_bist_write, south_bist_addr, south_bist_data, south_bist_compare, south_bist_expect} = south_end_control;
    assign south_part_valid = {4{south_end_valid}} & (4'd1 << south_part_dest);

    // north trunk, partitions 4 to 7
    wire         north_mid_valid;
    wire [255:0] north_mid_data;
    wire [16:0]  north_mid_control;
    wire [UP_WIDTH-1:0] north_mid_up;
    wire         north_end_valid;
    wire [255:0] north_part_data;
    wire [16:0]  north_end_control;
    wire [3:0]   north_part_valid;
    wire         north_part_header;
    wire [1:0]   north_part_dest;
    wire         north_bist_en;
    wire         north_bist_valid;
    wire         north_bist_write;
    wire [7:0]   north_bist_addr;
    wire         north_bist_data;
    wire         north_bist_compare;
    wire         north_bist_expect;
    wire [UP_WIDTH-1:0] north_top_up;

    wdec_bus_station #(
        .DATA_WIDTH    (256),
        .CONTROL_WIDTH (17),
        .UP_WIDTH      (UP_WIDTH)
    ) u_north_station0 (
        .clk              (clk),
        .rst_n            (unit_rst_n[7]),
        .down_valid_in    (north_valid),
        .down_data_in     (north_data),
        .down_control_in  ({north_header, north_dest, bist_en, bist_valid, bist_write, bist_addr, bist_data, bist_compare, bist_expect}),
        .down_valid_out   (north_mid_valid),
        .down_data_out    (north_mid_data),
        .down_control_out (north_mid_control),
        .up_in            (north_mid_up),
        .up_out           (north_top_up)
    );

    wdec_bus_station #(
        .DATA_WIDTH    (256),
        .CONTROL_WIDTH (17),
        .UP_WIDTH      (UP_WIDTH)
    ) u_north_station1 (
        .clk              (clk),
        .rst_n            (unit_rst_n[8]),
        .down_valid_in    (north_mid_valid),
        .down_data_in     (north_mid_data),
        .down_control_in  (north_mid_control),
        .down_valid_out   (north_end_valid),
        .down_data_out    (north_part_data),
        .down_control_out (north_end_control),
        .up_in            ({part_error[31:16], part_fail[8*MACROS-1:4*MACROS], part_idle[7:4], part_token[7:4], part_credit[7:4]}),
        .up_out           (north_mid_up)
    );

    assign {north_part_header, north_part_dest, north_bist_en, north_bist_valid, north_bist_write, north_bist_addr, north_bist_data, north_bist_compare, north_bist_expect} = north_end_control;
    assign north_part_valid = {4{north_end_valid}} & (4'd1 << north_part_dest);

    // returns at the dispatcher
    assign top_part_error = {north_top_up[UP_WIDTH-1 -: 16], south_top_up[UP_WIDTH-1 -: 16]};
    assign top_fail = {north_top_up[12 +: 4*MACROS], south_top_up[12 +: 4*MACROS]};
    assign top_idle = {north_top_up[11:8], south_top_up[11:8]};
    assign top_token = {north_top_up[7:4], south_top_up[7:4]};
    assign top_credit = {north_top_up[3:0], south_top_up[3:0]};

    // the run waits for empty slots and stations and for every partition idle
    assign trunks_quiet = dispatch_empty & ~south_mid_valid & ~south_end_valid & ~north_mid_valid & ~north_end_valid & (top_idle == 8'hFF);

    // top chains are stitched after placement
    assign scan_out[7:0] = 8'd0;

    // partitions, 0 southmost
    `WDEC_PARTITION u_part0 (
        .clk          (clk),
        .rst_n        (part_rst_n[0]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[12:8]),
        .scan_out     (scan_out[12:8]),
        .in_valid     (south_part_valid[0]),
        .in_header    (south_part_header),
        .in_data      (south_part_data),
        .in_credit    (part_credit[0]),
        .hdr_ready    (part_token[0]),
        .out_valid    (east_valid[0]),
        .out_ready    (east_ready[0]),
        .out_data     (east_data[127:0]),
        .bist_en      (south_bist_en),
        .bist_valid   (south_bist_valid),
        .bist_write   (south_bist_write),
        .bist_addr    (south_bist_addr),
        .bist_data    (south_bist_data),
        .bist_compare (south_bist_compare),
        .bist_expect  (south_bist_expect),
        .stat_fail    (part_fail[MACROS*0 +: MACROS]),
        .stat_idle    (part_idle[0]),
        .stat_error   (part_error[3:0])
    );

    `WDEC_PARTITION u_part1 (
        .clk          (clk),
        .rst_n        (part_rst_n[1]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[17:13]),
        .scan_out     (scan_out[17:13]),
        .in_valid     (south_part_valid[1]),
        .in_header    (south_part_header),
        .in_data      (south_part_data),
        .in_credit    (part_credit[1]),
        .hdr_ready    (part_token[1]),
        .out_valid    (east_valid[1]),
        .out_ready    (east_ready[1]),
        .out_data     (east_data[255:128]),
        .bist_en      (south_bist_en),
        .bist_valid   (south_bist_valid),
        .bist_write   (south_bist_write),
        .bist_addr    (south_bist_addr),
        .bist_data    (south_bist_data),
        .bist_compare (south_bist_compare),
        .bist_expect  (south_bist_expect),
        .stat_fail    (part_fail[MACROS*1 +: MACROS]),
        .stat_idle    (part_idle[1]),
        .stat_error   (part_error[7:4])
    );

    `WDEC_PARTITION u_part2 (
        .clk          (clk),
        .rst_n        (part_rst_n[2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[22:18]),
        .scan_out     (scan_out[22:18]),
        .in_valid     (south_part_valid[2]),
        .in_header    (south_part_header),
        .in_data      (south_part_data),
        .in_credit    (part_credit[2]),
        .hdr_ready    (part_token[2]),
        .out_valid    (east_valid[2]),
        .out_ready    (east_ready[2]),
        .out_data     (east_data[383:256]),
        .bist_en      (south_bist_en),
        .bist_valid   (south_bist_valid),
        .bist_write   (south_bist_write),
        .bist_addr    (south_bist_addr),
        .bist_data    (south_bist_data),
        .bist_compare (south_bist_compare),
        .bist_expect  (south_bist_expect),
        .stat_fail    (part_fail[MACROS*2 +: MACROS]),
        .stat_idle    (part_idle[2]),
        .stat_error   (part_error[11:8])
    );

    `WDEC_PARTITION u_part3 (
        .clk          (clk),
        .rst_n        (part_rst_n[3]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[27:23]),
        .scan_out     (scan_out[27:23]),
        .in_valid     (south_part_valid[3]),
        .in_header    (south_part_header),
        .in_data      (south_part_data),
        .in_credit    (part_credit[3]),
        .hdr_ready    (part_token[3]),
        .out_valid    (east_valid[3]),
        .out_ready    (east_ready[3]),
        .out_data     (east_data[511:384]),
        .bist_en      (south_bist_en),
        .bist_valid   (south_bist_valid),
        .bist_write   (south_bist_write),
        .bist_addr    (south_bist_addr),
        .bist_data    (south_bist_data),
        .bist_compare (south_bist_compare),
        .bist_expect  (south_bist_expect),
        .stat_fail    (part_fail[MACROS*3 +: MACROS]),
        .stat_idle    (part_idle[3]),
        .stat_error   (part_error[15:12])
    );

    `WDEC_PARTITION u_part4 (
        .clk          (clk),
        .rst_n        (part_rst_n[4]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[32:28]),
        .scan_out     (scan_out[32:28]),
        .in_valid     (north_part_valid[0]),
        .in_header    (north_part_header),
        .in_data      (north_part_data),
        .in_credit    (part_credit[4]),
        .hdr_ready    (part_token[4]),
        .out_valid    (east_valid[4]),
        .out_ready    (east_ready[4]),
        .out_data     (east_data[639:512]),
        .bist_en      (north_bist_en),
        .bist_valid   (north_bist_valid),
        .bist_write   (north_bist_write),
        .bist_addr    (north_bist_addr),
        .bist_data    (north_bist_data),
        .bist_compare (north_bist_compare),
        .bist_expect  (north_bist_expect),
        .stat_fail    (part_fail[MACROS*4 +: MACROS]),
        .stat_idle    (part_idle[4]),
        .stat_error   (part_error[19:16])
    );

    `WDEC_PARTITION u_part5 (
        .clk          (clk),
        .rst_n        (part_rst_n[5]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[37:33]),
        .scan_out     (scan_out[37:33]),
        .in_valid     (north_part_valid[1]),
        .in_header    (north_part_header),
        .in_data      (north_part_data),
        .in_credit    (part_credit[5]),
        .hdr_ready    (part_token[5]),
        .out_valid    (east_valid[5]),
        .out_ready    (east_ready[5]),
        .out_data     (east_data[767:640]),
        .bist_en      (north_bist_en),
        .bist_valid   (north_bist_valid),
        .bist_write   (north_bist_write),
        .bist_addr    (north_bist_addr),
        .bist_data    (north_bist_data),
        .bist_compare (north_bist_compare),
        .bist_expect  (north_bist_expect),
        .stat_fail    (part_fail[MACROS*5 +: MACROS]),
        .stat_idle    (part_idle[5]),
        .stat_error   (part_error[23:20])
    );

    `WDEC_PARTITION u_part6 (
        .clk          (clk),
        .rst_n        (part_rst_n[6]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[42:38]),
        .scan_out     (scan_out[42:38]),
        .in_valid     (north_part_valid[2]),
        .in_header    (north_part_header),
        .in_data      (north_part_data),
        .in_credit    (part_credit[6]),
        .hdr_ready    (part_token[6]),
        .out_valid    (east_valid[6]),
        .out_ready    (east_ready[6]),
        .out_data     (east_data[895:768]),
        .bist_en      (north_bist_en),
        .bist_valid   (north_bist_valid),
        .bist_write   (north_bist_write),
        .bist_addr    (north_bist_addr),
        .bist_data    (north_bist_data),
        .bist_compare (north_bist_compare),
        .bist_expect  (north_bist_expect),
        .stat_fail    (part_fail[MACROS*6 +: MACROS]),
        .stat_idle    (part_idle[6]),
        .stat_error   (part_error[27:24])
    );

    `WDEC_PARTITION u_part7 (
        .clk          (clk),
        .rst_n        (part_rst_n[7]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[47:43]),
        .scan_out     (scan_out[47:43]),
        .in_valid     (north_part_valid[3]),
        .in_header    (north_part_header),
        .in_data      (north_part_data),
        .in_credit    (part_credit[7]),
        .hdr_ready    (part_token[7]),
        .out_valid    (east_valid[7]),
        .out_ready    (east_ready[7]),
        .out_data     (east_data[1023:896]),
        .bist_en      (north_bist_en),
        .bist_valid   (north_bist_valid),
        .bist_write   (north_bist_write),
        .bist_addr    (north_bist_addr),
        .bist_data    (north_bist_data),
        .bist_compare (north_bist_compare),
        .bist_expect  (north_bist_expect),
        .stat_fail    (part_fail[MACROS*7 +: MACROS]),
        .stat_idle    (part_idle[7]),
        .stat_error   (part_error[31:28])
    );
