// Self-checking top-level testbench for candytuft_mf
`timescale 1ns / 1ps

module candytuft_mf_tb;

  // Case file sizes
  localparam int STREAM_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int REPLICA_DEPTH = 8192;
  localparam int MAX_GROUPS = 1024;
  localparam int MAX_BLOCKS = 1024;
  localparam logic [63:0] END_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] UNFILLED = 64'hBAD0_BAD0_BAD0_BAD0;

  // Register map
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] THRESHOLD = 8'h01;
  localparam logic [7:0] PAIR_WINDOW = 8'h02;
  localparam logic [7:0] DOPPLER_SCALE = 8'h03;
  localparam logic [7:0] REPLICA_ADDR = 8'h04;
  localparam logic [7:0] REPLICA_DATA_LO = 8'h05;
  localparam logic [7:0] REPLICA_DATA_HI = 8'h06;
  localparam logic [7:0] STATUS = 8'h07;
  localparam logic [31:0] STATUS_FRAMING = 32'h1;
  localparam logic [31:0] STATUS_REFUSED = 32'h2;
  localparam logic [31:0] STATUS_ADDRESS_LOST = 32'h4;
  localparam logic [31:0] STATUS_ACTIVE = 32'h8;

  // Limits from the documents
  localparam int BLOCK_BEATS = 256;
  localparam int FIFO_DEPTH = 8;
  localparam int BLOCK_INTERVAL_LIMIT = 6000;
  localparam int LATENCY_LIMIT = 9000;
  localparam int REPLICA_READ_WAIT_LIMIT = 522;
  localparam real CPU_PERIOD = 25.0;

  // Bench time-outs
  localparam int REG_TIMEOUT_CPU_CYCLES = 4000;
  localparam longint INACTIVITY_LIMIT = 60000;
  localparam longint RUN_LIMIT = 3000000;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cpu_clk = 1'b0;
  logic        cpu_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic [2:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  candytuft_mf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cpu_clk       (cpu_clk),
    .cpu_rst_n     (cpu_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run configuration
  string test_name = "workload";
  string case_name = "";
  string extra_case_name = "";
  int    seed = 1;
  real   clk_period = 8.51;
  real   cpu_phase = 5.0;
  int    spacing = 0;
  int    gap_percent = 0;
  int    backpressure_percent = 0;
  bit    stall_mode = 1'b0;
  bit    force_settings = 1'b0;
  bit    check_latency = 1'b1;
  bit    fifo_depth_checks = 1'b0;
  bit    register_file_test = 1'b0;
  bit    mid_traffic_reset = 1'b0;
  bit    random_start = 1'b0;
  bit    load_both_banks = 1'b0;

  // Case data
  logic [63:0] stream_words [STREAM_DEPTH];
  logic [63:0] expected_words [EXPECTED_DEPTH];
  logic [63:0] replica_words [REPLICA_DEPTH];
  logic [63:0] extra_stream_words [STREAM_DEPTH];
  logic [63:0] extra_expected_words [EXPECTED_DEPTH];
  logic [63:0] extra_replica_words [REPLICA_DEPTH];

  int group_count = 0;
  int group_header [MAX_GROUPS];
  int group_first_record [MAX_GROUPS];
  int group_beats [MAX_GROUPS];
  int group_resets_before [MAX_GROUPS];
  int group_idle_before [MAX_GROUPS];
  int group_discards [MAX_GROUPS];
  int group_blocks_before [MAX_GROUPS];
  int stream_resets = 0;
  int reset_blocks_before [MAX_GROUPS];
  int model_blocks = 0;
  int expected_blocks = 0;
  int block_start [MAX_BLOCKS];

  // Bench state shared between processes
  longint cycle_count = 0;
  longint last_activity = 0;
  int     error_count = 0;
  bit     checks_armed = 1'b0;
  bit     stream_done = 1'b0;
  int     settings_done = 0;
  int     groups_started = 0;
  int     resets_done = 0;
  longint group_first_cycle [MAX_GROUPS];
  bit     group_complete [MAX_GROUPS];

  logic [31:0] shadow_control = '0;
  logic [31:0] shadow_threshold = '0;
  logic [31:0] shadow_window = '0;
  logic [31:0] shadow_scale = '0;
  bit          address_lost_expected = 1'b1;
  bit          refused_expected = 1'b0;
  bit          enable_known_zero = 1'b1;
  logic [63:0] bank_shadow [2][512];
  int          bank_image [2] = '{-1, -1};
  bit          bank_reload_running [2] = '{1'b0, 1'b0};

  // Core reset bookkeeping
  // Two-stage models of the reset synchronizers. They start high, so a
  // domain counts as in reset only after its reset was seen low on two edges.
  logic   core_sync1 = 1'b1;
  logic   core_sync2 = 1'b1;
  logic   cpu_sync1 = 1'b1;
  logic   cpu_sync2 = 1'b1;
  bit     core_was_in_reset = 1'b1;
  int     resync_block = 0;
  int     core_resets_issued = 0;
  longint last_reset_cycle = 0;

  // Input monitor
  longint s_beats_total = 0;
  int     input_block_beats = 0;
  bit     input_dropping = 1'b0;
  int     processed_seen = 0;
  int     discards_seen = 0;
  int     discards_cleared = 0;
  longint block_tlast_cycle [MAX_BLOCKS];
  longint tvalid_low_cycles = 0;
  longint stalled_output_cycles = 0;

  // Output checker
  int     report_index = 0;
  int     beat_in_report = 0;
  longint m_beats_total = 0;
  bit     output_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic   stalled_last = 1'b0;
  longint latency_max = 0;
  int     latency_count = 0;

  // Register port monitor
  bit     cpu_checks_armed = 1'b0;
  bit     ack_previous = 1'b0;
  int     cpu_low_edges = 0;
  int     request_cycles = 0;
  int     acks_in_request = 0;
  int     held_accesses = 0;
  bit     port_busy = 1'b0;
  int     access_cpu_cycles = 0;
  longint access_clk_cycles = 0;
  longint normal_access_clk_max = 0;
  int     normal_access_cpu_max = 0;
  int     normal_access_cpu_min = REG_TIMEOUT_CPU_CYCLES;
  longint replica_read_wait_max = 0;
  int     stalled_replica_reads = 0;

  // Run-specific results
  int     fifo_checks_done = 0;
  int     fifo_checks_skipped = 0;
  int     fifo_checks_backpressure = 0;
  int     refusals_seen = 0;
  longint long_stall_start = -1;
  bit     long_stall_checked = 1'b0;
  int     pause_beat = -1;
  bit     input_paused = 1'b0;
  int     entry_checks_done = 0;
  int     injected_discards = 0;
  bit     injected_unchecked = 1'b0;

  //--------------------------------------------------------------------
  // Failure reporting

  bit   finishing = 1'b0;
  event never_fires;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d error(s) in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finishing) return;
    error_count++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle_count, message);
    if (error_count >= 8) begin
      finish_run();
    end
  endtask

  // Blocks after finishing, so that no zero-time loop of the caller keeps
  // the simulation from reaching the end of the time step.
  task automatic fatal(input string message);
    fail(message);
    finish_run();
    @(never_fires);
  endtask

  // Deterministic random numbers (xorshift), seeded from +seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  //--------------------------------------------------------------------
  // Clocks

  initial begin
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #0;
    #(cpu_phase);
    forever begin
      cpu_clk = 1'b1;
      #(CPU_PERIOD / 2.0);
      cpu_clk = 1'b0;
      #(CPU_PERIOD / 2.0);
    end
  end

  //--------------------------------------------------------------------
  // Configuration

  task automatic configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      $display("no +period_ns given, using %0.2f ns", clk_period);
    end
    random_state = random_state ^ (32'h9E37_79B9 * (seed + 1));
    repeat (8) void'(random_next());

    // cpu_clk phase stays off the clk grid and moves with the seed
    cpu_phase = 1.7 + real'((seed * 37) % 97) * 0.233;

    case (test_name)
      "workload": begin
        case_name = "workload";
        spacing = 6000;
        force_settings = 1'b1;
      end
      "throughput": begin
        case_name = "throughput";
        fifo_depth_checks = 1'b1;
      end
      "quarter": begin
        case_name = "quarter";
        spacing = 24000;
      end
      "idle": begin
        case_name = "idle";
      end
      "stalls": begin
        case_name = "throughput";
        stall_mode = 1'b1;
        check_latency = 1'b0;
        fifo_depth_checks = 1'b1;
      end
      "edges": begin
        case_name = "edges";
        gap_percent = 20;
      end
      "threshold": begin
        case_name = "threshold";
        extra_case_name = "threshold_split";
        spacing = 6000;
        gap_percent = 10;
        backpressure_percent = 15;
        check_latency = 1'b0;
      end
      "replica_switch": begin
        case_name = "replica_switch";
      end
      "overflow": begin
        case_name = "overflow";
      end
      "framing": begin
        case_name = "framing";
        backpressure_percent = 30;
        check_latency = 1'b0;
        register_file_test = 1'b1;
      end
      "core_reset": begin
        case_name = "resets";
        mid_traffic_reset = 1'b1;
        random_start = 1'b1;
        load_both_banks = 1'b1;
        register_file_test = 1'b1;
      end
      "cpu_reset": begin
        case_name = "throughput";
        register_file_test = 1'b1;
      end
      default: begin
        fatal($sformatf("unknown +test=%s", test_name));
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, clk %0.3f ns, cpu_clk phase %0.3f ns",
             test_name, case_name, seed, clk_period, cpu_phase);
  endtask

  //--------------------------------------------------------------------
  // Case files

  function automatic logic [3:0] record_type(input logic [63:0] word);
    return word[63:60];
  endfunction

  task automatic load_case();
    string folder;
    int position;
    int beats_in_block;
    bit dropping;
    int resets_pending;
    int idle_pending;
    int max_image;
    logic [63:0] word;

    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < STREAM_DEPTH; i++) stream_words[i] = UNFILLED;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected_words[i] = UNFILLED;
    for (int i = 0; i < REPLICA_DEPTH; i++) replica_words[i] = UNFILLED;
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "expected.hex"}, expected_words);
    $readmemh({folder, "replica.hex"}, replica_words);
    if (extra_case_name != "") append_case(extra_case_name);

    // Stream records into groups, each a header and its beats
    position = 0;
    beats_in_block = 0;
    dropping = 1'b0;
    resets_pending = 0;
    idle_pending = 0;
    max_image = -1;
    forever begin
      if (position >= STREAM_DEPTH) fatal("stream.hex has no end marker");
      word = stream_words[position];
      if (word == END_WORD) break;
      case (record_type(word))
        4'h1: begin
          if (group_count >= MAX_GROUPS) fatal("too many blocks in stream.hex");
          group_header[group_count] = position;
          group_first_record[group_count] = position + 1;
          group_beats[group_count] = 0;
          group_resets_before[group_count] = resets_pending;
          group_idle_before[group_count] = idle_pending;
          group_discards[group_count] = 0;
          group_blocks_before[group_count] = model_blocks;
          idle_pending = 0;
          if (int'(word[59:52]) > max_image) max_image = int'(word[59:52]);
          group_count++;
        end
        4'h2: begin
          if (group_count == 0) fatal($sformatf("stream.hex word %0d: beat before any header", position));
          if (position != group_first_record[group_count - 1] + group_beats[group_count - 1]) begin
            fatal($sformatf("stream.hex word %0d: beat separated from its header", position));
          end
          group_beats[group_count - 1]++;
          if (dropping) begin
            dropping = !word[35];
          end else begin
            beats_in_block++;
            if (word[35]) begin
              if (beats_in_block == BLOCK_BEATS) begin
                model_blocks++;
              end else begin
                group_discards[group_count - 1]++;
              end
              beats_in_block = 0;
            end else if (beats_in_block == BLOCK_BEATS) begin
              group_discards[group_count - 1]++;
              dropping = 1'b1;
              beats_in_block = 0;
            end
          end
        end
        4'h3: begin
          reset_blocks_before[stream_resets] = model_blocks;
          stream_resets++;
          resets_pending = stream_resets;
          beats_in_block = 0;
          dropping = 1'b0;
        end
        4'h4: begin
          idle_pending += int'(word[31:0]);
        end
        default: begin
          fatal($sformatf("stream.hex word %0d: unknown record %h", position, word));
        end
      endcase
      position++;
    end
    if (resets_pending != (group_count > 0 ? group_resets_before[group_count - 1] : 0)) begin
      fatal("a core-reset record after the last block is not supported");
    end

    // Expected reports
    position = 0;
    forever begin
      if (position >= EXPECTED_DEPTH) fatal("expected.hex has no end marker");
      word = expected_words[position];
      if (word == END_WORD) break;
      if (record_type(word) != 4'h5 || word[7:0] == 0) begin
        fatal($sformatf("expected.hex word %0d: bad count word %h", position, word));
      end
      if (expected_blocks >= MAX_BLOCKS) fatal("too many reports in expected.hex");
      block_start[expected_blocks] = position;
      expected_blocks++;
      position += 1 + int'(word[7:0]);
    end
    if (expected_blocks != model_blocks) begin
      fatal($sformatf("stream.hex frames %0d blocks but expected.hex has %0d reports",
                      model_blocks, expected_blocks));
    end

    // Every replica image a header names must be complete
    for (int image = 0; image <= max_image; image++) begin
      if ((image + 1) * 1024 > REPLICA_DEPTH) fatal($sformatf("replica image %0d out of range", image));
      for (int i = 0; i < 1024; i++) begin
        if (replica_words[image * 1024 + i] == UNFILLED) begin
          fatal($sformatf("replica.hex image %0d is incomplete", image));
        end
      end
    end
    $display("case %s: %0d blocks in stream, %0d reports expected, %0d core reset(s)",
             case_name, group_count, expected_blocks, stream_resets);
  endtask

  // A second case runs after the first behind a core-reset record, so it
  // starts without history as the model assumes. Its replica images follow
  // the first case's, and its headers are renumbered to match.
  task automatic append_case(input string name);
    string folder;
    int stream_end;
    int expected_end;
    int extra_end;
    int images;
    int extra_images;
    logic [63:0] word;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < STREAM_DEPTH; i++) extra_stream_words[i] = UNFILLED;
    for (int i = 0; i < EXPECTED_DEPTH; i++) extra_expected_words[i] = UNFILLED;
    for (int i = 0; i < REPLICA_DEPTH; i++) extra_replica_words[i] = UNFILLED;
    $readmemh({folder, "stream.hex"}, extra_stream_words);
    $readmemh({folder, "expected.hex"}, extra_expected_words);
    $readmemh({folder, "replica.hex"}, extra_replica_words);

    images = 0;
    while (images * 1024 < REPLICA_DEPTH && replica_words[images * 1024] != UNFILLED) images++;
    extra_images = 0;
    while (extra_images * 1024 < REPLICA_DEPTH && extra_replica_words[extra_images * 1024] != UNFILLED) extra_images++;
    if ((images + extra_images) * 1024 > REPLICA_DEPTH) fatal("too many replica images in the two cases");
    for (int i = 0; i < extra_images * 1024; i++) replica_words[images * 1024 + i] = extra_replica_words[i];

    stream_end = -1;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (stream_words[i] == END_WORD) begin
        stream_end = i;
        break;
      end
    end
    extra_end = -1;
    for (int i = 0; i < STREAM_DEPTH; i++) begin
      if (extra_stream_words[i] == END_WORD) begin
        extra_end = i;
        break;
      end
    end
    if (stream_end < 0 || extra_end < 0) fatal("stream.hex has no end marker");
    if (stream_end + extra_end + 2 > STREAM_DEPTH) fatal("the two streams do not fit");
    stream_words[stream_end] = 64'h3000_0000_0000_0000;
    for (int i = 0; i <= extra_end; i++) begin
      word = extra_stream_words[i];
      if (record_type(word) == 4'h1) word[59:52] = word[59:52] + 8'(images);
      stream_words[stream_end + 1 + i] = word;
    end

    expected_end = -1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if (expected_words[i] == END_WORD) begin
        expected_end = i;
        break;
      end
    end
    extra_end = -1;
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      if (extra_expected_words[i] == END_WORD) begin
        extra_end = i;
        break;
      end
    end
    if (expected_end < 0 || extra_end < 0) fatal("expected.hex has no end marker");
    if (expected_end + extra_end + 1 > EXPECTED_DEPTH) fatal("the two expected files do not fit");
    for (int i = 0; i <= extra_end; i++) expected_words[expected_end + i] = extra_expected_words[i];
    $display("case %s appended after a core reset, its images from %0d", name, images);
  endtask

  function automatic logic [63:0] image_word(input int image, input int bank, input int bin);
    return replica_words[image * 1024 + bank * 512 + bin];
  endfunction

  //--------------------------------------------------------------------
  // Clock-domain monitors

  // Core domain: reset model, input framing, output checks. Inputs are
  // driven on falling edges, because a Verilator process resumed on a rising
  // edge already sees flops written on that edge. The reset checks run from
  // time 0, including the first reset after a random start.
  always @(posedge clk) begin
    bit in_reset;
    in_reset = !core_sync2;

    if (in_reset) begin
      if (s_axis_tready) fail("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
      if (checks_armed && !core_was_in_reset) begin
        report_index = resync_block;
        processed_seen = resync_block;
        beat_in_report = 0;
        input_block_beats = 0;
        input_dropping = 1'b0;
      end
      output_stalled = 1'b0;
    end else if (checks_armed) begin
      if (enable_known_zero && s_axis_tready) begin
        fail("s_axis_tready high while CONTROL.ENABLE is 0");
      end
      if (!s_axis_tvalid) tvalid_low_cycles++;
      if (!m_axis_tready) stalled_output_cycles++;
      if (s_axis_tvalid && s_axis_tready) begin
        accept_input_beat();
      end
      if (output_stalled) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if (m_axis_tdata != stalled_data || m_axis_tlast != stalled_last) begin
          fail($sformatf("m_axis beat changed while stalled: %h/%0b then %h/%0b",
                         stalled_data, stalled_last, m_axis_tdata, m_axis_tlast));
        end
      end
      if (m_axis_tvalid && report_index >= processed_seen) begin
        fail($sformatf("m_axis_tvalid for report %0d before that block was accepted", report_index));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_output_beat();
      end
      output_stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
    end

    core_was_in_reset = in_reset;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    cycle_count++;
    if (cycle_count > RUN_LIMIT) fatal("run limit reached");
    if (checks_armed && cycle_count - last_activity > INACTIVITY_LIMIT) begin
      fatal($sformatf("no transfer on any port for %0d cycles", INACTIVITY_LIMIT));
    end
  end

  task automatic accept_input_beat();
    s_beats_total++;
    last_activity = cycle_count;
    if (input_dropping) begin
      input_dropping = !s_axis_tlast;
      return;
    end
    input_block_beats++;
    if (s_axis_tlast) begin
      if (input_block_beats == BLOCK_BEATS) begin
        if (processed_seen < MAX_BLOCKS) block_tlast_cycle[processed_seen] = cycle_count;
        processed_seen++;
      end else begin
        discards_seen++;
      end
      input_block_beats = 0;
    end else if (input_block_beats == BLOCK_BEATS) begin
      discards_seen++;
      input_dropping = 1'b1;
      input_block_beats = 0;
    end
  endtask

  task automatic check_output_beat();
    int count;
    logic [63:0] expected;
    logic [63:0] mask;
    bit last_expected;
    longint latency;

    m_beats_total++;
    last_activity = cycle_count;
    if (report_index >= expected_blocks) begin
      fail($sformatf("m_axis beat %h after the last expected report", m_axis_tdata));
      return;
    end
    count = int'(expected_words[block_start[report_index]][7:0]);
    expected = expected_words[block_start[report_index] + 1 + beat_in_report];
    last_expected = (beat_in_report == count - 1);

    // An empty beat defines only BEAM, WAVEFORM, EMPTY and the zero bits
    mask = '1;
    if (expected[41]) mask = 64'hFFFF_FE00_0000_0000 | 64'h0000_00F0_0000_0000;
    mask[40] = !expected[41];

    if ((m_axis_tdata & mask) != (expected & mask) || m_axis_tlast != last_expected) begin
      fail($sformatf("report %0d beat %0d of %0d: got %h tlast %0b, expected %h tlast %0b",
                     report_index, beat_in_report, count, m_axis_tdata, m_axis_tlast,
                     expected, last_expected));
    end

    if (m_axis_tlast || last_expected) begin
      latency = cycle_count - block_tlast_cycle[report_index];
      if (latency > latency_max) latency_max = latency;
      latency_count++;
      if (check_latency && latency > LATENCY_LIMIT) begin
        fail($sformatf("report %0d took %0d cycles after its last sample (limit %0d)",
                       report_index, latency, LATENCY_LIMIT));
      end
      report_index++;
      beat_in_report = 0;
    end else begin
      beat_in_report++;
    end
  endtask

  // Register-port domain
  always @(posedge cpu_clk) begin
    bit in_reset;
    in_reset = !cpu_sync2;
    if (reg_ack && in_reset) fail("reg_ack while the register port is in reset");
    if (cpu_checks_armed) begin
      if (reg_ack) begin
        if (!reg_req && !(cpu_rst_n == 1'b0 && cpu_low_edges < 2)) fail("reg_ack without a request");
        // A request held on after its acknowledge is still the same access
        if (reg_req && acks_in_request > 0) begin
          fail($sformatf("second reg_ack for one request, %0d cycles after it rose", request_cycles));
        end
        if (ack_previous) fail("reg_ack high for more than one cpu_clk cycle");
        if (reg_req && request_cycles < 2) begin
          fail($sformatf("reg_ack %0d cycle(s) after the request, too early for the crossing",
                         request_cycles));
        end
        last_activity = cycle_count;
      end
    end
    request_cycles = reg_req ? request_cycles + 1 : 0;
    acks_in_request = reg_req ? acks_in_request + int'(reg_ack) : 0;
    cpu_low_edges = cpu_rst_n ? 0 : cpu_low_edges + 1;
    ack_previous = reg_ack;
    cpu_sync2 = cpu_sync1;
    cpu_sync1 = cpu_rst_n;
  end

  //--------------------------------------------------------------------
  // Register port driver

  task automatic port_acquire();
    while (port_busy) @(negedge cpu_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // Caller holds the port. With raise_now the request goes up at once,
  // otherwise at the next falling edge of cpu_clk. With hold, the request
  // stays up that many cycles longer than it must after the acknowledge.
  task automatic port_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input bit raise_now = 1'b0,
                             input int hold = 0);
    longint start_cycle;
    int waited;

    if (!raise_now) @(negedge cpu_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    if (write && address == CONTROL && data[0]) enable_known_zero = 1'b0;
    start_cycle = cycle_count;
    waited = 0;
    forever begin
      @(negedge cpu_clk);
      waited++;
      if (reg_ack === 1'b1) break;
      if (waited > REG_TIMEOUT_CPU_CYCLES) begin
        fatal($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
      end
    end
    read_data = reg_rdata;
    access_cpu_cycles = waited;
    access_clk_cycles = cycle_count - start_cycle;
    if (start_cycle > last_reset_cycle + 200 && !(address == REPLICA_DATA_LO && !write)) begin
      if (access_clk_cycles > normal_access_clk_max) normal_access_clk_max = access_clk_cycles;
      if (waited > normal_access_cpu_max) normal_access_cpu_max = waited;
      if (waited < normal_access_cpu_min) normal_access_cpu_min = waited;
    end
    if (write) note_write(address, data);

    // req falls in the cycle after the acknowledge
    @(negedge cpu_clk);
    if (hold > 0) begin
      held_accesses++;
      repeat (hold) @(negedge cpu_clk);
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic note_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      CONTROL: begin
        shadow_control = data & 32'h3;
        if (!data[0]) enable_known_zero = 1'b1;
      end
      THRESHOLD: shadow_threshold = data & 32'h7FFF_FFFF;
      PAIR_WINDOW: shadow_window = data & 32'hF;
      DOPPLER_SCALE: shadow_scale = data & 32'hFFFF;
      REPLICA_ADDR: address_lost_expected = 1'b0;
      STATUS: if (data[1]) refused_expected = 1'b0;
      default: ;
    endcase
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    port_acquire();
    port_access(1'b1, address, data, unused);
    port_release();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    port_acquire();
    port_access(1'b0, address, '0, data);
    port_release();
  endtask

  // Random extra cycles of reg_req after the acknowledge, up to 12
  function automatic int random_hold();
    return 2 + random_below(11);
  endfunction

  task automatic expect_value(input string what, input logic [31:0] actual,
                              input logic [31:0] expected, input logic [31:0] mask = '1);
    if ((actual & mask) != (expected & mask)) begin
      fail($sformatf("%s read %h, expected %h (mask %h)", what, actual, expected, mask));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1, input string what = "");
    logic [31:0] value;
    reg_read(address, value);
    expect_value($sformatf("register %h %s", address, what), value, expected, mask);
  endtask

  function automatic logic [31:0] status_expected();
    return (address_lost_expected ? STATUS_ADDRESS_LOST : '0)
         | (refused_expected ? STATUS_REFUSED : '0)
         | (discards_seen > discards_cleared ? STATUS_FRAMING : '0);
  endfunction

  task automatic check_settings_registers(input string what);
    reg_expect(CONTROL, shadow_control, '1, what);
    reg_expect(THRESHOLD, shadow_threshold, '1, what);
    reg_expect(PAIR_WINDOW, shadow_window, '1, what);
    reg_expect(DOPPLER_SCALE, shadow_scale, '1, what);
  endtask

  //--------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(input int resync);
    bit stalled;
    logic [63:0] data;
    logic last;
    stalled = m_axis_tvalid && !m_axis_tready;
    data = m_axis_tdata;
    last = m_axis_tlast;
    resync_block = resync;
    core_resets_issued++;
    fork
      core_reset_entry_check(stalled, data, last);
    join_none
    rst_n = 1'b0;
    #(4.0 * clk_period);
    rst_n = 1'b1;
    last_reset_cycle = cycle_count + 4;
    shadow_control = '0;
    shadow_threshold = '0;
    shadow_window = '0;
    shadow_scale = '0;
    address_lost_expected = 1'b1;
    refused_expected = 1'b0;
    enable_known_zero = 1'b1;
    discards_cleared = discards_seen;
  endtask

  // The core is in reset from the second rising edge of clk after rst_n
  // falls. A stalled beat must survive the first edge, and both stream
  // outputs must be low in the cycle after the second. Sampled on falling
  // edges, where the edge order of Verilator does not matter.
  task automatic core_reset_entry_check(input bit stalled, input logic [63:0] data, input logic last);
    bit ready_at_first_edge;
    @(posedge clk);
    ready_at_first_edge = m_axis_tready;
    @(negedge clk);
    if (stalled && !ready_at_first_edge) begin
      entry_checks_done++;
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== data || m_axis_tlast !== last) begin
        fail($sformatf("stalled m_axis beat %h/%0b changed to %h/%0b valid %0b before the core was in reset",
                       data, last, m_axis_tdata, m_axis_tlast, m_axis_tvalid));
      end
    end
    @(negedge clk);
    if (rst_n == 1'b0) begin
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low after the second edge of a core reset");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low after the second edge of a core reset");
    end
  endtask

  task automatic cpu_reset_pulse();
    cpu_rst_n = 1'b0;
    reg_req = 1'b0;
    #(4.0 * CPU_PERIOD);
    cpu_rst_n = 1'b1;
    last_reset_cycle = cycle_count + 8;
  endtask

  // Waits until both domains have left reset, two edges after release
  task automatic wait_core_out_of_reset();
    while (!(rst_n && core_sync2)) @(negedge clk);
  endtask

  task automatic wait_cpu_out_of_reset();
    while (!(cpu_rst_n && cpu_sync2)) @(negedge cpu_clk);
  endtask

  // Both resets start high and fall only after a few clock cycles. With
  // random initial values a synchronized reset can already be low at time 0,
  // and then a flop on a gated clock would see neither a reset edge nor a
  // clock edge while the reset is low, so it would keep its random value.
  task automatic initial_reset();
    rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    if (!random_start) begin
      repeat (3) @(negedge cpu_clk);
    end else begin
      repeat (40) begin
        @(negedge clk);
        s_axis_tdata = random_next();
        s_axis_tuser = random_next();
        s_axis_tlast = random_next();
        s_axis_tvalid = random_next();
        m_axis_tready = random_next();
        reg_req = random_next();
        reg_we = random_next();
        reg_addr = random_next();
        reg_wdata = random_next();
      end
    end
    #(0.3 * clk_period);
    rst_n = 1'b0;
    cpu_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;

    // The RTL assertions are disabled by the synchronized resets, which hold
    // random values until both resets have been low for their minimum length.
    repeat (4) @(posedge cpu_clk);
    repeat (4) @(posedge clk);
    $asserton;
    #(6.0 * CPU_PERIOD);
    rst_n = 1'b1;
    #(0.37 * CPU_PERIOD);
    cpu_rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_cpu_out_of_reset();
    core_was_in_reset = 1'b0;
    checks_armed = 1'b1;
    cpu_checks_armed = 1'b1;
    last_activity = cycle_count;
  endtask

  //--------------------------------------------------------------------
  // Replica banks

  task automatic load_bank(input int bank, input int image);
    logic [63:0] word;
    logic [31:0] unused;
    reg_write(REPLICA_ADDR, 32'(bank) << 9);
    for (int bin = 0; bin < 512; bin++) begin
      word = image_word(image, bank, bin);
      port_acquire();
      port_access(1'b1, REPLICA_DATA_LO, word[31:0], unused, 1'b0, bin % 64 == 39 ? random_hold() : 0);
      port_access(1'b1, REPLICA_DATA_HI, word[63:32], unused, 1'b0, bin % 64 == 7 ? random_hold() : 0);
      port_release();
      bank_shadow[bank][bin] = word;
    end
    bank_image[bank] = image;
    reg_expect(REPLICA_ADDR, 32'(bank) << 9, '1, "after a bank load");
    reg_expect(STATUS, status_expected(), 32'h7, "after a bank load");
  endtask

  task automatic read_word(input int bank, input int bin, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    port_acquire();
    port_access(1'b1, REPLICA_ADDR, (32'(bank) << 9) | 32'(bin), unused);
    port_access(1'b0, REPLICA_DATA_LO, '0, low);
    port_access(1'b0, REPLICA_DATA_HI, '0, high);
    port_release();
    word = {high, low};
  endtask

  task automatic compare_bank(input int bank, input int first, input int count, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    int mismatches;
    mismatches = 0;
    reg_write(REPLICA_ADDR, (32'(bank) << 9) | 32'(first));
    for (int i = 0; i < count; i++) begin
      int bin;
      bin = (first + i) % 512;
      port_acquire();
      port_access(1'b0, REPLICA_DATA_LO, '0, low);
      port_access(1'b0, REPLICA_DATA_HI, '0, high, 1'b0, i % 8 == 3 ? random_hold() : 0);
      port_release();
      if ({high, low} != bank_shadow[bank][bin]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: bank %0d bin %0d reads %h, expected %h",
                         what, bank, bin, {high, low}, bank_shadow[bank][bin]));
        end
      end
    end
    reg_expect(REPLICA_ADDR, (32'(bank) << 9) | 32'((first + count) % 512), '1, what);
  endtask

  // Requests held past their acknowledge are performed once: each replica
  // high-half access moves BIN by exactly one.
  task automatic held_request_check(input int bank);
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] address;
    int bin;
    bin = 100 + random_below(300);
    word = bank_shadow[bank][bin];
    address = (32'(bank) << 9) | 32'(bin);
    port_acquire();
    port_access(1'b1, REPLICA_ADDR, address, unused, 1'b0, random_hold());
    port_access(1'b0, REPLICA_DATA_LO, '0, low, 1'b0, random_hold());
    port_access(1'b0, REPLICA_DATA_HI, '0, high, 1'b0, 12);
    port_access(1'b0, REPLICA_ADDR, '0, value, 1'b0, random_hold());
    expect_value("replica low half read with a held request", low, word[31:0]);
    expect_value("replica high half read with a held request", high, word[63:32]);
    expect_value("REPLICA_ADDR after a held REPLICA_DATA_HI read", value, address + 1);
    port_access(1'b1, REPLICA_ADDR, address, unused);
    port_access(1'b1, REPLICA_DATA_LO, word[31:0], unused, 1'b0, random_hold());
    port_access(1'b1, REPLICA_DATA_HI, word[63:32], unused, 1'b0, 12);
    port_access(1'b0, REPLICA_ADDR, '0, value, 1'b0, random_hold());
    expect_value("REPLICA_ADDR after a held REPLICA_DATA_HI write", value, address + 1);
    port_access(1'b0, STATUS, '0, value, 1'b0, random_hold());
    expect_value("STATUS after held requests", value, status_expected());
    port_release();
  endtask

  //--------------------------------------------------------------------
  // Register file

  task automatic register_file_check();
    logic [31:0] patterns [2];
    logic [31:0] value;
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A3C_96E1;
    for (int p = 0; p < 2; p++) begin
      if (p == 1) begin
        logic [31:0] unused;
        port_acquire();
        port_access(1'b1, CONTROL, patterns[p] ^ 32'h1, unused, 1'b0, random_hold());
        port_release();
      end else begin
        reg_write(CONTROL, patterns[p] ^ 32'h1);
      end
      reg_write(THRESHOLD, patterns[p]);
      reg_write(PAIR_WINDOW, patterns[p] ^ 32'h6);
      reg_write(DOPPLER_SCALE, patterns[p] ^ 32'h0000_8421);
      reg_write(REPLICA_ADDR, patterns[p] ^ 32'h0000_0154);
      reg_write(8'h08, patterns[p]);
      reg_write(8'h80, patterns[p]);
      reg_write(8'hFF, patterns[p]);
      reg_expect(CONTROL, (patterns[p] ^ 32'h1) & 32'h3, '1, "register file");
      reg_expect(THRESHOLD, patterns[p] & 32'h7FFF_FFFF, '1, "register file");
      reg_expect(PAIR_WINDOW, (patterns[p] ^ 32'h6) & 32'hF, '1, "register file");
      reg_expect(DOPPLER_SCALE, (patterns[p] ^ 32'h0000_8421) & 32'hFFFF, '1, "register file");
      reg_expect(REPLICA_ADDR, (patterns[p] ^ 32'h0000_0154) & 32'h3FF, '1, "register file");
      reg_expect(8'h08, '0, '1, "unmapped");
      reg_expect(8'h80, '0, '1, "unmapped");
      reg_expect(8'hFF, '0, '1, "unmapped");
      reg_expect(STATUS, status_expected(), '1, "register file");
    end
    reg_write(CONTROL, '0);
    reg_write(THRESHOLD, '0);
    reg_write(PAIR_WINDOW, '0);
    reg_write(DOPPLER_SCALE, '0);
  endtask

  // Read every register right after a core reset; the first read goes up
  // in the first cpu_clk cycle after rst_n rises. Caller holds the port.
  task automatic check_reset_values(input string what);
    logic [31:0] value;
    @(negedge cpu_clk);
    port_access(1'b0, CONTROL, '0, value, 1'b1);
    expect_value({what, ": CONTROL"}, value, '0);
    port_access(1'b0, THRESHOLD, '0, value);
    expect_value({what, ": THRESHOLD"}, value, '0);
    port_access(1'b0, PAIR_WINDOW, '0, value);
    expect_value({what, ": PAIR_WINDOW"}, value, '0);
    port_access(1'b0, DOPPLER_SCALE, '0, value);
    expect_value({what, ": DOPPLER_SCALE"}, value, '0);
    port_access(1'b0, REPLICA_ADDR, '0, value);
    expect_value({what, ": REPLICA_ADDR"}, value, '0);
    port_access(1'b0, STATUS, '0, value);
    expect_value({what, ": STATUS"}, value, STATUS_ADDRESS_LOST);
  endtask

  //--------------------------------------------------------------------
  // Per-block settings

  task automatic write_settings(input int group);
    logic [63:0] header;
    logic [31:0] control;
    logic [31:0] threshold;
    logic [31:0] window;
    logic [31:0] scale;
    header = stream_words[group_header[group]];
    control = {30'd0, header[51], 1'b1};
    threshold = {1'b0, header[50:44], header[43:20]};
    window = {28'd0, header[19:16]};
    scale = {16'd0, header[15:0]};
    if (force_settings || threshold != shadow_threshold) reg_write(THRESHOLD, threshold);
    if (force_settings || window != shadow_window) reg_write(PAIR_WINDOW, window);
    if (force_settings || scale != shadow_scale) reg_write(DOPPLER_SCALE, scale);
    if (force_settings || control != shadow_control) reg_write(CONTROL, control);
  endtask

  function automatic int group_waveform(input int group);
    return int'(stream_words[group_header[group]][51]);
  endfunction

  function automatic int group_image(input int group);
    return int'(stream_words[group_header[group]][59:52]);
  endfunction

  function automatic bit bank_holds(input int bank, input int image);
    for (int bin = 0; bin < 512; bin++) begin
      if (bank_shadow[bank][bin] != image_word(image, bank, bin)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic settings_process();
    for (int group = 0; group < group_count; group++) begin
      int bank;
      if (group > 0) begin
        wait (groups_started >= group);
        @(posedge clk);
      end
      wait (resets_done >= group_resets_before[group]);

      bank = group_waveform(group);
      if (bank_reload_running[bank]) wait (!bank_reload_running[bank]);
      if (!bank_holds(bank, group_image(group))) begin
        fatal($sformatf("block %0d needs bank %0d as in image %0d", group, bank, group_image(group)));
      end

      write_settings(group);

      // The settings of the block in flight must be untouched, and it is active
      if (force_settings && group > 0) begin
        reg_expect(STATUS, status_expected() | STATUS_ACTIVE, '1, "with a block in flight");
      end

      start_reload_if_due(group);
      settings_done = group + 1;
    end
  endtask

  // Reload the bank a later block needs as soon as this block selects the other one
  task automatic start_reload_if_due(input int group);
    int other;
    other = 1 - group_waveform(group);
    for (int later = group + 1; later < group_count; later++) begin
      if (group_waveform(later) == other) begin
        if (!bank_holds(other, group_image(later)) && !bank_reload_running[other]) begin
          bank_reload_running[other] = 1'b1;
          fork
            reload_bank(other, group_image(later), group);
          join_none
        end
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------
  // Replica reload under traffic

  task automatic reload_bank(input int bank, input int image, input int switch_group);
    logic [63:0] word;
    logic [63:0] old_word;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] unused;
    longint guard_cycle;
    bit accepted_any;

    // Last block that selected this bank before the switch
    guard_cycle = -1;
    for (int previous = switch_group - 1; previous >= 0; previous--) begin
      if (group_waveform(previous) == bank) begin
        guard_cycle = group_first_cycle[previous];
        break;
      end
    end

    accepted_any = 1'b0;
    reg_write(REPLICA_ADDR, 32'(bank) << 9);
    for (int bin = 0; bin < 512; bin++) begin
      word = image_word(image, bank, bin);
      forever begin
        port_acquire();
        port_access(1'b1, REPLICA_DATA_LO, word[31:0], unused);
        port_access(1'b1, REPLICA_DATA_HI, word[63:32], unused);
        if (accepted_any) begin
          port_release();
          break;
        end
        port_access(1'b0, STATUS, '0, value);
        if (!value[1]) begin
          // A block that selected this bank cannot finish its product pass
          // within 2,000 cycles of its first beat (nine passes of 256 come first).
          if (guard_cycle >= 0 && cycle_count - guard_cycle < 2000) begin
            fail($sformatf("replica write accepted %0d cycles after a block that selected bank %0d started",
                           cycle_count - guard_cycle, bank));
          end
          accepted_any = 1'b1;
          port_release();
          break;
        end

        // Refused: address and bank unchanged, REFUSED clears by W1C
        refusals_seen++;
        port_access(1'b0, REPLICA_ADDR, '0, value);
        expect_value("REPLICA_ADDR after a refused write", value, (32'(bank) << 9) | 32'(bin));
        port_access(1'b1, STATUS, STATUS_REFUSED, unused);
        port_access(1'b0, STATUS, '0, value);
        expect_value("STATUS.REFUSED after W1C", value, '0, STATUS_REFUSED);
        port_access(1'b0, REPLICA_DATA_LO, '0, low);
        note_replica_read_wait();
        port_access(1'b0, REPLICA_DATA_HI, '0, high);
        old_word = bank_shadow[bank][bin];
        if ({high, low} != old_word) begin
          fail($sformatf("bank %0d bin %0d changed by a refused write: %h, expected %h",
                         bank, bin, {high, low}, old_word));
        end
        port_access(1'b1, REPLICA_ADDR, (32'(bank) << 9) | 32'(bin), unused);
        port_release();
        repeat (20) @(negedge clk);
      end
      bank_shadow[bank][bin] = word;
    end
    reg_expect(REPLICA_ADDR, 32'(bank) << 9, '1, "after the reload");
    reg_expect(STATUS, '0, STATUS_REFUSED, "after the reload");
    bank_image[bank] = image;
    bank_reload_running[bank] = 1'b0;
    $display("bank %0d reloaded with image %0d, %0d write(s) refused on the way", bank, image, refusals_seen);
  endtask

  task automatic note_replica_read_wait();
    longint wait_cycles;
    wait_cycles = access_clk_cycles - normal_access_clk_max;
    if (wait_cycles > replica_read_wait_max) replica_read_wait_max = wait_cycles;
    if (wait_cycles > 30) stalled_replica_reads++;
    // One cpu_clk cycle of slack covers the phase of the crossing
    if (access_clk_cycles > normal_access_clk_max + REPLICA_READ_WAIT_LIMIT + 3) begin
      fail($sformatf("replica read took %0d cycles, %0d more than an ordinary access (limit %0d)",
                     access_clk_cycles, wait_cycles, REPLICA_READ_WAIT_LIMIT));
    end
  endtask

  //--------------------------------------------------------------------
  // Beam input

  task automatic idle_input(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      if (gap_percent > 0) begin
        s_axis_tdata = random_next();
        s_axis_tlast = random_next();
      end
    end
  endtask

  // Presents one beat from a falling edge of clk and returns at the falling
  // edge after the rising edge that took it, with TVALID low unless the
  // caller presents the next beat at once.
  task automatic send_beat(input logic [63:0] record, output longint accepted_cycle);
    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      idle_input(1 + random_below(4));
    end
    s_axis_tdata = record[31:0];
    s_axis_tuser = record[34:32];
    s_axis_tlast = record[35];
    s_axis_tvalid = 1'b1;
    while (!(s_axis_tready === 1'b1)) @(negedge clk);
    @(negedge clk);
    accepted_cycle = cycle_count;
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_group(input int group);
    longint accepted_cycle;
    for (int beat = 0; beat < group_beats[group]; beat++) begin
      if (beat == pause_beat) begin
        input_paused = 1'b1;
        wait (!input_paused);
      end
      send_beat(stream_words[group_first_record[group] + beat], accepted_cycle);
      if (beat == 0) begin
        group_first_cycle[group] = accepted_cycle;
        groups_started = group + 1;
      end
    end
    group_complete[group] = 1'b1;
    if (fifo_depth_checks && group + 1 < group_count) begin
      if (report_index >= group - 1) begin
        fork
          check_fifo_depth(group);
        join_none
      end else begin
        fifo_checks_skipped++;
      end
    end
  endtask

  // After a block's last beat, the forward engine is busy for thousands of
  // cycles, so the next block can only fill the FIFO. Under backpressure the
  // settings slot rule holds the next block back until the report of the
  // block two before this one has left, so we check only where that report
  // was taken in full by now.
  task automatic check_fifo_depth(input int group);
    longint beats_before;
    longint low_before;
    longint stalled_before;
    bit after_stall;
    beats_before = s_beats_total;
    low_before = tvalid_low_cycles;
    stalled_before = stalled_output_cycles;
    after_stall = long_stall_start >= 0;
    repeat (2000) @(negedge clk);
    if (tvalid_low_cycles != low_before) return;
    fifo_checks_done++;
    if (after_stall) begin
      fifo_checks_backpressure++;
      $display("FIFO depth after block %0d checked under backpressure, m_axis_tready low in %0d of the 2,000 cycles",
               group, stalled_output_cycles - stalled_before);
    end
    if (s_beats_total - beats_before != FIFO_DEPTH) begin
      fail($sformatf("%0d beats taken after block %0d while the loader was busy, FIFO depth is %0d",
                     s_beats_total - beats_before, group, FIFO_DEPTH));
    end
  endtask

  task automatic stream_process();
    longint origin;
    origin = -1;
    for (int group = 0; group < group_count; group++) begin
      bit reset_follows;
      reset_follows = (group + 1 < group_count)
                   && group_resets_before[group + 1] > group_resets_before[group];

      if (resets_done < group_resets_before[group]) begin
        normal_reset_record(group);
        @(negedge clk);
      end
      if (settings_done <= group) begin
        wait (settings_done > group);
        @(negedge clk);
      end

      if (spacing > 0) begin
        if (origin < 0) origin = cycle_count;
        s_axis_tvalid = 1'b0;
        while (cycle_count < origin + longint'(group) * spacing) @(negedge clk);
        if (group_idle_before[group] > 0) idle_input(group_idle_before[group]);
      end

      if (test_name == "framing") inject_discards(group);

      if (reset_follows && mid_traffic_reset) begin
        mid_traffic_group(group);
      end else begin
        send_group(group);
      end

      if (group_discards[group] > 0 || injected_unchecked) begin
        framing_check();
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b0;
    stream_done = 1'b1;
  endtask

  // Discarded blocks of our own, sent ahead of a case block. Each goes to a
  // beam whose next block in the case has no history anyway, or to a beam
  // the case does not use, so the expected reports stay as they are. The
  // beats carry the loud data of the case's first discarded block.
  task automatic send_bad_block(input int beam, input int beats);
    longint accepted_cycle;
    int source;
    logic [63:0] record;
    source = 0;
    for (int group = 0; group < group_count; group++) begin
      if (group_discards[group] > 0) begin
        source = group;
        break;
      end
    end
    for (int beat = 0; beat < beats; beat++) begin
      record = stream_words[group_first_record[source] + beat % group_beats[source]];
      record[35] = (beat == beats - 1);
      record[34:32] = (beat == 0) ? 3'(beam) : 3'(random_next());
      send_beat(record, accepted_cycle);
    end
    injected_discards++;
    injected_unchecked = 1'b1;
  endtask

  task automatic wait_pipeline_empty();
    s_axis_tvalid = 1'b0;
    wait (report_index == processed_seen);
    repeat (200) @(negedge clk);
  endtask

  // With the case's own, TLAST comes on beats 1, 2, 100 and 255, or beat 256
  // has none and 1, 4 or 600 beats follow. Before blocks 1 and 8 the forward
  // engine still holds an earlier block, before 2 and 9 it is idle.
  task automatic inject_discards(input int group);
    case (group)
      1: begin
        send_bad_block(3, 2);
        send_bad_block(2, 255);
      end
      2: begin
        wait_pipeline_empty();
        send_bad_block(6, 257);
      end
      4: begin
        send_bad_block(4, 856);
      end
      6: begin
        send_bad_block(7, 255);
        send_bad_block(2, 1);
      end
      8: begin
        send_bad_block(4, 2);
        send_bad_block(1, 257);
      end
      9: begin
        wait_pipeline_empty();
        send_bad_block(3, 2);
        send_bad_block(5, 1);
      end
      default: ;
    endcase
  endtask

  // A core-reset record: every earlier report is out first
  task automatic normal_reset_record(input int group);
    s_axis_tvalid = 1'b0;
    wait (report_index == processed_seen && processed_seen == group_blocks_before[group]);
    repeat (20) @(negedge clk);
    port_acquire();
    #(0.3 * clk_period);
    core_reset_pulse(group_blocks_before[group]);
    check_reset_values("after a core reset");
    port_release();
    resets_done++;
  endtask

  // The block before a core-reset record is cut by the reset while the block
  // before it is still in flight. We stop its beats part of the way in and
  // stall m_axis, so the reset falls while the earlier block's first beat is
  // waiting at the output. Both reports are lost, and the beats left after
  // the reset form a short block that is discarded.
  task automatic mid_traffic_group(input int group);
    bit reset_done;
    int resync;
    longint origin;
    reset_done = 1'b0;
    resync = group_blocks_before[group + 1];
    if (group == 0 || group_blocks_before[group] == 0) begin
      fatal("the mid-traffic reset needs a processed block before the cut one");
    end
    pause_beat = 20 + random_below(200);
    m_axis_tready = 1'b0;
    fork
      send_group(group);
      begin
        wait (input_paused);
        origin = block_tlast_cycle[group_blocks_before[group] - 1];
        while (m_axis_tvalid !== 1'b1) begin
          @(negedge clk);
          if (cycle_count - origin > LATENCY_LIMIT + 1000) begin
            fatal("no report came out to be cut by the mid-traffic reset");
          end
        end
        repeat (3 + random_below(6)) @(negedge clk);
        port_acquire();
        #(0.3 * clk_period);
        $display("core reset in mid-traffic at cycle %0d, report %0d stalled at the output, %0d beats of the next block sent",
                 cycle_count, report_index, pause_beat);
        core_reset_pulse(resync);
        m_axis_tready = 1'b1;
        check_reset_values("after a mid-traffic core reset");
        port_release();
        resets_done++;
        reset_done = 1'b1;
        pause_beat = -1;
        input_paused = 1'b0;
      end
    join
    if (!reset_done) fatal("the block before the core reset was taken whole before the reset");
    if (entry_checks_done == 0) fail("the mid-traffic reset did not meet a stalled m_axis beat");
    framing_check();
    @(negedge clk);
  endtask

  // STATUS.FRAMING is set by the discarded block and cleared only by a 1
  task automatic framing_check();
    logic [31:0] value;
    longint start;
    start = cycle_count;
    forever begin
      reg_read(STATUS, value);
      if (value[0]) break;
      if (cycle_count - start > 25000) begin
        fail("STATUS.FRAMING not set after a discarded block");
        return;
      end
      repeat (30) @(negedge cpu_clk);
    end
    expect_value("STATUS after a discarded block", value,
                 status_expected() | STATUS_FRAMING, ~STATUS_ACTIVE);
    reg_write(STATUS, '0);
    reg_expect(STATUS, STATUS_FRAMING, STATUS_FRAMING, "after writing 0 to FRAMING");
    reg_write(STATUS, STATUS_FRAMING);
    discards_cleared = discards_seen;
    injected_unchecked = 1'b0;
    reg_expect(STATUS, '0, STATUS_FRAMING, "after W1C of FRAMING");
  endtask

  //--------------------------------------------------------------------
  // Detection output backpressure

  task automatic output_ready_process();
    if (stall_mode) begin
      m_axis_tready = 1'b1;
      wait (groups_started > 4 || stream_done);
      repeat (2000) @(negedge clk);
      long_stall();
      while (!(stream_done && report_index >= expected_blocks)) begin
        int length;
        int percent;
        length = 1 + random_below(60);
        percent = random_below(100);
        repeat (length) begin
          @(negedge clk);
          m_axis_tready = random_below(100) >= percent;
        end
      end
      m_axis_tready = 1'b1;
    end else if (backpressure_percent > 0) begin
      while (!(stream_done && report_index >= expected_blocks)) begin
        @(negedge clk);
        m_axis_tready = random_below(100) >= backpressure_percent;
      end
      m_axis_tready = 1'b1;
    end
  endtask

  // A long output stall backs the whole pipeline up to the input, so in
  // the stall's last 10,000 cycles no beat may be taken.
  task automatic long_stall();
    longint beats_before;
    m_axis_tready = 1'b0;
    long_stall_start = cycle_count;
    repeat (26000) @(negedge clk);
    beats_before = s_beats_total;
    repeat (10000) @(negedge clk);
    if (stream_done) begin
      fail("the stream ended during the long output stall, the input was not backed up");
    end else if (s_beats_total != beats_before) begin
      fail($sformatf("%0d beats taken late in a 36,000-cycle output stall", s_beats_total - beats_before));
    end
    long_stall_checked = 1'b1;
    m_axis_tready = 1'b1;
  endtask

  //--------------------------------------------------------------------
  // Core reset during register and replica accesses

  // Resets at their minimum length, alone and together, falling on every
  // cycle of one register-port transfer from the request rise until the
  // acknowledge has fallen. The core reset and both resets together fall on
  // falling edges of clk, the register-port reset alone on falling edges of
  // cpu_clk, counted from the request rise. Each sweep ends with the first
  // offset at which the acknowledge had already fallen, and no reset is
  // applied there.
  localparam int SWEEP_CORE = 0;
  localparam int SWEEP_PORT = 1;
  localparam int SWEEP_BOTH = 2;
  localparam int SWEEP_LIMIT = 200;

  int sweep_acks_held [3] = '{0, 0, 0};

  function automatic string sweep_name(input int mode);
    case (mode)
      SWEEP_CORE: return "core reset";
      SWEEP_PORT: return "register-port reset";
      default: return "both resets";
    endcase
  endfunction

  // Time of the next rising edge of cpu_clk
  function automatic real next_cpu_rise();
    real periods;
    periods = $ceil(($realtime - cpu_phase) / CPU_PERIOD);
    if (cpu_phase + periods * CPU_PERIOD <= $realtime) periods += 1.0;
    return cpu_phase + periods * CPU_PERIOD;
  endfunction

  task automatic reset_sweep_trial(input int mode, input int offset, output bit past_end);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] ack_data;
    bit ack_seen;
    bit ack_fell;
    bit reset_done;
    bit ack_at_reset;
    bit write;
    logic [7:0] address;

    // STATUS reads 0x2 before a core reset and 0x4 after it; the other
    // sweeps write a new THRESHOLD each time
    if (mode == SWEEP_CORE) begin
      reg_write(REPLICA_ADDR, 32'h0000_0000);
      reg_write(CONTROL, 32'h1);
      reg_write(REPLICA_DATA_LO, 32'h1357_9BDF);
      reg_write(REPLICA_DATA_HI, 32'h2468_ACE0);
      refused_expected = 1'b1;
      reg_expect(STATUS, STATUS_REFUSED, '1, "after a refused write");
      write = 1'b0;
      address = STATUS;
    end else begin
      write = 1'b1;
      address = THRESHOLD;
    end
    previous = shadow_threshold;
    written = 32'h0100_0000 | (32'(mode) << 16) | 32'(offset);

    past_end = 1'b0;
    ack_seen = 1'b0;
    ack_fell = 1'b0;
    reset_done = 1'b0;
    ack_at_reset = 1'b0;
    ack_data = '0;
    port_acquire();
    @(negedge cpu_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = written;
    fork
      // The processor side: drop the request in the cycle after the acknowledge
      begin
        int waited;
        waited = 0;
        while (!(ack_fell || (reset_done && mode != SWEEP_CORE))) begin
          @(negedge cpu_clk);
          waited++;
          if (waited > REG_TIMEOUT_CPU_CYCLES) fatal($sformatf("no reg_ack in the %s sweep", sweep_name(mode)));
          if (ack_seen && !ack_fell) begin
            ack_fell = 1'b1;
            reg_req = 1'b0;
            reg_we = 1'b0;
          end else if (reg_ack === 1'b1 && reg_req) begin
            ack_seen = 1'b1;
            ack_data = reg_rdata;
          end
        end
      end
      // The reset, unless the transfer is over
      begin
        if (mode == SWEEP_PORT) begin
          repeat (offset) @(negedge cpu_clk);
          #(0.01);
        end else begin
          repeat (offset + 1) @(negedge clk);
        end
        if (ack_fell) begin
          past_end = 1'b1;
        end else begin
          real check_time;
          ack_at_reset = reg_ack === 1'b1;
          check_time = next_cpu_rise() - 0.5;
          fork
            if (mode != SWEEP_PORT) core_reset_pulse(0);
            if (mode != SWEEP_CORE) cpu_reset_pulse();
            // An acknowledge already up when cpu_rst_n falls ends with its
            // cycle, because the port enters reset only on the second edge.
            if (ack_at_reset && mode != SWEEP_CORE) begin
              #(check_time - $realtime);
              sweep_acks_held[mode]++;
              if (reg_ack !== 1'b1) begin
                fail($sformatf("reg_ack fell before the end of its cycle when cpu_rst_n fell within it (%s, offset %0d)",
                               sweep_name(mode), offset));
              end
            end
          join
          reset_done = 1'b1;
        end
      end
    join
    if (past_end) begin
      port_release();
      if (write) note_write(THRESHOLD, written);
      return;
    end

    if (mode != SWEEP_PORT) wait_core_out_of_reset();
    if (mode != SWEEP_CORE) wait_cpu_out_of_reset();
    @(negedge cpu_clk);
    case (mode)
      SWEEP_CORE: begin
        if (ack_data != STATUS_REFUSED && ack_data != STATUS_ADDRESS_LOST) begin
          fail($sformatf("STATUS read with a core reset %0d clk cycles in returned %h", offset, ack_data));
        end
        port_access(1'b0, STATUS, '0, value, 1'b1);
        expect_value("STATUS, first access after a core reset", value, STATUS_ADDRESS_LOST);
      end
      SWEEP_PORT: begin
        // Performed once or not at all; once acknowledged, performed
        port_access(1'b0, THRESHOLD, '0, value, 1'b1);
        if (value != written && (value != previous || ack_seen || ack_at_reset)) begin
          fail($sformatf("THRESHOLD %h after a write cut by a register-port reset %0d cpu_clk cycles in (old %h, new %h, acknowledged %0b)",
                         value, offset, previous, written, ack_seen || ack_at_reset));
        end
        shadow_threshold = value;
      end
      default: begin
        port_access(1'b0, THRESHOLD, '0, value, 1'b1);
        if (value != written && value != '0) begin
          fail($sformatf("THRESHOLD %h after a write cut by both resets %0d clk cycles in (new %h)", value, offset, written));
        end
        shadow_threshold = value;
        port_access(1'b0, CONTROL, '0, value);
        expect_value("CONTROL after both resets", value, '0);
        port_access(1'b0, STATUS, '0, value);
        expect_value("STATUS after both resets", value, STATUS_ADDRESS_LOST);
      end
    endcase
    repeat (4) @(negedge cpu_clk);
    port_release();
  endtask

  task automatic reset_sweeps();
    for (int mode = SWEEP_CORE; mode <= SWEEP_BOTH; mode++) begin
      bit past_end;
      int offset;
      offset = 0;
      forever begin
        reset_sweep_trial(mode, offset, past_end);
        if (past_end) break;
        offset++;
        if (offset > SWEEP_LIMIT) fatal($sformatf("%s sweep: the transfer never ended", sweep_name(mode)));
      end
      if (mode == SWEEP_CORE) begin
        $display("core reset at every clk cycle from 0 to %0d into a STATUS read", offset - 1);
      end else begin
        $display("%s at every cycle from 0 to %0d into a THRESHOLD write, %0d of them within the acknowledge cycle",
                 sweep_name(mode), offset - 1, sweep_acks_held[mode]);
      end
      if (mode != SWEEP_CORE && sweep_acks_held[mode] == 0) begin
        fail($sformatf("no %s fell within an acknowledge cycle", sweep_name(mode)));
      end
    end
  endtask

  task automatic reset_during_replica_write(input int offset, inout int touched[$]);
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] unused;
    int bank;
    int bin;
    real delay;
    int resets_before;

    bank = offset % 2;
    bin = (37 + offset * 13) % 512;
    old_word = bank_shadow[bank][bin];
    new_word = {32'hC0DE_0000 | 32'(offset), ~old_word[31:0]};
    touched.push_back(bank * 512 + bin);

    reg_write(CONTROL, '0);
    reg_write(STATUS, STATUS_REFUSED);
    reg_write(REPLICA_ADDR, (32'(bank) << 9) | 32'(bin));
    reg_write(REPLICA_DATA_LO, new_word[31:0]);

    delay = (real'(offset) + real'((offset * 3) % 10) / 10.0) * clk_period;
    resets_before = core_resets_issued;
    port_acquire();
    @(negedge cpu_clk);
    fork
      begin
        #(delay);
        core_reset_pulse(0);
      end
    join_none
    port_access(1'b1, REPLICA_DATA_HI, new_word[63:32], unused, 1'b1);
    wait (core_resets_issued > resets_before);
    wait (rst_n);
    wait_core_out_of_reset();
    repeat (30) @(negedge cpu_clk);
    port_release();

    // Performed before the reset, or performed again after it and refused
    reg_read(STATUS, value);
    if (value != STATUS_ADDRESS_LOST && value != (STATUS_ADDRESS_LOST | STATUS_REFUSED)) begin
      fail($sformatf("STATUS %h after a replica write cut by a core reset %0d cycles in", value, offset));
    end
    read_word(bank, bin, word);
    if (word != new_word && (word != old_word || !value[1])) begin
      fail($sformatf("bank %0d bin %0d reads %h after a write cut by a reset %0d cycles in (old %h, new %h, STATUS %h)",
                     bank, bin, word, offset, old_word, new_word, value));
    end
    bank_shadow[bank][bin] = word;
    reg_write(STATUS, STATUS_REFUSED);
  endtask

  task automatic core_reset_sequences();
    int touched[$];
    logic [63:0] word;
    logic [31:0] unused;

    reset_sweeps();
    for (int offset = 0; offset < 32; offset++) begin
      reset_during_replica_write(offset, touched);
    end

    // Replica contents survive and no bin was written by accident
    compare_bank(0, 0, 512, "bank read back after the core resets");
    compare_bank(1, 0, 512, "bank read back after the core resets");

    foreach (touched[i]) begin
      int bank;
      int bin;
      bank = touched[i] / 512;
      bin = touched[i] % 512;
      word = image_word(bank_image[bank], bank, bin);
      port_acquire();
      port_access(1'b1, REPLICA_ADDR, (32'(bank) << 9) | 32'(bin), unused);
      port_access(1'b1, REPLICA_DATA_LO, word[31:0], unused);
      port_access(1'b1, REPLICA_DATA_HI, word[63:32], unused);
      port_release();
      bank_shadow[bank][bin] = word;
    end
    reg_expect(STATUS, status_expected(), '1, "after restoring the banks");

    // A reset with values in every register, then the reset values
    reg_write(THRESHOLD, 32'h1234_5678);
    reg_write(PAIR_WINDOW, 32'h9);
    reg_write(DOPPLER_SCALE, 32'hBEEF);
    reg_write(CONTROL, 32'h2);
    port_acquire();
    @(negedge clk);
    #(0.6 * clk_period);
    core_reset_pulse(0);
    check_reset_values("after a core reset");
    port_release();
  endtask

  // Only a REPLICA_ADDR write clears ADDRESS_LOST. A write to STATUS leaves
  // it as it is, so a replica write after such a write is still refused.
  task automatic address_lost_check();
    logic [63:0] word;
    logic [31:0] unused;
    reg_expect(STATUS, STATUS_ADDRESS_LOST, '1, "before writing 1 to ADDRESS_LOST");
    reg_write(STATUS, STATUS_ADDRESS_LOST);
    reg_expect(STATUS, STATUS_ADDRESS_LOST, '1, "after writing 1 to ADDRESS_LOST");
    reg_write(STATUS, '1);
    reg_expect(STATUS, STATUS_ADDRESS_LOST, '1, "after writing all ones to STATUS");
    word = ~bank_shadow[0][0];
    port_acquire();
    port_access(1'b1, REPLICA_DATA_LO, word[31:0], unused);
    port_access(1'b1, REPLICA_DATA_HI, word[63:32], unused);
    port_release();
    refused_expected = 1'b1;
    reg_expect(STATUS, STATUS_ADDRESS_LOST | STATUS_REFUSED, '1, "after a replica write with ADDRESS_LOST");
    reg_expect(REPLICA_ADDR, '0, '1, "after a refused replica write");
    reg_write(STATUS, STATUS_REFUSED);
    reg_write(REPLICA_ADDR, 32'h0000_0155);
    reg_write(STATUS, STATUS_ADDRESS_LOST);
    reg_expect(STATUS, '0, '1, "after writing 1 to a clear ADDRESS_LOST");
    read_word(0, 0, word);
    if (word != bank_shadow[0][0]) begin
      fail($sformatf("bank 0 bin 0 reads %h after a refused write, expected %h", word, bank_shadow[0][0]));
    end
  endtask

  // A core reset while beats wait in the input FIFO. A whole block of our
  // own keeps the loader busy, and the first beats of the case's first block
  // queue behind it until the FIFO is full. After the reset the case's first
  // block is sent again from its first beat, so any beat left over in the
  // FIFO would give it 264 beats and lose its report.
  task automatic fifo_reset_check();
    longint accepted_cycle;
    longint tlast_cycle;
    longint beats_before;
    logic [63:0] record;
    logic [31:0] value;
    int queued;

    write_settings(0);
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      record = stream_words[group_first_record[1] + beat];
      record[34:32] = 3'd5;
      record[35] = (beat == BLOCK_BEATS - 1);
      send_beat(record, accepted_cycle);
    end
    tlast_cycle = accepted_cycle;
    beats_before = s_beats_total;
    s_axis_tdata = stream_words[group_first_record[0]][31:0];
    s_axis_tuser = stream_words[group_first_record[0]][34:32];
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    while (cycle_count < tlast_cycle + 300 + random_below(1500)) @(negedge clk);
    queued = int'(s_beats_total - beats_before);
    if (queued != FIFO_DEPTH) begin
      fail($sformatf("%0d beats taken behind a whole block while the loader was busy, FIFO depth is %0d",
                     queued, FIFO_DEPTH));
    end

    port_acquire();
    core_reset_pulse(0);
    s_axis_tvalid = 1'b0;
    wait_core_out_of_reset();
    @(negedge cpu_clk);
    port_access(1'b0, STATUS, '0, value, 1'b1);
    expect_value("STATUS, first access after a core reset with beats in the FIFO", value, STATUS_ADDRESS_LOST);
    port_release();
    $display("core reset with %0d beats in the FIFO, %0d cycles after the last beat of the block ahead of them",
             queued, cycle_count - tlast_cycle);
  endtask

  //--------------------------------------------------------------------
  // Register-port reset during a replica read stalled by a product pass

  function automatic bit queue_holds(input int queue[$], input int value);
    foreach (queue[i]) if (queue[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic cpu_reset_trials(input int bank);
    localparam int DIRECT_EXTRA = 8;
    int slow;
    int target;
    bit covered [64];
    int pending_offset[$];
    longint last_witness;
    int bin;
    int direct_step;
    int trial;
    logic [31:0] value;
    logic [31:0] unused;

    slow = normal_access_cpu_max + 3;
    target = slow + DIRECT_EXTRA;
    if (target > 64) fatal("ordinary accesses are too slow for the reset trials");
    foreach (covered[i]) covered[i] = 1'b0;
    last_witness = -1;
    bin = 5;
    direct_step = 0;
    trial = 0;
    reg_write(REPLICA_ADDR, (32'(bank) << 9) | 32'(bin));

    while (!(stream_done && report_index >= expected_blocks)) begin
      int offset;
      int short_offset;
      bit acked;
      int waited;
      longint raise_cycle;

      // A short offset proves nothing alone, so each one sits between two
      // reads that were seen stalled in the same product pass.
      short_offset = -1;
      if (last_witness >= 0 && pending_offset.size() == 0) begin
        for (int i = 0; i < slow; i++) begin
          if (!covered[i] && !queue_holds(pending_offset, i)) begin
            short_offset = i;
            break;
          end
        end
      end
      if (short_offset >= 0) begin
        offset = short_offset;
      end else begin
        offset = -1;
        for (int i = slow; i < target; i++) begin
          if (!covered[i]) begin
            offset = i;
            break;
          end
        end
        if (offset < 0 && pending_offset.size() > 0) offset = slow;
        if (offset < 0) begin
          offset = 40 * (direct_step + 1);
          direct_step = (direct_step + 1) % 4;
        end
      end

      port_acquire();
      @(negedge cpu_clk);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = REPLICA_DATA_LO;
      raise_cycle = cycle_count;
      acked = 1'b0;
      waited = 0;
      while (waited < offset) begin
        @(negedge cpu_clk);
        waited++;
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
          break;
        end
      end

      if (acked) begin
        value = reg_rdata;
        @(negedge cpu_clk);
        reg_req = 1'b0;
        expect_value($sformatf("REPLICA_DATA_LO of bank %0d bin %0d", bank, bin), value, bank_shadow[bank][bin][31:0]);
        port_access(1'b0, REPLICA_DATA_HI, '0, value);
        expect_value($sformatf("REPLICA_DATA_HI of bank %0d bin %0d", bank, bin), value, bank_shadow[bank][bin][63:32]);
        bin = (bin + 1) % 512;
        if (waited >= slow && last_witness >= 0 && raise_cycle - last_witness < 4000) begin
          foreach (pending_offset[i]) covered[pending_offset[i]] = 1'b1;
        end
        pending_offset.delete();
        last_witness = -1;
        port_release();
        repeat (2) @(negedge cpu_clk);
        continue;
      end

      // Reset the port with the read still waiting, at a random point of the cycle
      #(real'(random_below(20)) * 1.0);
      cpu_reset_pulse();
      @(negedge cpu_clk);
      if (trial % 2 == 0) begin
        port_access(1'b0, REPLICA_ADDR, '0, value, 1'b1);
        expect_value("REPLICA_ADDR, first access after a port reset", value, (32'(bank) << 9) | 32'(bin));
      end else begin
        port_access(1'b0, THRESHOLD, '0, value, 1'b1);
        expect_value("THRESHOLD, first access after a port reset", value, shadow_threshold);
      end
      trial++;

      if (offset >= slow) begin
        if (offset < 64) covered[offset] = 1'b1;
        if (last_witness >= 0 && raise_cycle - last_witness < 4000) begin
          foreach (pending_offset[i]) covered[pending_offset[i]] = 1'b1;
        end
        pending_offset.delete();
        last_witness = raise_cycle;
      end else begin
        pending_offset.push_back(offset);
      end
      port_release();
      @(negedge cpu_clk);
    end

    for (int i = 0; i < target; i++) begin
      if (!covered[i]) fail($sformatf("no register-port reset landed %0d cycles into a stalled replica read", i));
    end
    $display("register-port reset trials: %0d, offsets 0 to %0d covered while a read was stalled", trial, target - 1);
  endtask

  // A read raised while the register port is in reset. The port takes no
  // request up to the second rising edge after cpu_rst_n rises, so the
  // acknowledge cannot come sooner than one edge later than the fastest
  // ordinary access would allow. A port that takes the request while it is
  // still in reset fails here.
  task automatic cpu_release_check();
    logic [31:0] value;
    int edges;
    int earliest;
    int fastest;

    earliest = normal_access_cpu_min + 2;
    fastest = REG_TIMEOUT_CPU_CYCLES;
    reg_write(THRESHOLD, 32'h3C5A_0F96);
    for (int trial = 0; trial < 12; trial++) begin
      port_acquire();
      @(negedge cpu_clk);
      #(real'(random_below(20)) * 1.0);
      fork
        cpu_reset_pulse();
      join_none
      #(1.0);
      wait (cpu_rst_n == 1'b0);
      #((1.5 + real'(random_below(2))) * CPU_PERIOD);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = THRESHOLD;
      wait (cpu_rst_n == 1'b1);

      edges = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge cpu_clk);
        edges++;
        @(negedge cpu_clk);
        if (edges > REG_TIMEOUT_CPU_CYCLES) fatal("no reg_ack for a read raised during a port reset");
      end
      value = reg_rdata;
      @(negedge cpu_clk);
      reg_req = 1'b0;
      expect_value("THRESHOLD raised during a port reset", value, shadow_threshold);
      if (edges < earliest) begin
        fail($sformatf("reg_ack %0d cpu_clk edges after cpu_rst_n rose, the port leaves reset at the second edge and the fastest ordinary access takes %0d",
                       edges, normal_access_cpu_min));
      end
      if (edges < fastest) fastest = edges;
      port_release();
      repeat (4) @(negedge cpu_clk);
    end
    reg_write(THRESHOLD, '0);
    $display("read raised during a port reset: acknowledged %0d edges after the release at the earliest (bound %0d)",
             fastest, earliest);
  endtask

  // Both resets together while a replica read is in progress
  task automatic both_resets(input int bank);
    logic [31:0] value;
    port_acquire();
    @(negedge cpu_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REPLICA_DATA_LO;
    repeat (2) @(negedge cpu_clk);
    #(3.0);
    fork
      core_reset_pulse(report_index);
      begin
        #(1.3);
        cpu_reset_pulse();
      end
    join
    check_reset_values("after both resets");
    port_release();
    compare_bank(bank, 100, 16, "bank after both resets");
  endtask

  //--------------------------------------------------------------------
  // Main sequence

  task automatic wait_reports(input longint limit);
    longint start;
    start = cycle_count;
    while (report_index < expected_blocks) begin
      @(negedge clk);
      if (cycle_count - start > limit) begin
        fatal($sformatf("only %0d of %0d reports arrived", report_index, expected_blocks));
      end
    end
  endtask

  task automatic final_checks();
    repeat (1000) @(negedge clk);
    if (processed_seen != model_blocks) begin
      fail($sformatf("%0d blocks framed at s_axis, the case has %0d", processed_seen, model_blocks));
    end
    if (report_index != expected_blocks) begin
      fail($sformatf("%0d of %0d reports checked", report_index, expected_blocks));
    end
    reg_expect(STATUS, status_expected(), '1, "at the end of the run");
  endtask

  initial begin : main
    int first_bank;
    $assertoff;
    foreach (group_complete[i]) group_complete[i] = 1'b0;
    foreach (group_first_cycle[i]) group_first_cycle[i] = 0;
    foreach (block_tlast_cycle[i]) block_tlast_cycle[i] = 0;
    foreach (bank_shadow[b, i]) bank_shadow[b][i] = '0;
    configure();
    load_case();
    initial_reset();

    fork
      output_ready_process();
    join_none

    if (register_file_test) register_file_check();
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end

    // Replica images as the first block on each bank needs them
    for (int bank = 0; bank < 2; bank++) begin
      int image;
      image = -1;
      for (int group = 0; group < group_count; group++) begin
        if (group_waveform(group) == bank) begin
          image = group_image(group);
          break;
        end
      end
      if (image < 0 && load_both_banks) image = 0;
      if (image >= 0) load_bank(bank, image);
    end
    if (group_count > 0) begin
      compare_bank(group_waveform(0), 0, 8, "bank read back after the load");
      held_request_check(group_waveform(0));
    end

    if (test_name == "core_reset") begin
      core_reset_sequences();
      address_lost_check();
      fifo_reset_check();
    end
    if (test_name == "cpu_reset") cpu_release_check();

    first_bank = group_count > 0 ? group_waveform(0) : 0;
    fork
      settings_process();
      stream_process();
    join_none
    if (test_name == "cpu_reset") begin
      wait (settings_done > 0);
      cpu_reset_trials(first_bank);
    end

    wait (stream_done);
    wait_reports(stall_mode ? 200000 : 40000);
    final_checks();
    if (test_name == "cpu_reset") both_resets(first_bank);
    run_figures();
    finish_run();
  end

  task automatic run_idle();
    longint ready_cycles;
    reg_write(THRESHOLD, 32'h0010_0000);
    reg_write(PAIR_WINDOW, 32'h4);
    reg_write(DOPPLER_SCALE, 32'h0100);
    reg_write(CONTROL, 32'h1);
    check_settings_registers("idle");
    reg_expect(STATUS, STATUS_ADDRESS_LOST, '1, "idle");
    repeat (3000) @(negedge clk);
    ready_cycles = 0;
    repeat (1000) begin
      @(negedge clk);
      if (s_axis_tready) ready_cycles++;
    end
    if (ready_cycles != 1000) fail($sformatf("s_axis_tready high in only %0d of 1000 idle cycles", ready_cycles));
    if (m_beats_total != 0) fail("detections in an idle run");
    reg_expect(STATUS, STATUS_ADDRESS_LOST, '1, "after idle");
  endtask

  task automatic run_figures();
    if (latency_count > 0) $display("report latency max %0d cycles over %0d reports", latency_max, latency_count);
    if (test_name == "workload") begin
      if (latency_count == 0) fail("no report to measure the latency");
      $display("FIGURE detection_latency_cycles %0d", latency_max);
    end
    if (test_name == "throughput") begin
      int first;
      int last;
      longint interval;
      last = group_count - 1;
      first = (group_count > 4) ? 2 : 0;
      if (last - first < 2) fail("too few blocks to measure the block interval");
      interval = (group_first_cycle[last] - group_first_cycle[first] + (last - first) / 2) / (last - first);
      $display("FIGURE block_interval_cycles %0d", interval);
      if (interval > BLOCK_INTERVAL_LIMIT) begin
        fail($sformatf("block interval %0d cycles, limit %0d", interval, BLOCK_INTERVAL_LIMIT));
      end
    end
    if (fifo_depth_checks) begin
      $display("FIFO depth checked after %0d block(s), %0d of them after backpressure, %0d skipped for the slot rule",
               fifo_checks_done, fifo_checks_backpressure, fifo_checks_skipped);
      if (fifo_checks_done < 2) fail("the FIFO depth could not be checked");
      if (stall_mode && fifo_checks_backpressure < 2) fail("the FIFO depth was not checked under backpressure");
    end
    if (stall_mode && !long_stall_checked) fail("the long output stall did not run");
    if (test_name == "framing") begin
      $display("%0d discarded block(s) added to the case, %0d discarded in all", injected_discards, discards_seen);
      if (injected_discards != 10) fail("not every added discarded block was sent");
    end
    if (held_accesses > 0) $display("%0d access(es) held past the acknowledge", held_accesses);
    if (test_name == "replica_switch") begin
      $display("replica writes refused %0d, longest replica read wait %0d cycles over %0d stalled read(s)",
               refusals_seen, replica_read_wait_max, stalled_replica_reads);
      if (refusals_seen == 0) fail("no replica write was refused during the switch");
      if (stalled_replica_reads == 0) fail("no replica read met a product pass");
    end
  endtask

endmodule
