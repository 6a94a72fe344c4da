(
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire                 scan_en,
    input  wire [4:0]           scan_in,
    output wire [4:0]           scan_out,

    input  wire                 in_valid,
    input  wire                 in_header,
    input  wire [255:0]         in_data,
    output wire                 in_credit,
    output wire                 hdr_ready,

    output wire                 out_valid,
    input  wire                 out_ready,
    output wire [127:0]         out_data,

    input  wire                 bist_en,
    input  wire                 bist_valid,
    input  wire                 bist_write,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_data,
    input  wire                 bist_compare,
    input  wire                 bist_expect,

    output wire [2*LANES-1:0]   stat_fail,
    output reg                  stat_idle,
    output reg  [3:0]           stat_error
);

    // an output beat of eight pairs must hold whole rounds of 2 * LANES pairs
    generate
        if ((LANES != 2) && (LANES != 4)) begin : g_lanes
            $fatal(1, "LANES = %0d is not built: the packer serves LANES = 2 and 4 only", LANES);
        end
    endgenerate

    localparam CHUNKS = 2 * LANES;
    // with two rounds to a beat the packer also takes a pair in its assembly cycle
    localparam FLOW_THROUGH = (CHUNKS < 8) ? 1 : 0;
    localparam VIEW = (CHUNKS + 14) / 8;
    localparam QUEUE = 5;
    localparam BITS_DEPTH = QUEUE + 1;

    // scan chains are stitched after placement, so the scan inputs have no load here
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] scan_unused;
    assign scan_unused = {scan_en, scan_in};
    /* verilator lint_on UNUSEDSIGNAL */
    assign scan_out = 5'd0;

    // the partition's reset, and a copy of it that closes the east port alone
    reg reset;
    reg port_reset;
    always @(posedge clk) begin
        reset <= ~rst_n;
        port_reset <= ~rst_n;
    end

    // input stage
    wire                header_valid;
    wire [231:0]        header_data;
    wire [3:0]          payload_count;
    wire [VIEW*256-1:0] payload_view;
    wire [1:0]          payload_pop;
    wire                input_empty;

    wdec_part_input #(
        .VIEW (VIEW)
    ) u_input (
        .clk           (clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_header     (in_header),
        .in_data       (in_data),
        .in_credit     (in_credit),
        .header_valid  (header_valid),
        .header_data   (header_data),
        .payload_count (payload_count),
        .payload_view  (payload_view),
        .payload_pop   (payload_pop),
        .empty         (input_empty)
    );

    // header and block table
    wire                  build_start;
    wire [63:0]           build_lengths;
    wire                  build_parity;
    wire                  build_busy;
    wire                  build_done;
    wire                  build_done_parity;
    wire [1:0]            router_block;
    wire [1:0]            packer_block;
    wire [2*CHUNKS-1:0]   context_block;
    wire [1:0]            block_valid;
    wire [3:0]            block_index;
    wire [1:0]            block_built;
    wire [1:0]            block_offsets_bad;
    wire [1:0]            block_empty;
    wire [31:0]           block_pairs;
    wire [31:0]           block_length;
    wire [32*CHUNKS-1:0]  block_words;
    wire [32*CHUNKS-1:0]  block_symbols;
    wire [255:0]          block_codebook;
    wire                  offsets_error;
    wire                  header_busy;

    wdec_header #(
        .CHUNKS (CHUNKS)
    ) u_header (
        .clk               (clk),
        .reset             (reset),
        .header_valid      (header_valid),
        .header_data       (header_data),
        .hdr_ready         (hdr_ready),
        .build_start       (build_start),
        .build_lengths     (build_lengths),
        .build_parity      (build_parity),
        .build_busy        (build_busy),
        .build_done        (build_done),
        .build_done_parity (build_done_parity),
        .router_block      (router_block),
        .packer_block      (packer_block),
        .context_block     (context_block),
        .block_valid       (block_valid),
        .block_index       (block_index),
        .block_built       (block_built),
        .block_offsets_bad (block_offsets_bad),
        .block_empty       (block_empty),
        .block_pairs       (block_pairs),
        .block_length      (block_length),
        .block_words       (block_words),
        .block_symbols     (block_symbols),
        .block_codebook    (block_codebook),
        .offsets_error     (offsets_error),
        .busy              (header_busy)
    );

    // BIST command register. The macros take their select from its copy of bist_en, so that the
    // port reaches no macro pin in the cycle in which it arrives
    wire                bist_select;
    wire                bist_access;
    wire                bist_write_now;
    wire [7:0]          bist_address;
    wire                bist_pattern;
    wire [64*LANES-1:0] table_data;

    wdec_part_bist #(
        .MACROS (2 * LANES)
    ) u_bist (
        .clk          (clk),
        .reset        (reset),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .enable       (bist_select),
        .valid        (bist_access),
        .write        (bist_write_now),
        .address      (bist_address),
        .data         (bist_pattern),
        .read_data    (table_data),
        .fail         (stat_fail)
    );

    // table builder
    wire        write_valid;
    wire        write_parity;
    wire [7:0]  write_address;
    wire [31:0] write_data;
    wire        code_error;

    wdec_table_builder u_builder (
        .clk           (clk),
        .reset         (reset),
        .hold          (bist_en),
        .start         (build_start),
        .lengths       (build_lengths),
        .start_parity  (build_parity),
        .busy          (build_busy),
        .done          (build_done),
        .done_parity   (build_done_parity),
        .code_error    (code_error),
        .write_valid   (write_valid),
        .write_parity  (write_parity),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // word router
    wire [CHUNKS-1:0]    context_report;
    wire [CHUNKS-1:0]    context_need;
    wire [CHUNKS-1:0]    context_took;
    wire                 grant;
    wire                 grant_last;
    wire                 grant_ahead;
    wire [CHUNKS-1:0]    word_valid;
    wire [CHUNKS-1:0]    word_standby;
    wire [1:0]           word_block;
    wire [32*CHUNKS-1:0] word_data;
    wire                 length_error;

    wdec_word_router #(
        .CHUNKS (CHUNKS),
        .VIEW   (VIEW)
    ) u_router (
        .clk               (clk),
        .reset             (reset),
        .payload_count     (payload_count),
        .payload_view      (payload_view),
        .payload_pop       (payload_pop),
        .block_valid       (block_valid),
        .block_index       (block_index),
        .block_offsets_bad (block_offsets_bad),
        .block_pairs       (block_pairs),
        .block_length      (block_length),
        .block_words       (block_words),
        .context_report    (context_report),
        .context_need      (context_need),
        .context_took      (context_took),
        .context_block     (context_block),
        .grant             (grant),
        .grant_last        (grant_last),
        .grant_ahead       (grant_ahead),
        .router_block      (router_block),
        .word_valid        (word_valid),
        .word_standby      (word_standby),
        .word_block        (word_block),
        .word_data         (word_data),
        .length_error      (length_error)
    );

    // lanes
    wire [CHUNKS-1:0]    pop;
    wire [CHUNKS-1:0]    pop_held;
    wire [CHUNKS-1:0]    pair_valid;
    wire [CHUNKS-1:0]    pair_queued;
    wire [16*CHUNKS-1:0] pair_data;
    wire [CHUNKS-1:0]    overrun;

    wire lanes_busy;
    assign lanes_busy = |block_valid;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wdec_lane #(
                .QUEUE        (QUEUE),
                .BITS_DEPTH   (BITS_DEPTH),
                .FLOW_THROUGH (FLOW_THROUGH)
            ) u_lane (
                .clk               (clk),
                .reset             (reset),
                .test_mode         (test_mode),
                .clock_enable      (lanes_busy),
                .block_valid       (block_valid),
                .block_index       (block_index),
                .block_built       (block_built),
                .block_empty       (block_empty),
                .block_offsets_bad (block_offsets_bad),
                .block_words       (block_words[64*l +: 64]),
                .block_symbols     (block_symbols[64*l +: 64]),
                .block_codebook    (block_codebook),
                .write_valid       (write_valid),
                .write_parity      (write_parity),
                .write_address     (write_address),
                .write_data        (write_data),
                .bist_enable       (bist_select),
                .bist_valid        (bist_access),
                .bist_write        (bist_write_now),
                .bist_address      (bist_address),
                .bist_data         (bist_pattern),
                .table_data        (table_data[64*l +: 64]),
                .router_block      (router_block),
                .grant             (grant),
                .grant_last        (grant_last),
                .grant_ahead       (grant_ahead),
                .word_valid        (word_valid[2*l +: 2]),
                .word_standby      (word_standby[2*l +: 2]),
                .word_block        (word_block),
                .word_data         (word_data[64*l +: 64]),
                .context_block     (context_block[4*l +: 4]),
                .report            (context_report[2*l +: 2]),
                .need              (context_need[2*l +: 2]),
                .took              (context_took[2*l +: 2]),
                .pop               (pop[2*l +: 2]),
                .pop_held          (pop_held[2*l +: 2]),
                .pair_valid        (pair_valid[2*l +: 2]),
                .pair_queued       (pair_queued[2*l +: 2]),
                .pair_data         (pair_data[32*l +: 32]),
                .overrun           (overrun[2*l +: 2])
            );
        end
    endgenerate

    // packer
    wire packer_empty;

    wdec_packer #(
        .CHUNKS (CHUNKS)
    ) u_packer (
        .clk          (clk),
        .reset        (reset),
        .port_reset   (port_reset),
        .block_valid  (block_valid),
        .block_index  (block_index),
        .block_pairs  (block_pairs),
        .pair_valid   (pair_valid),
        .pair_queued  (pair_queued),
        .pair_data    (pair_data),
        .pop          (pop),
        .pop_held     (pop_held),
        .packer_block (packer_block),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .empty        (packer_empty)
    );

    // status
    wire [3:0] error_event;
    assign error_event = {length_error, |overrun, offsets_error, code_error};

    always @(posedge clk) begin
        if (reset) begin
            stat_error <= 4'd0;
            stat_idle <= 1'b0;
        end else begin
            stat_error <= error_event;
            stat_idle <= ~|block_valid & input_empty & ~header_busy & ~build_busy & packer_empty;
        end
    end
