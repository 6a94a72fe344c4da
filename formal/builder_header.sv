// the header unit against its mutant, read by the context of one chunk
module header_miter #(
    parameter CHUNKS = 8,
    parameter CHUNK = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  test_mode,

    input  wire                  header_valid,
    input  wire [231:0]          header_data,
    input  wire                  build_busy,
    input  wire                  build_done,
    input  wire                  build_done_parity,

    input  wire [1:0]            router_block,
    input  wire [1:0]            packer_block,
    input  wire [2*CHUNKS-1:0]   others_block,

    input  wire                  finish,
    input  wire                  go
);

    wire                  hdr_ready         [0:1];
    wire                  build_start       [0:1];
    wire [63:0]           build_lengths     [0:1];
    wire                  build_parity      [0:1];
    wire [1:0]            block_valid       [0:1];
    wire [3:0]            block_index       [0:1];
    wire [1:0]            block_built       [0:1];
    wire [1:0]            block_offsets_bad [0:1];
    wire [1:0]            block_empty       [0:1];
    wire [31:0]           block_pairs       [0:1];
    wire [31:0]           block_length      [0:1];
    wire [32*CHUNKS-1:0]  block_words       [0:1];
    wire [32*CHUNKS-1:0]  block_symbols     [0:1];
    wire [255:0]          block_codebook    [0:1];
    wire                  offsets_error     [0:1];
    wire                  busy              [0:1];

    reg  [1:0]            block;
    wire [2*CHUNKS-1:0]   context_block;
    assign context_block = (others_block & ~({{(2*CHUNKS-2){1'b0}}, 2'b11} << (2 * CHUNK)))
                           | ({{(2*CHUNKS-2){1'b0}}, block} << (2 * CHUNK));

    wdec_header #(
        .CHUNKS (CHUNKS)
    ) u_original (
        .clk               (clk),
        .reset             (reset),
        .header_valid      (header_valid),
        .header_data       (header_data),
        .hdr_ready         (hdr_ready[0]),
        .build_start       (build_start[0]),
        .build_lengths     (build_lengths[0]),
        .build_parity      (build_parity[0]),
        .build_busy        (build_busy),
        .build_done        (build_done),
        .build_done_parity (build_done_parity),
        .router_block      (router_block),
        .packer_block      (packer_block),
        .context_block     (context_block),
        .block_valid       (block_valid[0]),
        .block_index       (block_index[0]),
        .block_built       (block_built[0]),
        .block_offsets_bad (block_offsets_bad[0]),
        .block_empty       (block_empty[0]),
        .block_pairs       (block_pairs[0]),
        .block_length      (block_length[0]),
        .block_words       (block_words[0]),
        .block_symbols     (block_symbols[0]),
        .block_codebook    (block_codebook[0]),
        .offsets_error     (offsets_error[0]),
        .busy              (busy[0])
    );

    wdec_header_mutant #(
        .CHUNKS (CHUNKS)
    ) u_mutant (
        .clk               (clk),
        .reset             (reset),
        .header_valid      (header_valid),
        .header_data       (header_data),
        .hdr_ready         (hdr_ready[1]),
        .build_start       (build_start[1]),
        .build_lengths     (build_lengths[1]),
        .build_parity      (build_parity[1]),
        .build_busy        (build_busy),
        .build_done        (build_done),
        .build_done_parity (build_done_parity),
        .router_block      (router_block),
        .packer_block      (packer_block),
        .context_block     (context_block),
        .block_valid       (block_valid[1]),
        .block_index       (block_index[1]),
        .block_built       (block_built[1]),
        .block_offsets_bad (block_offsets_bad[1]),
        .block_empty       (block_empty[1]),
        .block_pairs       (block_pairs[1]),
        .block_length      (block_length[1]),
        .block_words       (block_words[1]),
        .block_symbols     (block_symbols[1]),
        .block_codebook    (block_codebook[1]),
        .offsets_error     (offsets_error[1]),
        .busy              (busy[1])
    );

    // the block counter and load rule of the chunk's context (wdec_context), with the lane's
    // clock gate as an enable; the context may finish its block in any cycle
    reg        active;
    reg [1:0]  header_here;
    wire       lane_open;
    wire [1:0] target;
    wire       target_here;
    wire       finished;
    wire       load;
    wire [1:0] block_next;

    assign lane_open = (|block_valid[0]) | reset | test_mode;
    assign target = active ? block + 2'd1 : block;
    assign target_here = active ? header_here[1] : header_here[0];
    assign finished = active & finish;
`ifdef LATE
    assign load = (finished | ~active) & target_here & go;
`else
    assign load = (finished | ~active) & target_here;
`endif
    assign block_next = (load | finished) ? target : block;

    function header_for;
        input [1:0] index;
        begin
            header_for = block_valid[0][index[0]] & (block_index[0][2*index[0] +: 2] == index);
        end
    endfunction

    always @(posedge clk) begin
        if (lane_open) begin
            if (reset) begin
                active <= 1'b0;
                block <= 2'd0;
                header_here <= 2'd0;
            end else begin
                header_here <= {header_for(block_next + 2'd1), header_for(block_next)};
                if (load | finished) begin
                    block <= target;
                end
                if (load) begin
                    active <= 1'b1;
                end else if (finished) begin
                    active <= 1'b0;
                end
            end
        end
    end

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
        // the dispatcher sends a header only against a token of the partition
        if (checking && header_valid && !u_original.second_beat) begin
            assume (u_original.token_pending);
        end
    end

    // the count that the context reads when it loads the odd block, and all else the partition sees
    always @(*) begin
        if (checking) begin
            if (lane_open && load && target[0]) begin
                assert (block_symbols[0][32*CHUNK + 16 +: 16] == block_symbols[1][32*CHUNK + 16 +: 16]);
            end
            assert (block_symbols[0][32*CHUNK +: 16] == block_symbols[1][32*CHUNK +: 16]);
            assert (hdr_ready[0] == hdr_ready[1]);
            assert (build_start[0] == build_start[1]);
            assert (build_lengths[0] == build_lengths[1]);
            assert (build_parity[0] == build_parity[1]);
            assert (block_valid[0] == block_valid[1]);
            assert (block_index[0] == block_index[1]);
            assert (block_built[0] == block_built[1]);
            assert (block_offsets_bad[0] == block_offsets_bad[1]);
            assert (block_empty[0] == block_empty[1]);
            assert (block_pairs[0] == block_pairs[1]);
            assert (block_length[0] == block_length[1]);
            assert (block_words[0] == block_words[1]);
            assert (block_codebook[0] == block_codebook[1]);
            assert (offsets_error[0] == offsets_error[1]);
            assert (busy[0] == busy[1]);
        end
    end

endmodule
