  localparam int PARTS = 8;
  localparam int CHUNKS = 2 * LANES;
  localparam int ROUNDS_A_BEAT = 8 / CHUNKS;
  localparam bit JOINED_ROUNDS = ROUNDS_A_BEAT > 1;
  localparam int MAX_WEST = 16384;
  localparam int MAX_EAST = 8192;
  localparam int MAX_STATUS = 4096;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_CONFIG = 2048;

  // reset table of the interface chapter
  localparam int RESET_CYCLES = 8;
  localparam int RESET_CLEAR_CYCLES = 6;
  localparam int READY_AFTER_RESET = 8;

  // edges after rst_n falls at which the top units and the partitions first sample the reset,
  // and edges after it rises at which they sample it for the last time; test_mode bypasses
  // the synchronizer's two stages
  localparam int TOP_FIRST_EDGE = 4;
  localparam int TOP_LAST_EDGE = 3;
  localparam int BYPASS_EDGES = 2;

  // phased resets, EDGE_RESETS in each mode
  localparam int EDGE_RESETS = 4;
  localparam int EDGE_WAIT = 1000;
  localparam int EDGE_PORTS = 2 + 8;

  // header latency: the trunk path of the specification (header, first beat to
  // first header beat); decode latency: table-ready flag to first east beat of the table
  // case, whose first beat waits on three chunks of four reads at two lanes
  localparam int HEADER_LATENCY = 5;
  localparam int DECODE_LATENCY = LANES == 4 ? 7 : 10;

  // block timing of the specification: beat b of a block of 2-bit codes passes
  // TIMING_FIRST_BEAT + b x TIMING_BEAT_CYCLES cycles after its first payload beat, one
  // round a cycle
  localparam int TIMING_FIRST_BEAT = 12;
  localparam int TIMING_BEAT_CYCLES = ROUNDS_A_BEAT;

  // BIST timing from the specification: 16 idle cycles before bist_en, the first
  // operation 4 cycles later, 2,560 operations and 16 cycles for the last compare.
  // a table build writes 256 entries, one a cycle, and the run waits for it
  localparam int BIST_MIN_CYCLES = 16 + 4 + 2560 + 16;
  localparam int BIST_MAX_CYCLES = 3200;
  localparam int TABLE_ENTRIES = 256;

  localparam int BARRIER_IDLE = 64;
  localparam int STALL_LIMIT = 8000;
  localparam int BUBBLE_BLOCK_CYCLES = 300;
  localparam real RATE_GOAL = 2.5;

  // a block's round 0 words reach its contexts 7 cycles after its first payload beat passes
  // the west port at the earliest (Block timing)
  localparam int WORDS_AT_LANE = 7;
  localparam int STREAMS = PARTS * LANES * 2;

  localparam int READY_FULL = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_EDGES = 3;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [47:0] scan_in;
  wire [47:0] scan_out;
  logic west_in_valid;
  wire west_in_ready;
  logic [2:0] west_in_dest;
  logic [255:0] west_in_data;
  wire west_st_valid;
  logic west_st_ready;
  wire [63:0] west_st_data;
  wire [7:0] east_valid;
  logic [7:0] east_ready;
  wire [1023:0] east_data;

  `WDEC_TB_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_in_valid(west_in_valid),
    .west_in_ready(west_in_ready),
    .west_in_dest(west_in_dest),
    .west_in_data(west_in_data),
    .west_st_valid(west_st_valid),
    .west_st_ready(west_st_ready),
    .west_st_data(west_st_data),
    .east_valid(east_valid),
    .east_ready(east_ready),
    .east_data(east_data)
  );

  // clock
  real period_ns;
  real sample_ns;

  initial begin
    real period;
    real high;

    period = 0.909;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.909;
    high = $rtoi(period * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // vectors
  logic [263:0] west_mem [0:MAX_WEST-1];
  logic [127:0] east_mem [0:PARTS*MAX_EAST-1];
  logic [63:0] status_mem [0:MAX_STATUS-1];
  logic [31:0] count_mem [0:9];
  int west_lines;
  int east_total [PARTS];
  int status_total;
  string case_name;
  string case_root;

  // per-destination framing
  int block_count [PARTS];
  int payload_block [PARTS];
  int payload_left [PARTS];
  bit payload_active [PARTS];
  bit header_second [PARTS];
  int beats_declared [PARTS];
  int beats_due [PARTS];
  int weights_declared [PARTS];
  int first_west_cycle [PARTS];

  int block_words [PARTS*MAX_BLOCKS];
  int block_weights [PARTS*MAX_BLOCKS];
  int block_beats [PARTS*MAX_BLOCKS];
  int block_first_beat [PARTS*MAX_BLOCKS];
  bit block_last [PARTS*MAX_BLOCKS];
  bit block_resident [PARTS*MAX_BLOCKS];
  int block_header_cycle [PARTS*MAX_BLOCKS];
  int block_payload_cycle [PARTS*MAX_BLOCKS];
  int block_east_cycle [PARTS*MAX_BLOCKS];

  // received beats
  int east_count [PARTS];
  int east_block [PARTS];
  int beat_cycle [PARTS*MAX_EAST];
  int status_count;
  bit [7:0] east_held;
  logic [127:0] east_held_data [PARTS];
  bit status_held;
  logic [63:0] status_held_data;

  // table macro pins: builds by partition, and the first and last read of each block by each
  // context. a context issues in every second cycle, so the cycle's parity tells the two apart
  int build_count [PARTS];
  int build_next [PARTS];
  int build_table [PARTS];
  int build_done [PARTS*MAX_BLOCKS];
  int table_block [PARTS][2];
  int first_read [STREAMS*MAX_BLOCKS];
  int last_read [STREAMS*MAX_BLOCKS];
  bit bist_window;
  int lost_total;
  int boundaries_judged;
  int table_slack;

  // configuration packets
  int config_count;
  int config_cycle [MAX_CONFIG];
  int answer_cycle [MAX_CONFIG];
  logic [7:0] config_opcode [MAX_CONFIG];
  int config_header_cycle [MAX_CONFIG];
  int last_header_cycle;
  bit suspect_taken;
  bit bist_pending;
  int bist_config;

  // measured sets of the rate cases
  localparam int MAX_SETS = 48;
  logic [31:0] set_mem [0:MAX_SETS];

  // driver and run state
  bit drive_valid;
  logic [2:0] drive_dest;
  logic [255:0] drive_data;
  bit drive_rst_n;
  bit west_accepted;
  bit case_active;
  bit random_gaps;
  int ready_mode;
  int phase_start;
  int current_item;
  int west_waits;
  int cycle_count;
  int cycle_limit;
  int last_progress;
  int low_edges;
  int high_edges;
  bit quiet_required;
  logic [31:0] random_state;
  string test_name;
  string scan_case;
  int period_ps;

  // phased resets: sample counts at which rst_n was set to fall and to rise, the east output
  // held, and what each port showed from the fall on
  bit edge_armed;
  int held_part;
  int fall_base;
  int rise_base;
  logic edge_level;
  int edge_delay_ps;
  int first_zero [EDGE_PORTS];
  int last_one [EDGE_PORTS];
  bit port_failed [EDGE_PORTS];
  string edge_failure;
  int edge_failures;
  int failed_resets;
  bit open_seen [2][3];
  int first_zero_low [2][3];
  int first_zero_high [2][3];

  // memory fault of the macro model, if any, and the result packet it must give
  string fault_kind;
  string fault_macro;
  logic [63:0] fault_result;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s (case %s, cycle %0d)", message, case_name, cycle_count);
    $finish;
    forever @(posedge clk);
  endtask

  // BIST result bit of the macro of partition p, lane l and table t (a = 0, b = 1), the same
  // at every lane count; the bits of lanes that a partition lacks read 0
  function automatic int macro_bit(int part, int lane, int table_b);
    return 8 * part + 2 * lane + table_b;
  endfunction

  task automatic choose_fault();
    int part;
    int lane;
    byte letter;

    fault_kind = "none";
    fault_macro = "";
    fault_result = '0;
    if (!$value$plusargs("fault=%s", fault_kind))
      return;
    if (!$value$plusargs("fault_macro=%s", fault_macro))
      fail("a fault needs +fault_macro");
    if (fault_macro == "all") begin
      for (int p = 0; p < PARTS; p++)
        for (int l = 0; l < LANES; l++)
          for (int t = 0; t < 2; t++)
            fault_result[macro_bit(p, l, t)] = 1'b1;
    end else begin
      if (fault_macro.len() != 5 || fault_macro.getc(1) != "." || fault_macro.getc(3) != ".")
        fail({"fault_macro ", fault_macro, " is not P.L.T"});
      part = fault_macro.getc(0) - "0";
      lane = fault_macro.getc(2) - "0";
      letter = fault_macro.getc(4);
      if (part < 0 || part >= PARTS || lane < 0 || lane >= LANES || (letter != "a" && letter != "b"))
        fail({"fault_macro ", fault_macro, " names no macro"});
      fault_result[macro_bit(part, lane, letter == "b" ? 1 : 0)] = 1'b1;
    end
    $display("fault %s in macro %s: every BIST result must be %016h", fault_kind, fault_macro, fault_result);
  endtask

  // vector loading
  task automatic load_case(string name);
    string folder;
    string path;
    int handle;
    int limit;
    int all_east;

    case_name = name;
    folder = {case_root, name, "/"};
    path = {folder, "counts.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing vectors ", path});
    $fclose(handle);
    $readmemh(path, count_mem);

    west_lines = count_mem[0];
    status_total = count_mem[9];
    if (west_lines > MAX_WEST || status_total > MAX_STATUS)
      fail("case larger than the bench's arrays");
    if (west_lines > 0)
      $readmemh({folder, "west.hex"}, west_mem);
    if (status_total > 0)
      $readmemh({folder, "status.hex"}, status_mem);

    // the cases hold fault-free answers: a BIST result then names the faulty macros
    if (fault_kind != "none")
      for (int i = 0; i + 1 < status_total; i += 2)
        if (status_mem[i][63:56] == 8'h02)
          status_mem[i + 1] = fault_result;

    all_east = 0;
    for (int p = 0; p < PARTS; p++) begin
      east_total[p] = count_mem[1 + p];
      if (east_total[p] > MAX_EAST)
        fail("case larger than the bench's arrays");
      if (east_total[p] > 0)
        $readmemh($sformatf("%seast%0d.hex", folder, p), east_mem, p * MAX_EAST);
      all_east = all_east + east_total[p];
    end

    limit = 20000 + 10 * west_lines + 4 * all_east + 40 * status_total;
    if (ready_mode != READY_FULL || random_gaps)
      limit = 4 * limit;
    cycle_limit = cycle_count + limit;
  endtask

  task automatic clear_tracking();
    for (int p = 0; p < PARTS; p++) begin
      block_count[p] = 0;
      payload_block[p] = 0;
      payload_left[p] = 0;
      payload_active[p] = 1'b0;
      header_second[p] = 1'b0;
      beats_declared[p] = 0;
      beats_due[p] = 0;
      weights_declared[p] = 0;
      first_west_cycle[p] = -1;
      east_count[p] = 0;
      east_block[p] = 0;
      east_held_data[p] = '0;
    end
    for (int p = 0; p < PARTS; p++) begin
      build_count[p] = 0;
      build_next[p] = -1;
      build_table[p] = 0;
      table_block[p][0] = -1;
      table_block[p][1] = -1;
    end
    for (int i = 0; i < STREAMS * MAX_BLOCKS; i++) begin
      first_read[i] = -1;
      last_read[i] = -1;
    end
    bist_window = 1'b0;
    east_held = '0;
    status_held = 1'b0;
    status_held_data = '0;
    status_count = 0;
    config_count = 0;
    last_header_cycle = -1;
    suspect_taken = 1'b0;
    bist_pending = 1'b0;
    bist_config = 0;
    current_item = 0;
    west_waits = 0;
  endtask

  // framing of one accepted west beat
  task automatic start_payloads(int dest);
    int base;
    int pending;
    int block;

    base = dest * MAX_BLOCKS;
    while (!payload_active[dest]) begin
      pending = block_count[dest] - payload_block[dest];
      block = payload_block[dest];
      if (pending >= 2 || (pending == 1 && block_last[base + block])) begin
        if (block_words[base + block] == 0) begin
          beats_due[dest] = beats_due[dest] + block_beats[base + block];
          payload_block[dest] = block + 1;
        end else begin
          payload_left[dest] = (block_words[base + block] + 7) / 8;
          payload_active[dest] = 1'b1;
        end
      end else begin
        break;
      end
    end
  endtask

  task automatic west_beat(int dest, logic [255:0] data);
    int base;
    int block;
    int weights;

    base = dest * MAX_BLOCKS;
    if (first_west_cycle[dest] < 0)
      first_west_cycle[dest] = cycle_count;
    if (header_second[dest]) begin
      header_second[dest] = 1'b0;
      block_count[dest] = block_count[dest] + 1;
      start_payloads(dest);
    end else if (payload_active[dest]) begin
      block = payload_block[dest];
      if (block_payload_cycle[base + block] < 0)
        block_payload_cycle[base + block] = cycle_count;
      payload_left[dest] = payload_left[dest] - 1;
      if (payload_left[dest] == 0) begin
        beats_due[dest] = beats_due[dest] + block_beats[base + block];
        payload_block[dest] = block + 1;
        payload_active[dest] = 1'b0;
        start_payloads(dest);
      end
    end else if (data[255:252] == 4'h1) begin
      block = block_count[dest];
      if (block >= MAX_BLOCKS)
        fail("more blocks than the bench's arrays");
      weights = data[231:216];
      block_words[base + block] = data[215:200];
      block_weights[base + block] = weights;
      block_beats[base + block] = (weights + 15) / 16;
      block_first_beat[base + block] = beats_declared[dest];
      block_last[base + block] = data[248];
      block_resident[base + block] = 1'b0;
      block_header_cycle[base + block] = cycle_count;
      block_payload_cycle[base + block] = -1;
      block_east_cycle[base + block] = -1;
      last_header_cycle = cycle_count;
      beats_declared[dest] = beats_declared[dest] + (weights + 15) / 16;
      weights_declared[dest] = weights_declared[dest] + weights;
      header_second[dest] = 1'b1;
    end else if (data[255:252] == 4'h2) begin
      if (config_count >= MAX_CONFIG)
        fail("more configuration packets than the bench's arrays");
      config_cycle[config_count] = cycle_count;
      answer_cycle[config_count] = -1;
      config_opcode[config_count] = data[247:240];
      config_header_cycle[config_count] = last_header_cycle;
      if (data[247:240] == 8'h02 && 2 * config_count < status_total && status_mem[2 * config_count][63:56] == 8'h02) begin
        bist_pending = 1'b1;
        bist_window = 1'b1;
        bist_config = config_count;
      end
      config_count = config_count + 1;
    end
  endtask

  // checks of one accepted output beat
  task automatic east_beat(int part, logic [127:0] data);
    int index;
    int base;
    int block;

    index = east_count[part];
    base = part * MAX_BLOCKS;
    if (index >= east_total[part])
      fail($sformatf("east %0d beat %0d: extra beat %032h, %0d expected", part, index, data, east_total[part]));
    if (data !== east_mem[part * MAX_EAST + index])
      fail($sformatf("east %0d beat %0d: expected %032h got %032h", part, index, east_mem[part * MAX_EAST + index], data));

    block = east_block[part];
    while (block < block_count[part] && index >= block_first_beat[base + block] + block_beats[base + block])
      block = block + 1;
    east_block[part] = block;
    if (block >= block_count[part])
      fail($sformatf("east %0d beat %0d arrived before the header of its block", part, index));
    if (index == block_first_beat[base + block])
      block_east_cycle[base + block] = cycle_count;

    beat_cycle[part * MAX_EAST + index] = cycle_count;
    east_count[part] = index + 1;
  endtask

  task automatic status_beat(logic [63:0] data);
    int index;
    int packet;

    index = status_count;
    if (index >= status_total)
      fail($sformatf("status beat %0d: extra beat %016h, %0d expected", index, data, status_total));
    if (data !== status_mem[index])
      fail($sformatf("status beat %0d: expected %016h got %016h", index, status_mem[index], data));
    packet = index / 2;
    if (packet >= config_count)
      fail($sformatf("status beat %0d arrived before its configuration packet", index));
    if (index % 2 == 1) begin
      answer_cycle[packet] = cycle_count;
      if (config_opcode[packet] == 8'h02 && status_mem[index - 1][63:56] == 8'h02)
        check_bist_time(packet);
    end
    status_count = index + 1;
  endtask

  // a run can't end sooner than its March C- and the wait for a table that is still being built
  task automatic check_bist_time(int packet);
    int run;
    int since_header;

    run = cycle_count - config_cycle[packet];
    if (run < BIST_MIN_CYCLES)
      fail($sformatf("BIST answer %0d came %0d cycles after its start, at least %0d expected", packet, run, BIST_MIN_CYCLES));
    if (config_header_cycle[packet] < 0 && run > BIST_MAX_CYCLES)
      fail($sformatf("BIST answer %0d came %0d cycles after its start on an idle design, at most %0d allowed",
                     packet, run, BIST_MAX_CYCLES));
    if (config_header_cycle[packet] >= 0) begin
      since_header = cycle_count - config_header_cycle[packet];
      if (since_header < TABLE_ENTRIES + BIST_MIN_CYCLES)
        fail($sformatf("BIST answer %0d came %0d cycles after the last header, before its table could be built and the run made",
                       packet, since_header));
    end
  endtask

  // every macro of the partitions that the bench expects must report its pins
  task automatic check_pins_present();
    for (int p = 0; p < PARTS; p++)
      for (int l = 0; l < 4; l++)
        for (int t = 0; t < 2; t++)
          if (auklet_wdec_pins::present[8 * p + 2 * l + t] != (l < LANES))
            fail($sformatf("macro %0d.%0d.%s %s its pins to the bench", p, l, t ? "b" : "a",
                           l < LANES ? "does not report" : "reports, beyond the lane count,"));
  endtask

  // macro pins of one cycle. outside BIST a macro is written only by a build: 256 entries in
  // order, one a cycle, at the same address of the same table in every lane of the partition,
  // into the table of the parity of a block whose header has come
  task automatic table_pins(int at);
    int written;
    int table_seen;
    int address;
    bit apart;
    int block;
    int stream;
    int m;

    for (int p = 0; p < PARTS; p++) begin
      written = 0;
      table_seen = -1;
      address = -1;
      apart = 1'b0;
      for (int l = 0; l < LANES; l++)
        for (int t = 0; t < 2; t++) begin
          m = 8 * p + 2 * l + t;
          if (auklet_wdec_pins::write_cycle[m] == at) begin
            if (table_seen < 0) begin
              table_seen = t;
              address = auklet_wdec_pins::write_address[m];
            end else if (t != table_seen || auklet_wdec_pins::write_address[m] != address) begin
              apart = 1'b1;
            end
            written = written + 1;
          end
          if (auklet_wdec_pins::read_cycle[m] == at && !bist_window) begin
            block = table_block[p][t];
            if (block < 0)
              fail($sformatf("partition %0d lane %0d reads table %s in cycle %0d before any build has written it",
                             p, l, t ? "b" : "a", at));
            stream = ((p * LANES + l) * 2 + at % 2) * MAX_BLOCKS + block;
            if (first_read[stream] < 0)
              first_read[stream] = at;
            last_read[stream] = at;
          end
        end

      // from an accepted BIST start to its answer only a build's writes are judged. the run
      // itself writes every macro at once, after the last build has ended
      if (bist_window && build_next[p] < 0 &&
          (written != LANES || apart || address != 0 || build_count[p] >= block_count[p] + header_second[p]))
        continue;
      if (written == 0) begin
        if (build_next[p] >= 0)
          fail($sformatf("partition %0d: the build of block %0d stops before address %0d in cycle %0d",
                         p, build_count[p] - 1, build_next[p], at));
        continue;
      end
      if (apart || written != LANES)
        fail($sformatf("partition %0d: table write in cycle %0d is not one address of one table in all %0d lanes",
                       p, at, LANES));
      if (build_next[p] < 0) begin
        block = build_count[p];
        if (address != 0)
          fail($sformatf("partition %0d: table %s written at address %0d in cycle %0d outside a build",
                         p, table_seen ? "b" : "a", address, at));
        if (block >= block_count[p] + header_second[p])
          fail($sformatf("partition %0d: a build starts in cycle %0d with no header left to build for", p, at));
        if (table_seen != block % 2)
          fail($sformatf("partition %0d: the build of block %0d writes table %s", p, block, table_seen ? "b" : "a"));
        build_count[p] = block + 1;
        build_table[p] = table_seen;
        build_next[p] = 1;
      end else begin
        if (table_seen != build_table[p] || address != build_next[p])
          fail($sformatf("partition %0d: table %s written at address %0d in cycle %0d, the build of block %0d is at address %0d of table %s",
                         p, table_seen ? "b" : "a", address, at, build_count[p] - 1, build_next[p], build_table[p] ? "b" : "a"));
        if (address == TABLE_ENTRIES - 1) begin
          build_next[p] = -1;
          table_block[p][table_seen] = build_count[p] - 1;
          build_done[p * MAX_BLOCKS + build_count[p] - 1] = at;
        end else begin
          build_next[p] = address + 1;
        end
      end
    end
  endtask

  task automatic monitor();
    logic [127:0] part_data;
    bit moved;

    if (quiet_required) begin
      if (east_valid !== 8'h00 || west_st_valid !== 1'b0)
        fail($sformatf("east_valid %b west_st_valid %b while in reset", east_valid, west_st_valid));
      if (west_in_ready !== 1'b0) begin
        if (west_in_ready !== 1'b1 || high_edges == 0)
          fail($sformatf("west_in_ready %b while in reset", west_in_ready));
        $display("west_in_ready rose %0d cycles after reset", high_edges);
        quiet_required = 1'b0;
      end else if (high_edges >= READY_AFTER_RESET) begin
        fail($sformatf("west_in_ready still low %0d cycles after reset", high_edges));
      end
    end
    if (quiet_required || !case_active)
      return;

    if ($isunknown(west_in_ready) || $isunknown(east_valid) || $isunknown(west_st_valid))
      fail($sformatf("unknown control output: west_in_ready %b east_valid %b west_st_valid %b",
                     west_in_ready, east_valid, west_st_valid));

    // a possible BIST start closes the port for the next cycle, an accepted one until its answer
    if (suspect_taken && west_in_ready !== 1'b0)
      fail("west_in_ready high in the cycle after a beat that may be a BIST start");
    suspect_taken = 1'b0;
    if (bist_pending && west_accepted)
      fail($sformatf("west beat taken while the BIST run of configuration packet %0d has not answered", bist_config));

    moved = 1'b0;
    if (west_accepted) begin
      west_beat(drive_dest, drive_data);
      suspect_taken = (drive_data[255:252] == 4'h2) && (drive_data[247:240] == 8'h02);
      moved = 1'b1;
    end

    for (int p = 0; p < PARTS; p++) begin
      part_data = east_data[128*p +: 128];
      if (east_held[p] && (east_valid[p] !== 1'b1 || part_data !== east_held_data[p]))
        fail($sformatf("east %0d beat %0d dropped or changed before it was accepted", p, east_count[p]));
      if (east_valid[p] && east_ready[p]) begin
        east_beat(p, part_data);
        moved = 1'b1;
      end
      east_held[p] = east_valid[p] && !east_ready[p];
      east_held_data[p] = part_data;
    end

    if (status_held && (west_st_valid !== 1'b1 || west_st_data !== status_held_data))
      fail($sformatf("status beat %0d dropped or changed before it was accepted", status_count));
    if (bist_pending && west_st_valid === 1'b1 && status_count == 2 * bist_config) begin
      bist_pending = 1'b0;
      bist_window = 1'b0;
    end
    if (west_st_valid && west_st_ready) begin
      status_beat(west_st_data);
      moved = 1'b1;
    end
    status_held = west_st_valid && !west_st_ready;
    status_held_data = west_st_data;

    if (moved)
      last_progress = cycle_count;
  endtask

  // at a falling edge the outputs already hold what the next rising edge takes. the reset
  // comes where the input is open, the first beat of a status packet waits and an east
  // output holds a beat, which is then held back
  function automatic bit ports_open();
    return west_in_ready === 1'b1 && west_st_valid === 1'b1 && west_st_ready === 1'b0 && status_count % 2 == 0 &&
           east_valid !== 8'h00;
  endfunction

  task automatic choose_held();
    int first;

    first = next_random() % PARTS;
    for (int i = 0; i < PARTS && held_part < 0; i++)
      if (east_valid[(first + i) % PARTS] === 1'b1)
        held_part = (first + i) % PARTS;
  endtask

  task automatic choose_readies();
    int elapsed;

    elapsed = cycle_count - phase_start;
    if (ready_mode == READY_RANDOM) begin
      for (int p = 0; p < PARTS; p++)
        east_ready[p] = chance(60);
      west_st_ready = chance(50);
    end else if (ready_mode == READY_EDGES) begin
      east_ready = 8'hff;
      west_st_ready = cycle_count % 3 == 0;
      if (edge_armed && held_part < 0 && ports_open())
        choose_held();
      if (held_part >= 0)
        east_ready[held_part] = 1'b0;
    end else if (ready_mode == READY_HOLD) begin
      west_st_ready = 1'b1;
      if (elapsed < 3000)
        east_ready = 8'b1011_1010;
      else if (elapsed >= 4000 && elapsed < 6500)
        east_ready = 8'b0101_1101;
      else
        for (int p = 0; p < PARTS; p++)
          east_ready[p] = chance(70);
    end else begin
      east_ready = 8'hff;
      west_st_ready = 1'b1;
    end
  endtask

  // one cycle, driven at the falling edge and sampled a quarter period later
  task automatic cycle();
    logic [31:0] noise;

    @(negedge clk);
    if (rst_n === 1'b0) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges = high_edges + 1;
    end
    if (low_edges >= RESET_CLEAR_CYCLES)
      quiet_required = 1'b1;

    rst_n = drive_rst_n;
    choose_readies();
    west_in_valid = drive_valid;
    if (drive_valid || !random_gaps) begin
      west_in_dest = drive_dest;
      west_in_data = drive_data;
    end else begin
      noise = next_random();
      west_in_dest = noise[2:0];
      west_in_data = {8{next_random()}};
    end

    #(sample_ns);
    cycle_count = cycle_count + 1;
    auklet_wdec_pins::bench_cycle = cycle_count;
    if (case_active)
      table_pins(cycle_count - 1);
    west_accepted = drive_valid && (west_in_ready === 1'b1);
    if (case_active && drive_valid && !west_accepted)
      west_waits = west_waits + 1;
    monitor();

    if (cycle_count > cycle_limit)
      fail($sformatf("watchdog: no end after %0d cycles", cycle_count));
    if (case_active && cycle_count - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles at west item %0d, status %0d of %0d",
                     STALL_LIMIT, current_item, status_count, status_total));
  endtask

  task automatic present(int item);
    drive_valid = 1'b1;
    drive_dest = west_mem[item][258:256];
    drive_data = west_mem[item][255:0];
  endtask

  // reset at its minimum length, with the first item waiting at the port
  task automatic apply_reset();
    case_active = 1'b0;
    east_held = '0;
    status_held = 1'b0;
    drive_rst_n = 1'b0;
    repeat (RESET_CLEAR_CYCLES) cycle();
    drive_valid = 1'b0;
    if (west_lines > 0 && west_mem[0][263:260] == 4'h0)
      present(0);
    repeat (RESET_CYCLES - RESET_CLEAR_CYCLES) cycle();
    drive_rst_n = 1'b1;
    phase_start = cycle_count;
    last_progress = cycle_count;
    case_active = 1'b1;
  endtask

  task automatic wait_due();
    bit done;

    forever begin
      done = (status_count >= 2 * config_count);
      for (int p = 0; p < PARTS; p++)
        if (east_count[p] < beats_due[p])
          done = 1'b0;
      if (done)
        break;
      cycle();
    end
  endtask

  // barrier, then idle cycles for a table build where asked
  task automatic barrier(int extra);
    drive_valid = 1'b0;
    for (int p = 0; p < PARTS; p++)
      for (int b = payload_block[p]; b < block_count[p]; b++)
        if (block_payload_cycle[p * MAX_BLOCKS + b] < 0)
          block_resident[p * MAX_BLOCKS + b] = 1'b1;
    wait_due();
    repeat (BARRIER_IDLE + extra) cycle();
  endtask

  task automatic drive_case(int stop_item);
    logic [3:0] op;

    for (int item = 0; item < west_lines; item++) begin
      current_item = item;
      if (item == stop_item)
        return;
      op = west_mem[item][263:260];
      if (op == 4'h0) begin
        if (random_gaps && chance(25)) begin
          drive_valid = 1'b0;
          repeat (1 + next_random() % 4) cycle();
        end
        present(item);
        if (west_mem[item][259])
          fail($sformatf("west item %0d names destination %0d", item, west_mem[item][259:256]));
        do
          cycle();
        while (!west_accepted);
        drive_valid = 1'b0;
      end else if (op == 4'h1) begin
        barrier(west_mem[item][15:0]);
      end else begin
        fail($sformatf("west item %0d has unknown op %0d", item, op));
      end
    end
    current_item = west_lines;
  endtask

  task automatic finish_case();
    bit done;

    drive_valid = 1'b0;
    forever begin
      done = (status_count == status_total);
      for (int p = 0; p < PARTS; p++)
        if (east_count[p] != east_total[p])
          done = 1'b0;
      if (done)
        break;
      cycle();
    end
    repeat (200) cycle();

    for (int p = 0; p < PARTS; p++) begin
      if (header_second[p] || payload_active[p] || payload_block[p] != block_count[p])
        fail($sformatf("destination %0d: the west stream ends inside a packet", p));
      if (beats_declared[p] != east_total[p])
        fail($sformatf("destination %0d: headers give %0d beats, east%0d.hex holds %0d",
                       p, beats_declared[p], p, east_total[p]));
    end
    if (2 * config_count != status_total)
      fail($sformatf("%0d configuration packets, status.hex holds %0d beats", config_count, status_total));
    for (int p = 0; p < PARTS; p++)
      if (build_count[p] != block_count[p] || build_next[p] >= 0)
        fail($sformatf("partition %0d: %0d headers, %0d table builds started and %0s", p, block_count[p],
                       build_count[p], build_next[p] >= 0 ? "the last one unfinished" : "all finished"));
    $display("case %s passed: %0d west items (%0d cycles held off), %0d configuration packets, east beats %0d %0d %0d %0d %0d %0d %0d %0d, cycle %0d",
             case_name, west_lines, west_waits, config_count, east_count[0], east_count[1], east_count[2], east_count[3],
             east_count[4], east_count[5], east_count[6], east_count[7], cycle_count);
  endtask

  task automatic run_case(string name);
    load_case(name);
    clear_tracking();
    apply_reset();
    check_pins_present();
    drive_case(-1);
    finish_case();
  endtask

  // figures
  task automatic report_throughput(string figure);
    real rate;
    real lowest;
    int span;
    int used;

    lowest = 0.0;
    used = 0;
    for (int p = 0; p < PARTS; p++) begin
      if (east_total[p] == 0)
        continue;
      span = beat_cycle[p * MAX_EAST + east_total[p] - 1] - beat_cycle[p * MAX_EAST] + 1;
      rate = weights_declared[p] / (LANES * 1.0 * span);
      $display("partition %0d: %0d weights in %0d cycles, %.3f weights per lane and cycle", p, weights_declared[p], span, rate);
      if (used == 0 || rate < lowest)
        lowest = rate;
      used = used + 1;
    end
    if (used == 0)
      fail("the workload has no east beats");
    $display("FIGURE %s %.3f", figure, lowest);
    if (lowest < RATE_GOAL)
      fail($sformatf("%.3f weights per lane and cycle, under the goal of %.1f", lowest, RATE_GOAL));
  endtask

  // rate of each set of the case's sets.hex. the span adds the last beat's rounds to its
  // cycle, so a packer at full pace gives 4 weights a lane a cycle at either lane count. a
  // rate under the goal is a figure here, not a failure
  task automatic report_rates();
    string path;
    int handle;
    int sets;
    int kind;
    int length;
    int part;
    int count;
    int index;
    int first_beat;
    int last_beat;
    int start;
    int stop;
    int span;
    int weights;
    int words;
    real rate;
    real bits;
    string label;
    string labels[$];
    int drawn[string];
    int below[string];
    real lowest[string];
    real highest[string];

    path = {case_root, case_name, "/sets.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing set list ", path});
    $fclose(handle);
    for (int s = 0; s <= MAX_SETS; s++)
      set_mem[s] = '0;
    $readmemh(path, set_mem);
    sets = set_mem[0];
    if (sets < 1 || sets > MAX_SETS)
      fail($sformatf("%s lists %0d sets, 1 to %0d allowed", path, sets, MAX_SETS));

    for (int s = 1; s <= sets; s++) begin
      kind = set_mem[s][31:24];
      length = set_mem[s][23:16];
      part = set_mem[s][15:12];
      count = set_mem[s][11:8];
      index = part * MAX_BLOCKS + set_mem[s][7:0];
      if (part >= PARTS || count == 0 || set_mem[s][7:0] + count > block_count[part])
        fail($sformatf("set %0d names blocks that partition %0d did not get", s, part));

      // the first table is built before the first payload beat, and every later payload
      // comes before the block ahead of it has left
      if (build_done[index] >= block_payload_cycle[index])
        fail($sformatf("set %0d: the table of its first block was written until cycle %0d, its payload came in cycle %0d",
                       s, build_done[index], block_payload_cycle[index]));
      for (int b = 1; b < count; b++) begin
        last_beat = block_first_beat[index + b - 1] + block_beats[index + b - 1] - 1;
        if (block_payload_cycle[index + b] >= beat_cycle[part * MAX_EAST + last_beat])
          fail($sformatf("set %0d: the payload of block %0d came after the block ahead of it had left", s, b));
      end

      first_beat = block_first_beat[index];
      last_beat = block_first_beat[index + count - 1] + block_beats[index + count - 1] - 1;
      start = beat_cycle[part * MAX_EAST + first_beat];
      stop = beat_cycle[part * MAX_EAST + last_beat];

      // the other partitions are idle
      for (int p = 0; p < PARTS; p++)
        for (int i = 0; i < east_total[p]; i++)
          if (p != part && beat_cycle[p * MAX_EAST + i] >= start && beat_cycle[p * MAX_EAST + i] <= stop)
            fail($sformatf("set %0d: partition %0d gave east beat %0d while partition %0d was measured", s, p, i, part));

      weights = 0;
      words = 0;
      for (int b = 0; b < count; b++) begin
        weights = weights + block_weights[index + b];
        words = words + block_words[index + b];
      end
      span = stop - start + ROUNDS_A_BEAT;
      rate = weights / (LANES * 1.0 * span);
      bits = 32.0 * words / weights;

      case (kind)
        1: label = $sformatf("mixed_%0d", length);
        2: label = $sformatf("peaked_%0d", length);
        4: label = $sformatf("one_length_%0d", length);
        default: fail($sformatf("set %0d has unknown kind %0d", s, kind));
      endcase
      $display("set %0d (%s), partition %0d, %0d blocks: %0d weights in %0d cycles, %.3f payload bits a weight, %.3f weights per lane and cycle",
               s, label, part, count, weights, span, bits, rate);
      if (!drawn.exists(label)) begin
        labels.push_back(label);
        drawn[label] = 0;
        below[label] = 0;
        lowest[label] = rate;
        highest[label] = rate;
      end
      drawn[label] = drawn[label] + 1;
      if (rate < RATE_GOAL)
        below[label] = below[label] + 1;
      if (rate < lowest[label])
        lowest[label] = rate;
      if (rate > highest[label])
        highest[label] = rate;
    end

    // a kind of one set gives its rate, a kind of several draws its range
    foreach (labels[i]) begin
      label = labels[i];
      if (drawn[label] == 1) begin
        $display("FIGURE rate_%s %.3f", label, lowest[label]);
      end else begin
        $display("%s: %0d of %0d sets under %.1f weights per lane and cycle, %.3f to %.3f",
                 label, below[label], drawn[label], RATE_GOAL, lowest[label], highest[label]);
        $display("FIGURE rate_%s_lowest %.3f", label, lowest[label]);
        $display("FIGURE rate_%s_highest %.3f", label, highest[label]);
        $display("FIGURE rate_%s_below_goal %0d", label, below[label]);
      end
    end
  endtask

  // beat gaps at the end of every block of 300 cycles or more, against the largest inside it
  task automatic report_gaps();
    int base;
    int first;
    int last;
    int inner;
    int gap;
    int boundary;
    int worst;
    int judged;

    worst = 0;
    judged = 0;
    for (int p = 0; p < PARTS; p++) begin
      base = p * MAX_BLOCKS;
      for (int b = 0; b < block_count[p]; b++) begin
        first = block_first_beat[base + b];
        last = first + block_beats[base + b] - 1;
        if (block_beats[base + b] == 0 || last + 1 >= east_total[p])
          continue;
        if (beat_cycle[p * MAX_EAST + last] - beat_cycle[p * MAX_EAST + first] < BUBBLE_BLOCK_CYCLES)
          continue;
        inner = 0;
        for (int i = first; i < last; i++) begin
          gap = beat_cycle[p * MAX_EAST + i + 1] - beat_cycle[p * MAX_EAST + i];
          if (gap > inner)
            inner = gap;
        end
        boundary = beat_cycle[p * MAX_EAST + last + 1] - beat_cycle[p * MAX_EAST + last];
        $display("partition %0d block %0d: %0d cycles to the next block, largest gap inside %0d", p, b, boundary, inner);
        if (boundary - inner > worst)
          worst = boundary - inner;
        judged = judged + 1;
      end
    end
    if (judged == 0)
      fail($sformatf("no block of %0d cycles or more followed by another block", BUBBLE_BLOCK_CYCLES));
    $display("FIGURE boundary_gap_excess %0d", worst);
  endtask

  // lookups lost at the end of every block of 300 cycles or more whose next block's payload
  // came before its last east beat. a context that leaves block k issues its first read of
  // block k+1 in its next slot, two cycles after its last read of block k, when the next
  // table is active. every slot of the context that passes without a read from then on, once
  // the next block's words can be at the lane, is a lookup lost
  task automatic report_lost_lookups(bit required);
    int index;
    int span;
    int last_beat;
    int words_at;
    int stream;
    int last_old;
    int first_new;
    int slot;
    int lost;
    int lane_lost [LANES];
    int boundary_lost;
    int first_next;
    int judged;
    string lanes_text;

    judged = 0;
    for (int p = 0; p < PARTS; p++)
      for (int b = 0; b + 1 < block_count[p]; b++) begin
        index = p * MAX_BLOCKS + b;
        if (block_beats[index] == 0 || block_beats[index + 1] == 0 || block_payload_cycle[index + 1] < 0)
          continue;
        last_beat = beat_cycle[p * MAX_EAST + block_first_beat[index] + block_beats[index] - 1];
        span = last_beat - block_east_cycle[index];
        if (span < BUBBLE_BLOCK_CYCLES || block_payload_cycle[index + 1] >= last_beat)
          continue;
        words_at = block_payload_cycle[index + 1] + WORDS_AT_LANE;
        boundary_lost = 0;
        first_next = -1;
        lanes_text = "";
        for (int l = 0; l < LANES; l++) begin
          lane_lost[l] = 0;
          for (int s = 0; s < 2; s++) begin
            stream = ((p * LANES + l) * 2 + s) * MAX_BLOCKS;
            last_old = last_read[stream + b];
            first_new = first_read[stream + b + 1];
            if (last_old < 0 || first_new < 0)
              fail($sformatf("partition %0d lane %0d: no read of block %0d or %0d in the cycles of parity %0d",
                             p, l, b, b + 1, s));
            if (first_next < 0 || first_new < first_next)
              first_next = first_new;
            slot = last_old + 2;
            if (slot < words_at)
              slot = slot + 2 * ((words_at - slot + 1) / 2);
            lost = first_new > slot ? (first_new - slot) / 2 : 0;
            lane_lost[l] = lane_lost[l] + lost;
          end
          boundary_lost = boundary_lost + lane_lost[l];
          lanes_text = {lanes_text, $sformatf(" %0d", lane_lost[l])};
        end
        $display("partition %0d block %0d to %0d: lookups lost by lanes 0 to %0d:%s; table written %0d cycles before its first read",
                 p, b, b + 1, LANES - 1, lanes_text, first_next - build_done[index + 1]);
        if (table_slack < 0 || first_next - build_done[index + 1] - 2 < table_slack)
          table_slack = first_next - build_done[index + 1] - 2;
        lost_total = lost_total + boundary_lost;
        judged = judged + 1;
      end
    if (required && judged == 0)
      fail($sformatf("no block of %0d cycles or more whose next block's payload came before its end", BUBBLE_BLOCK_CYCLES));
    boundaries_judged = boundaries_judged + judged;
  endtask

  task automatic judge_lost_lookups();
    if (boundaries_judged == 0)
      return;
    $display("FIGURE boundary_lost_lookups %0d", lost_total);
    $display("FIGURE boundary_table_slack %0d", table_slack);
    if (lost_total > 0)
      fail($sformatf("decode bubble: the lanes lost %0d lookups at the %0d boundaries after blocks of %0d cycles or more",
                     lost_total, boundaries_judged, BUBBLE_BLOCK_CYCLES));
  endtask

  // the next block's first beat, when its header came before the block's first beat and its
  // table is built behind the block's own, must follow within the block length of the
  // bubble check
  task automatic report_boundary();
    int index;
    int span;
    int turn;
    int worst;
    int found;

    worst = 0;
    found = 0;
    for (int p = 0; p < PARTS; p++)
      for (int b = 0; b + 1 < block_count[p]; b++) begin
        index = p * MAX_BLOCKS + b;
        if (block_beats[index] == 0 || block_beats[index + 1] == 0)
          continue;
        if (block_header_cycle[index + 1] > block_east_cycle[index])
          continue;
        span = beat_cycle[p * MAX_EAST + block_first_beat[index] + block_beats[index] - 1] - block_east_cycle[index];
        if (span >= BUBBLE_BLOCK_CYCLES)
          continue;
        turn = block_east_cycle[index + 1] - block_east_cycle[index];
        $display("partition %0d block %0d: first east beat %0d cycles after that of block %0d, which spans %0d",
                 p, b + 1, turn, b, span);
        if (turn > worst)
          worst = turn;
        found = found + 1;
      end
    if (found == 0)
      fail("no short block followed by a block whose header came before its first beat");
    $display("FIGURE boundary_cycles %0d", worst);
    if (worst > BUBBLE_BLOCK_CYCLES)
      fail($sformatf("the next block's first beat comes %0d cycles after the block's, over the %0d of the bubble check",
                     worst, BUBBLE_BLOCK_CYCLES));
  endtask

  task automatic report_latency();
    int worst;
    int found;
    int latency;
    int index;

    worst = 0;
    found = 0;
    for (int p = 0; p < PARTS; p++)
      for (int b = 0; b < block_count[p]; b++) begin
        index = p * MAX_BLOCKS + b;
        if (!block_resident[index] || block_beats[index] == 0 || block_payload_cycle[index] < 0)
          continue;
        latency = block_east_cycle[index] - block_payload_cycle[index];
        $display("partition %0d block %0d: first payload beat to first east beat %0d cycles", p, b, latency);
        if (found == 0 || latency > worst)
          worst = latency;
        found = found + 1;
      end
    if (found == 0)
      fail("no block with a resident table in the latency case");
    $display("FIGURE west_east_cycles %0d", worst);
  endtask

  // the partitions are one design at the same distance from the west port, so the same input
  // from the same cycle on must give the same east beats at the same cycles
  task automatic check_alike();
    int expected;
    int received;

    for (int p = 0; p < PARTS; p++)
      if (east_total[p] == 0 || first_west_cycle[p] < 0)
        fail($sformatf("partition %0d has no beats to compare in the latency case", p));
    for (int p = 1; p < PARTS; p++) begin
      if (east_total[p] != east_total[0])
        fail($sformatf("partition %0d has %0d east beats, partition 0 has %0d", p, east_total[p], east_total[0]));
      for (int i = 0; i < east_total[p]; i++) begin
        expected = beat_cycle[i] - first_west_cycle[0];
        received = beat_cycle[p * MAX_EAST + i] - first_west_cycle[p];
        if (received != expected)
          fail($sformatf("east %0d beat %0d came %0d cycles after the partition's first west beat, %0d on partition 0",
                         p, i, received, expected));
      end
    end
    $display("partitions 0 to 7 gave their %0d east beats at the same cycles", east_total[0]);
  endtask

  task automatic check_timing();
    int index;
    int beat;
    int expected;
    int received;

    for (int p = 0; p < PARTS; p++) begin
      if (block_count[p] == 0)
        fail($sformatf("partition %0d has no block in the timing case", p));
      for (int b = 0; b < block_count[p]; b++) begin
        index = p * MAX_BLOCKS + b;
        if (!block_resident[index] || block_payload_cycle[index] < 0 || block_beats[index] == 0)
          fail($sformatf("partition %0d block %0d has no payload after a resident table in the timing case", p, b));
        for (int i = 0; i < block_beats[index]; i++) begin
          beat = block_first_beat[index] + i;
          expected = TIMING_FIRST_BEAT + i * TIMING_BEAT_CYCLES;
          received = beat_cycle[p * MAX_EAST + beat] - block_payload_cycle[index];
          if (received != expected)
            fail($sformatf("east %0d beat %0d (block %0d) came %0d cycles after the block's first payload beat, %0d in the specification",
                           p, beat, b, received, expected));
        end
      end
    end
    $display("every timing block gave its %0d beats %0d to %0d cycles after its first payload beat",
             block_beats[0], TIMING_FIRST_BEAT, TIMING_FIRST_BEAT + (block_beats[0] - 1) * TIMING_BEAT_CYCLES);
  endtask

  task automatic report_table();
    int index;
    int measured;

    for (int p = 0; p < PARTS; p++)
      if (block_count[p] > 0 && block_beats[p * MAX_BLOCKS] > 0) begin
        index = p * MAX_BLOCKS;
        measured = block_east_cycle[index] - block_header_cycle[index];
        $display("partition %0d: header to first east beat %0d cycles, less %0d header and %0d decode latency",
                 p, measured, HEADER_LATENCY, DECODE_LATENCY);
        $display("FIGURE table_ready_cycles %0d", measured - HEADER_LATENCY - DECODE_LATENCY);
        return;
      end
    fail("no block with output in the table case");
  endtask

  task automatic report_bist();
    for (int c = 0; c < config_count; c++)
      if (config_opcode[c] == 8'h02 && status_mem[2 * c][63:56] == 8'h02) begin
        if (status_mem[2 * c + 1] !== 64'h0)
          fail($sformatf("BIST result %016h names failing macros", status_mem[2 * c + 1]));
        $display("FIGURE bist_cycles %0d", answer_cycle[c] - config_cycle[c]);
        return;
      end
    fail("no accepted BIST start in the case");
  endtask

  task automatic report_fault();
    int answers;

    answers = 0;
    for (int c = 0; c < config_count; c++)
      if (config_opcode[c] == 8'h02 && status_mem[2 * c][63:56] == 8'h02) begin
        if (answer_cycle[c] < 0)
          fail($sformatf("BIST start %0d has no answer", c));
        $display("BIST answer %0d: result %016h after %0d cycles", c, status_mem[2 * c + 1], answer_cycle[c] - config_cycle[c]);
        answers = answers + 1;
      end
    if (answers == 0)
      fail("no accepted BIST start in the case");
  endtask

  task automatic report_refusal();
    int refused;

    refused = 0;
    for (int c = 0; c < config_count; c++)
      if (config_opcode[c] == 8'h02 && status_mem[2 * c][63:56] == 8'h03)
        refused = refused + 1;
    if (refused == 0)
      fail("no refused BIST start in the case");
  endtask

  // random start, then resets in mid-traffic
  task automatic run_reset();
    logic [31:0] noise;

    load_case("short");
    drive_rst_n = 1'b1;
    for (int i = 0; i < 16; i++) begin
      noise = next_random();
      drive_valid = noise[31];
      drive_dest = noise[2:0];
      drive_data = {8{next_random()}};
      cycle();
    end
    drive_valid = 1'b0;

    cut_case("short");
    cut_case("config");

    // the tester's setting for the last case: synchronizer bypassed, every clock gate on
    test_mode = 1'b1;
    run_case("short");
  endtask

  // rst_n takes the level delay_ps after the next rising edge. the main loop stands at a
  // sample point, a quarter period before that edge
  task automatic move_reset(logic level, int delay_ps);
    edge_level = level;
    edge_delay_ps = delay_ps;
    fork
      begin
        @(posedge clk);
        #(edge_delay_ps / 1000.0);
        rst_n = edge_level;
        drive_rst_n = edge_level;
      end
    join_none
  endtask

  // a reset with test_mode set to the mode while rst_n is low
  task automatic mode_reset(bit mode);
    case_active = 1'b0;
    east_held = '0;
    status_held = 1'b0;
    held_part = -1;
    drive_rst_n = 1'b0;
    repeat (2) cycle();
    test_mode = mode;
    clear_tracking();
    apply_reset();
  endtask

  // west beats back to back, up to the barrier that ends the case
  task automatic edge_cycle();
    if (current_item < west_lines && west_mem[current_item][263:260] == 4'h0)
      present(current_item);
    else
      drive_valid = 1'b0;
    cycle();
    if (west_accepted)
      current_item = current_item + 1;
  endtask

  function automatic string mode_name(bit mode);
    return mode ? "test_mode" : "func";
  endfunction

  function automatic string edge_port(int port);
    if (port == 0)
      return "west_in_ready";
    if (port == 1)
      return "west_st_valid";
    return $sformatf("east_valid[%0d]", port - 2);
  endfunction

  function automatic string edge_unit(int port);
    if (port == 0)
      return "the west input";
    if (port == 1)
      return "the status unit";
    return $sformatf("partition %0d", port - 2);
  endfunction

  // one sample: the value that the coming rising edge takes
  task automatic judge_edges(int number, bit mode);
    int fall_edge;
    int rise_edge;
    int first_closed;
    int last_closed;
    logic value;
    logic other;
    string message;
    string side;
    string bound;
    string taken;

    fall_edge = cycle_count - fall_base;
    side = rise_base < 0 ? "fell" : "rose";
    bound = rise_base < 0 ? "from" : "up to";
    rise_edge = rise_base < 0 ? 0 : cycle_count - rise_base;
    for (int port = 0; port < EDGE_PORTS; port++) begin
      if (port == 0) begin
        value = west_in_ready;
        other = west_in_valid;
      end else if (port == 1) begin
        value = west_st_valid;
        other = west_st_ready;
      end else begin
        value = east_valid[port - 2];
        other = east_ready[port - 2];
      end
      first_closed = TOP_FIRST_EDGE - (mode ? BYPASS_EDGES : 0) + (port >= 2);
      last_closed = TOP_LAST_EDGE - (mode ? BYPASS_EDGES : 0) + (port >= 2);

      if (rise_edge == 0) begin
        if (value === 1'b0 && first_zero[port] < 0)
          first_zero[port] = fall_edge;
        if (value !== 1'b0)
          last_one[port] = fall_edge;
      end
      if (fall_edge == first_closed - 1 && value === 1'b1 && (port < 2 || port - 2 == held_part))
        open_seen[mode][port < 2 ? port : 2] = 1'b1;

      if (fall_edge >= first_closed && rise_edge <= last_closed && value !== 1'b0 && !port_failed[port]) begin
        taken = value === 1'b1 && other === 1'b1 ? ", a transfer" : "";
        message = $sformatf("%s %b at edge %0d after rst_n %s in %s%s, while %s samples its reset; it must be 0 %s edge %0d",
                            edge_port(port), value, rise_edge == 0 ? fall_edge : rise_edge, side, mode_name(mode),
                            taken, edge_unit(port), bound, rise_edge == 0 ? first_closed : last_closed);
        $display("reset %0d: %s", number, message);
        if (edge_failure == "")
          edge_failure = $sformatf("reset %0d: %s", number, message);
        edge_failures = edge_failures + 1;
        port_failed[port] = 1'b1;
      end
    end
  endtask

  // one reset at a random phase in mid-traffic, judged at every edge until every unit has
  // sampled it for the last time. a port found open is reported after the last reset, so
  // that a run shows every port that fails
  task automatic edge_reset(int number);
    bit mode;
    int start;
    int waited;
    bit busy;
    int fall_delay;
    int rise_delay;
    int rise_after;
    int held;
    int port;
    int failed;
    string name;
    string state;

    mode = test_mode;
    name = mode_name(mode);
    state = "a transfer due on every port";

    // wait for a transfer due on every port, or else hold an east output that has beats to come
    start = current_item;
    held_part = -1;
    edge_armed = 1'b1;
    waited = 0;
    while (held_part < 0 && waited < EDGE_WAIT) begin
      edge_cycle();
      waited = waited + 1;
    end
    edge_armed = 1'b0;
    busy = held_part >= 0;
    if (!busy) begin
      state = "NOT every port busy";
      held = next_random() % PARTS;
      for (int i = 0; i < PARTS && held_part < 0; i++)
        if (east_count[(held + i) % PARTS] < east_total[(held + i) % PARTS])
          held_part = (held + i) % PARTS;
      if (held_part < 0)
        held_part = held;
    end

    // rst_n stays low for at least RESET_CYCLES periods
    fall_delay = 1 + next_random() % (period_ps - 1);
    rise_delay = 1 + next_random() % (period_ps - 1);
    rise_after = RESET_CYCLES + (rise_delay < fall_delay ? 1 : 0);
    $display("reset %0d in %s at west item %0d of %0d, %0d cycles after item %0d: east output %0d held, %s; rst_n falls %0d ps after a rising edge",
             number, name, current_item, west_lines, waited, start, held_part, state, fall_delay);

    for (int i = 0; i < EDGE_PORTS; i++) begin
      first_zero[i] = -1;
      last_one[i] = 0;
      port_failed[i] = 1'b0;
    end
    failed = edge_failures;
    fall_base = cycle_count;
    rise_base = -1;
    move_reset(1'b0, fall_delay);
    case_active = 1'b0;
    east_held = '0;
    status_held = 1'b0;

    // the beat offered at the first closed edge is the first of the case again
    while (rise_base < 0 || cycle_count - rise_base < TOP_LAST_EDGE - (mode ? BYPASS_EDGES : 0) + 1) begin
      edge_cycle();
      judge_edges(number, mode);
      if (cycle_count - fall_base == TOP_FIRST_EDGE - (mode ? BYPASS_EDGES : 0) - 1)
        clear_tracking();
      if (rise_base < 0 && cycle_count - fall_base == rise_after) begin
        rise_base = cycle_count;
        move_reset(1'b1, rise_delay);
      end
    end

    port = 2 + held_part;
    $display("reset %0d in %s: first edge at 0 after rst_n fell: west_in_ready %0d, west_st_valid %0d, east_valid[%0d] %0d (last at 1: %0d, %0d, %0d); rst_n rose %0d ps after a rising edge",
             number, name, first_zero[0], first_zero[1], held_part, first_zero[port], last_one[0], last_one[1], last_one[port],
             rise_delay);
    if (busy)
      for (int i = 0; i < 3; i++) begin
        port = i < 2 ? i : 2 + held_part;
        if (first_zero_low[mode][i] < 0 || first_zero[port] < first_zero_low[mode][i])
          first_zero_low[mode][i] = first_zero[port];
        if (first_zero[port] > first_zero_high[mode][i])
          first_zero_high[mode][i] = first_zero[port];
      end
    if (edge_failures > failed)
      failed_resets = failed_resets + 1;
    held_part = -1;
    case_active = 1'b1;
  endtask

  // resets at random phases and traffic points, in func and then in test_mode, then the
  // whole case after the last of them
  task automatic run_reset_edges();
    int point;
    string port_name;

    ready_mode = READY_EDGES;
    for (int m = 0; m < 2; m++)
      for (int i = 0; i < 3; i++) begin
        open_seen[m][i] = 1'b0;
        first_zero_low[m][i] = -1;
        first_zero_high[m][i] = -1;
      end
    edge_failure = "";
    edge_failures = 0;
    failed_resets = 0;
    load_case("mixed");
    mode_reset(1'b0);
    check_pins_present();
    for (int number = 1; number <= 2 * EDGE_RESETS; number++) begin
      if (number == EDGE_RESETS + 1)
        mode_reset(1'b1);
      point = 8 + next_random() % (west_lines / 2);
      drive_case(point);
      edge_reset(number);
    end
    for (int m = 0; m < 2; m++)
      for (int i = 0; i < 3; i++) begin
        port_name = i < 2 ? edge_port(i) : "the held east_valid";
        $display("reset edges in %s: first edge at 0 of %s %0d to %0d", mode_name(m), port_name,
                 first_zero_low[m][i], first_zero_high[m][i]);
      end
    if (edge_failures > 0)
      fail($sformatf("reset edges: %s (%0d ports open in their window in %0d of %0d resets)",
                     edge_failure, edge_failures, failed_resets, 2 * EDGE_RESETS));
    for (int m = 0; m < 2; m++)
      for (int i = 0; i < 3; i++) begin
        port_name = i < 2 ? edge_port(i) : "the held east_valid";
        if (!open_seen[m][i])
          fail($sformatf("reset edges: no reset in %s had %s at 1 at the edge before it must be 0, so the rule was not put to the test",
                         mode_name(m), port_name));
      end
    drive_case(-1);
    finish_case();
  endtask

  task automatic cut_case(string name);
    load_case(name);
    clear_tracking();
    apply_reset();
    drive_case(west_lines / 2);
    $display("reset in case %s at west item %0d of %0d, east beats %0d %0d %0d %0d %0d %0d %0d %0d, status beats %0d",
             name, current_item, west_lines, east_count[0], east_count[1], east_count[2], east_count[3],
             east_count[4], east_count[5], east_count[6], east_count[7], status_count);
    if (west_mem[current_item][263:260] == 4'h0)
      present(current_item);
  endtask

  initial begin
    int seed;

    rst_n = 1'b0;
    drive_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_in_valid = 1'b0;
    west_in_dest = '0;
    west_in_data = '0;
    east_ready = 8'hff;
    west_st_ready = 1'b1;
    drive_valid = 1'b0;
    drive_dest = '0;
    drive_data = '0;
    west_accepted = 1'b0;
    case_active = 1'b0;
    random_gaps = 1'b0;
    ready_mode = READY_FULL;
    phase_start = 0;
    cycle_count = 0;
    cycle_limit = 100000;
    last_progress = 0;
    low_edges = 0;
    high_edges = 0;
    quiet_required = 1'b0;
    west_lines = 0;
    case_name = "none";
    lost_total = 0;
    boundaries_judged = 0;
    table_slack = -1;
    clear_tracking();

    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    sample_ns = $rtoi(period_ns * 250.0) / 1000.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    edge_armed = 1'b0;
    held_part = -1;
    fall_base = -1;
    rise_base = -1;

    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    repeat (4) void'(next_random());

    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_root = CASE_FOLDER;
    choose_fault();
    if (fault_kind != "none" && test_name != "bist_fault")
      fail({"a memory fault is allowed only in the bist_fault test, not in ", test_name});
    $display("test %s, seed %0d, clock %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": begin
        run_case("workload");
        report_throughput("weights_per_lane_cycle");
        report_gaps();
        report_lost_lookups(1'b1);
        if (JOINED_ROUNDS) begin
          run_case("channel");
          report_throughput("weights_per_lane_cycle_channel");
          report_gaps();
          report_lost_lookups(1'b1);
        end
        judge_lost_lookups();
      end
      "latency": begin
        run_case("latency");
        report_latency();
        check_alike();
        report_lost_lookups(1'b0);
        run_case("table");
        report_table();
        run_case("timing");
        check_timing();
        report_lost_lookups(1'b0);
        if (JOINED_ROUNDS) begin
          run_case("boundary");
          report_boundary();
          report_gaps();
          report_lost_lookups(1'b1);
        end
        judge_lost_lookups();
        run_case("rates");
        report_rates();
        run_case("one_length");
        report_rates();
      end
      "bist": begin
        run_case("bist");
        report_bist();
        run_case("bist_refused");
        report_refusal();
      end
      "bist_fault": begin
        if (fault_kind == "none")
          fail("the bist_fault test needs +fault");
        run_case("bist_fault");
        report_fault();
      end
      "reset": begin
        ready_mode = READY_RANDOM;
        run_reset();
        run_reset_edges();
      end
      "reset_edges": begin
        run_reset_edges();
      end
      "stalls": begin
        ready_mode = READY_HOLD;
        run_case("short");
        ready_mode = READY_RANDOM;
        random_gaps = 1'b1;
        run_case("config");
        run_case("short");
      end
      "short": begin
        run_case("short");
        run_case("unbalanced");
        if (JOINED_ROUNDS) begin
          run_case("agree");
          run_case("straddle");
        end
      end
      "errors": begin
        run_case("errors");
        run_case("config");
      end
      // one point of the rate scan, written outside tests/ by the scan's generator
      "rate_scan": begin
        if (!$value$plusargs("case_root=%s", case_root) || !$value$plusargs("case=%s", scan_case))
          fail("the rate_scan test needs +case_root and +case");
        run_case(scan_case);
        report_rates();
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle_count);
    $display("BENCH PASS");
    $finish;
  end
