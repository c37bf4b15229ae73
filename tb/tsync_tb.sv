// Self-checking top-level testbench of tsync, driven by the model's case files.
`timescale 1ns/1ps

module tsync_tb;

  localparam int STREAM_MAX = 1 << 16;
  localparam int DESC_MAX = 1 << 10;
  localparam int RECORD_MAX = 1 << 9;
  localparam int SYM_MAX = 1 << 18;
  localparam int MARK_MAX = 1 << 6;
  localparam int FAULT_MAX = 1 << 6;
  localparam int EST_LOG_MAX = 1 << 10;
  localparam int KNOWN_MAX = 1 << 12;

  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
  localparam real CHAN_PERIOD_NS = 10.416;
  localparam real CHAN_PHASE_NS = 3.137;   // odd offset against core_clk
  localparam real HOLD_NS = 1.0;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int TRIGGER_TIMEOUT = 8000;
  localparam int ERROR_PRINT_MAX = 12;
  localparam int LONG_RESET_CYCLES = 600;
  localparam int KEPT_BURSTS = 4;            // bursts kept through a long reset that falls again
  localparam real RISE_OFFSET_NS = 2.0;      // core_rst_n edges placed clear of chan_clk
  localparam real SECOND_FALL_OFFSET_NS = 3.0;
  localparam int SECOND_LOW_EDGES = 9;       // 92.7 ns low, above the 83.3 ns minimum

  // Largest offset of the timing loop's settling point from the true timing
  // on a clean burst, in 2^-10 sample (datapath arithmetic note, section
  // Timing accuracy).
  localparam int TIMING_TRUTH_BOUND = 64;

  localparam int STATE_NONE = 0;
  localparam int STATE_PENDING = 1;
  localparam int STATE_MATCHED = 2;
  localparam int STATE_LOST = 3;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  real  core_period_ns = 8.333;
  longint core_cycle = 0;
  longint chan_cycle = 0;

  // DUT PORTS
  logic [31:0] smp_data;
  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] desc_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] sym_data;
  logic        sym_last;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] llr_data;
  logic        llr_last;
  logic        llr_valid;
  logic        llr_credit;
  logic [31:0] est_data;
  logic        est_valid;
  logic        est_ready;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  tsync dut (
    .core_clk   (core_clk),
    .chan_clk   (chan_clk),
    .core_rst_n (core_rst_n),
    .chan_rst_n (chan_rst_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_valid  (llr_valid),
    .llr_credit (llr_credit),
    .est_data   (est_data),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_root = "";
  string case_folder = "";
  int    turnaround = 64;
  int    ready_mode = 0;
  int    stall_percent = 0;
  int    est_mode = 0;            // 0 always ready, 1 random with long holds
  int    desc_policy = 0;         // 0 with its burst, 1 as early as the queue takes it
  int    smp_gap_percent = 0;
  int    credit_delay = 0;
  bit    credit_hoard = 1'b0;
  bit    early_hold = 1'b0;        // early llr_last sent while the rest of its pass waits
  bit    long_stalls = 1'b0;       // long sym_ready stalls inside final passes
  bit    initial_reset = 1'b1;
  bit    test_mode_start = 1'b0;   // start in test mode with both clocks stopped
  bit    desc_timed = 1'b0;        // descriptors timed against the other slot's LLR return
  bit    clocks_held = 1'b0;
  bit    settings_read = 1'b0;
  bit    decoder_enable = 1'b0;

  // ERRORS
  int error_count = 0;
  int test_mode_checks = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_MAX)
      $display("ERROR at %t: %s", $realtime, message);
    else if (error_count == ERROR_PRINT_MAX + 1)
      $display("ERROR further errors not printed");
  endfunction

  // CASE DATA
  logic [31:0] header [0:15];
  logic [47:0] stream_mem [0:STREAM_MAX-1];
  logic [63:0] desc_mem [0:DESC_MAX-1];
  logic [63:0] record_mem [0:RECORD_MAX-1];
  logic [31:0] est_mem [0:9*RECORD_MAX-1];
  logic [31:0] sym_mem [0:SYM_MAX-1];
  logic [63:0] mark_mem [0:MARK_MAX-1];
  logic [47:0] fault_mem [0:FAULT_MAX-1];
  logic [31:0] known_mem [0:KNOWN_MAX-1];

  int stream_count = 0;
  int burst_count = 0;
  int extra_count = 0;
  int record_count = 0;
  int desc_count = 0;
  int sym_count = 0;
  int mark_count = 0;
  int expected_estimates = 0;
  int fault_count = 0;
  int known_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [9];
    names = '{"header.hex", "stream.hex", "desc.hex", "bursts.hex", "est.hex", "sym.hex", "resets.hex",
              "faults.hex", "llr.hex"};
    foreach (names[n])
      if (!file_exists({case_folder, "/", names[n]})) begin
        fail($sformatf("case file %s/%s cannot be read", case_folder, names[n]));
        finish_run();
        return;
      end

    for (int n = 0; n < 16; n++)
      header[n] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/header.hex"}, header);
    if (header[0] !== 32'd3) begin
      fail($sformatf("case header format %h, expected 3", header[0]));
      finish_run();
      return;
    end
    $display("case files from %s", case_folder);
    stream_count = header[1];
    burst_count = header[2];
    extra_count = header[3];
    desc_count = header[4];
    sym_count = header[5];
    mark_count = header[6];
    expected_estimates = header[7];
    fault_count = header[10];
    known_count = header[11];
    record_count = burst_count + extra_count;
    if (stream_count > STREAM_MAX || desc_count > DESC_MAX || record_count > RECORD_MAX
        || sym_count > SYM_MAX || mark_count > MARK_MAX || fault_count > FAULT_MAX
        || known_count > KNOWN_MAX) begin
      fail("case counts exceed the bench's arrays");
      finish_run();
      return;
    end

    $readmemh({case_folder, "/stream.hex"}, stream_mem);
    $readmemh({case_folder, "/desc.hex"}, desc_mem);
    $readmemh({case_folder, "/bursts.hex"}, record_mem);
    $readmemh({case_folder, "/est.hex"}, est_mem);
    $readmemh({case_folder, "/sym.hex"}, sym_mem);
    $readmemh({case_folder, "/resets.hex"}, mark_mem);
    $readmemh({case_folder, "/faults.hex"}, fault_mem);
    $readmemh({case_folder, "/llr.hex"}, known_mem);

    // a short file leaves X behind, which no case may hold
    if ($isunknown(stream_mem[stream_count > 0 ? stream_count - 1 : 0])
        || $isunknown(desc_mem[desc_count > 0 ? desc_count - 1 : 0])
        || $isunknown(record_mem[record_count > 0 ? record_count - 1 : 0])
        || $isunknown(est_mem[record_count > 0 ? 9 * record_count - 1 : 0])
        || $isunknown(sym_mem[sym_count > 0 ? sym_count - 1 : 0])
        || $isunknown(mark_mem[mark_count > 0 ? mark_count - 1 : 0])
        || $isunknown(fault_mem[fault_count > 0 ? fault_count - 1 : 0])
        || $isunknown(known_mem[known_count > 0 ? known_count - 1 : 0])) begin
      fail($sformatf("case files in %s are shorter than their header says", case_folder));
      finish_run();
    end
  endtask

  // RECORD FIELDS
  function automatic int record_tag(input int r);
    return int'(record_mem[r][7:0]);
  endfunction

  function automatic int record_length(input int r);
    return int'(record_mem[r][20:12]);
  endfunction

  function automatic int record_passes(input int r);
    return int'(record_mem[r][24:21]);
  endfunction

  function automatic int record_outcome(input int r);
    return int'(record_mem[r][27:26]);
  endfunction

  function automatic bit record_known(input int r);
    return record_mem[r][28];
  endfunction

  function automatic bit record_truth(input int r);
    return record_mem[r][29];
  endfunction

  function automatic int record_removable(input int r);
    return int'(record_mem[r][63:56]);
  endfunction

  function automatic int record_offset(input int r);
    return int'(record_mem[r][55:32]);
  endfunction

  function automatic logic [31:0] form_word(input int r, input int form, input int word);
    return est_mem[9 * r + 3 * form + word];
  endfunction

  // decoder fault of one pass: kind 0 none, 1 early llr_last, 2 extra beats
  function automatic int pass_fault(input int r, input int pass_index, output int beats);
    beats = 0;
    for (int n = 0; n < fault_count; n++)
      if (int'(fault_mem[n][47:32]) == r && int'(fault_mem[n][31:24]) == pass_index) begin
        beats = int'(fault_mem[n][15:0]);
        return int'(fault_mem[n][23:16]);
      end
    return 0;
  endfunction

  function automatic bit record_faulted(input int r);
    for (int n = 0; n < fault_count; n++)
      if (int'(fault_mem[n][47:32]) == r)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int early_faults();
    int count;
    count = 0;
    for (int n = 0; n < fault_count; n++)
      if (int'(fault_mem[n][23:16]) == 1)
        count++;
    return count;
  endfunction

  // PLUSARGS
  task automatic read_settings();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
      return;
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case (test_name)
      "workload", "slow_decoder", "stalls": case_folder = {case_root, "/workload"};
      "reset_core", "est_resync", "llr_reset": case_folder = {case_root, "/reset_core"};
      "reset_chan": case_folder = {case_root, "/reset_chan"};
      "reset_both": case_folder = {case_root, "/reset_both"};
      "errors": case_folder = {case_root, "/errors"};
      "limits": case_folder = {case_root, "/limits"};
      "reset_fill": case_folder = {case_root, "/reset_fill"};
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
        return;
      end
    endcase
    if (test_name == "slow_decoder")
      turnaround = 128;
    if (test_name == "stalls") begin
      ready_mode = 1;
      est_mode = 1;
      desc_policy = 1;
      smp_gap_percent = 10;
      credit_delay = 12;
      credit_hoard = 1'b1;
      long_stalls = 1'b1;
    end
    if (test_name == "errors") begin
      smp_gap_percent = 15;
      early_hold = 1'b1;
    end
    if (test_name == "reset_both")
      initial_reset = 1'b0;
    if (test_name == "limits") begin
      test_mode_start = 1'b1;
      clocks_held = 1'b1;
      desc_timed = 1'b1;
    end
  endtask

  // DECODER STAND-IN
  int credits;
  int beats_sent;
  int passes_taken;
  int passes_returned;
  int credit_wait_cycles;
  int beats_held;
  int faults_applied;
  int pass_fault_kind = 0;
  int pass_fault_beats = 0;
  bit sym_hold = 1'b0;
  bit beat_given = 1'b0;
  logic [31:0] given_beat = '0;

  tsync_tb_decoder #(.HOLD_NS(HOLD_NS)) decoder (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .enable             (decoder_enable),
    .sym_data           (sym_data),
    .sym_last           (sym_last),
    .sym_valid          (sym_valid),
    .sym_ready          (sym_ready),
    .llr_data           (llr_data),
    .llr_last           (llr_last),
    .llr_valid          (llr_valid),
    .llr_credit         (llr_credit),
    .turnaround         (turnaround),
    .ready_mode         (ready_mode),
    .stall_percent      (stall_percent),
    .credit_delay       (credit_delay),
    .hoard              (credit_hoard),
    .fault_kind         (pass_fault_kind),
    .fault_beats        (pass_fault_beats),
    .early_hold         (early_hold),
    .hold_ready         (sym_hold),
    .beat_given         (beat_given),
    .given_beat         (given_beat),
    .credits            (credits),
    .beats_sent         (beats_sent),
    .passes_taken       (passes_taken),
    .passes_returned    (passes_returned),
    .credit_wait_cycles (credit_wait_cycles),
    .beats_held         (beats_held),
    .faults_applied     (faults_applied)
  );

  // RESET TRACKING
  // A domain is judged only after its reset has been low for three edges, so that gate-level runs
  // from a random start state are not judged before reset has acted.
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  chan_low_edges = 0;
  int  chan_high_edges = 0;
  bit  core_judged = 1'b0;
  bit  chan_judged = 1'b0;
  int  core_reset_number = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges + 1 >= 3)
        core_judged <= 1'b1;
    end else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge chan_clk) begin
    chan_cycle <= chan_cycle + 1;
    if (!chan_rst_n) begin
      chan_low_edges <= chan_low_edges + 1;
      chan_high_edges <= 0;
      if (chan_low_edges + 1 >= 3)
        chan_judged <= 1'b1;
    end else begin
      chan_low_edges <= 0;
      chan_high_edges <= chan_high_edges + 1;
    end
  end

  // READY AND VALID OUTPUTS IN RESET
  always @(posedge core_clk) begin
    if (core_judged && ((!core_rst_n && core_low_edges + 1 >= 3) || (core_rst_n && core_high_edges + 1 <= 2))) begin
      if (desc_ready !== 1'b0)
        fail("desc_ready not low while core_rst_n is in force");
      if (llr_credit !== 1'b0)
        fail("llr_credit not low while core_rst_n is in force");
      if (sym_valid !== 1'b0)
        fail("sym_valid not low while core_rst_n is in force");
      if (est_valid !== 1'b0)
        fail("est_valid not low while core_rst_n is in force");
    end
  end

  always @(posedge chan_clk) begin
    if (chan_judged && ((!chan_rst_n && chan_low_edges + 1 >= 3) || (chan_rst_n && chan_high_edges + 1 <= 2)))
      if (smp_ready !== 1'b0)
        fail("smp_ready not low while chan_rst_n is in force");
  end

  // Outputs must be known once their domain has come out of reset.
  always @(posedge core_clk) begin
    if (core_judged && core_rst_n && core_high_edges >= 3)
      if ($isunknown({desc_ready, llr_credit, sym_valid, est_valid}))
        fail("a core_clk handshake output is unknown after reset");
  end

  always @(posedge chan_clk) begin
    if (chan_judged && chan_rst_n && chan_high_edges >= 3)
      if ($isunknown(smp_ready))
        fail("smp_ready is unknown after reset");
  end

  wire core_quiet = core_judged && core_rst_n && core_high_edges >= 4;

  // SAMPLE STREAM DRIVER
  int    stream_index = 0;            // next word to offer
  int    stream_limit = 0;
  longint stream_accept_edge = -1;    // chan edge of the last accepted word
  int    stream_ordinal_reached = -1;
  int    stream_watch_index = -1;
  int    stream_in_core_reset = 0;    // words taken while core_rst_n is low
  real   stream_watch_time = 0.0;
  logic  smp_valid_reg = 1'b0;
  logic [31:0] smp_data_reg = '0;

  assign #(HOLD_NS) smp_valid = smp_valid_reg;
  assign #(HOLD_NS) smp_data = smp_data_reg;

  always @(posedge chan_clk) begin
    int next_index;
    next_index = stream_index;
    if (smp_valid && smp_ready && chan_rst_n) begin
      next_index = stream_index + 1;
      stream_accept_edge <= chan_cycle;
      if (stream_index == stream_watch_index)
        stream_watch_time <= $realtime;
      if (!core_rst_n)
        stream_in_core_reset <= stream_in_core_reset + 1;
      if (stream_mem[stream_index][47:32] != 16'hFFFF && int'(stream_mem[stream_index][47:32]) > stream_ordinal_reached)
        stream_ordinal_reached <= int'(stream_mem[stream_index][47:32]);
    end
    stream_index <= next_index;
    if (next_index < stream_limit && ($urandom % 100) >= smp_gap_percent) begin
      smp_valid_reg <= 1'b1;
      smp_data_reg <= stream_mem[next_index][31:0];
    end else begin
      smp_valid_reg <= 1'b0;
    end
  end

  // DESCRIPTOR DRIVER
  int   desc_index = 0;
  int   desc_limit = 0;
  int   desc_accepted = 0;
  logic desc_valid_reg = 1'b0;
  logic [47:0] desc_data_reg = '0;
  bit   desc_flush = 1'b0;
  int   desc_skip_to = 0;

  assign #(HOLD_NS) desc_valid = desc_valid_reg;
  assign #(HOLD_NS) desc_data = desc_data_reg;

  int   desc_released = -1;
  int   desc_ahead = 0;             // descriptors below this go before the stream reaches their burst

  function automatic bit desc_in_reach(input int d);
    int ordinal;
    if (d >= desc_limit || d >= desc_count)
      return 1'b0;
    if (desc_policy == 1 || d < desc_ahead)
      return 1'b1;
    ordinal = int'(desc_mem[d][63:48]);
    if (desc_mem[d][63:48] == 16'hFFFF)
      return 1'b1;
    return stream_ordinal_reached >= ordinal || stream_index >= stream_count;
  endfunction

  function automatic bit desc_may_go(input int d);
    return desc_in_reach(d) && (!desc_timed || d == desc_released);
  endfunction

  always @(posedge core_clk) begin
    int next_index;
    next_index = desc_index;
    if (desc_valid && desc_ready && core_rst_n) begin
      next_index = desc_index + 1;
      desc_accepted <= desc_accepted + 1;
    end
    // descriptors not taken before a core reset are skipped for good
    if (desc_flush) begin
      desc_valid_reg <= 1'b0;
      desc_index <= next_index > desc_skip_to ? next_index : desc_skip_to;
    end else begin
      if (desc_may_go(next_index)) begin
        desc_valid_reg <= 1'b1;
        desc_data_reg <= desc_mem[next_index][47:0];
      end else begin
        desc_valid_reg <= 1'b0;
      end
      desc_index <= next_index;
    end
  end

  // ESTIMATE READY
  logic est_ready_reg = 1'b1;
  int   est_stop_after = 0;         // hold est_ready low once this many words of an estimate are taken
  bit   est_hold = 1'b0;
  int   est_hold_left = 0;
  int   est_words_seen = 0;
  bit   est_gated = 1'b0;           // est_ready only while fewer than est_granted words are taken
  int   est_granted = 0;
  int   est_words_taken = 0;

  assign #(HOLD_NS) est_ready = est_ready_reg;

  always @(posedge core_clk) begin
    int words;
    int taken;
    words = est_words_seen;
    taken = est_words_taken;
    if (est_valid === 1'b1 && est_ready === 1'b1) begin
      words = est_data[31] ? 1 : words + 1;
      taken++;
    end
    est_words_seen <= words;
    est_words_taken <= taken;
    if (est_stop_after > 0 && words == est_stop_after && est_valid === 1'b1 && est_ready === 1'b1)
      est_hold <= 1'b1;

    if (est_hold || (est_stop_after > 0 && words == est_stop_after) || (est_gated && taken >= est_granted)) begin
      est_ready_reg <= 1'b0;
    end else if (est_mode == 1) begin
      if (est_hold_left > 0) begin
        est_hold_left <= est_hold_left - 1;
        est_ready_reg <= 1'b0;
      end else if ($urandom % 8000 == 0) begin
        est_hold_left <= 1000 + $urandom % 2000;
        est_ready_reg <= 1'b0;
      end else begin
        est_ready_reg <= ($urandom % 100) >= 40;
      end
    end else begin
      est_ready_reg <= 1'b1;
    end
  end

  // EXPECTATIONS
  int record_state [RECORD_MAX];
  bit record_alt_ok [RECORD_MAX];
  bit record_exact [RECORD_MAX];     // matched by its form-0 estimate
  int record_passes_seen [RECORD_MAX];
  int first_pass_queue [RECORD_MAX];
  int first_pass_head = 0;
  int first_pass_tail = 0;
  int known_offset [RECORD_MAX];
  int truth_records = 0;

  task automatic build_expectations();
    int known_lines;
    known_lines = 0;
    for (int r = 0; r < record_count; r++) begin
      known_offset[r] = known_lines;
      if (record_known(r))
        known_lines += record_length(r);
      if (record_truth(r))
        truth_records++;
      record_alt_ok[r] = 1'b0;
      record_exact[r] = 1'b0;
      record_passes_seen[r] = 0;
      record_state[r] = record_outcome(r) <= 2 ? STATE_PENDING : STATE_NONE;
      if (r < burst_count && record_outcome(r) == 0) begin
        first_pass_queue[first_pass_tail] = r;
        first_pass_tail++;
      end
    end
  endtask

  // SYMBOL MONITOR
  bit  sym_in_pass = 1'b0;
  int  sym_slot = 0;
  int  sym_record = -1;
  int  sym_pass = 0;
  int  sym_index = 0;
  bit  slot_busy [2];
  int  slot_record [2];
  int  slot_next_pass [2];
  int  symbols_checked = 0;
  int  passes_checked = 0;
  logic        sym_valid_prev = 1'b0;
  logic        sym_ready_prev = 1'b0;
  logic [31:0] sym_data_prev = '0;
  logic        sym_last_prev = 1'b0;
  int  returning_length [$];       // passes sent and not yet returned by the stand-in
  bit  returning_open [$];         // another pass of the same burst follows
  bit  sym_returned = 1'b0;        // the open pass was returned before its last symbol left
  longint sym_returned_cycle = 0;
  int  sym_returned_index = 0;
  int  pass_unjudged = 0;
  int  pass_off_model = 0;

  // final-pass flag
  int  flags_set_checked = 0;
  int  flags_clear_checked = 0;
  int  flags_unjudged = 0;
  int  flags_off_model = 0;
  int  flags_moved = 0;
  int  flags_by_count [9][2];      // judged flags by the burst's pass count, clear and set
  int  early_returns = 0;
  int  mixed_passes = 0;           // passes started while the other slot holds another pass count
  int  pass_count_changes = 0;
  int  last_first_record = -1;

  task automatic clear_symbol_state();
    sym_in_pass = 1'b0;
    sym_record = -1;
    sym_returned = 1'b0;
    returning_length.delete();
    returning_open.delete();
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = 1'b0;
      slot_record[s] = -1;
      slot_next_pass[s] = 0;
    end
  endtask

  // Bit 31 of symbols that still wait when their pass is returned early is not
  // judged, because the slot may move on under them.
  function automatic logic [31:0] unjudged_bits();
    return sym_returned && core_cycle > sym_returned_cycle ? 32'h8000_0000 : 32'h0;
  endfunction

  always @(posedge core_clk) begin
    // sym_valid holds until taken, with sym_data and sym_last unchanged
    if (core_quiet && sym_valid_prev && !sym_ready_prev) begin
      if (sym_valid !== 1'b1)
        fail("sym_valid fell without a transfer");
      else if (((sym_data ^ sym_data_prev) & ~unjudged_bits()) !== 32'h0 || sym_last !== sym_last_prev)
        fail($sformatf("sym_data or sym_last changed while waiting for sym_ready (%h to %h)", sym_data_prev, sym_data));
      else if (sym_data[31] !== sym_data_prev[31])
        flags_moved++;
    end
    sym_valid_prev <= core_quiet ? sym_valid : 1'b0;
    sym_ready_prev <= sym_ready;
    sym_data_prev <= sym_data;
    sym_last_prev <= sym_last;

    // Returned passes leave in the order they were sent. An llr_last with
    // none outstanding belongs to the pass still at the symbol port.
    if (core_rst_n && decoder_enable && llr_valid === 1'b1 && llr_last === 1'b1) begin
      if (returning_length.size() > 0) begin
        void'(returning_length.pop_front());
        void'(returning_open.pop_front());
      end else if (sym_in_pass) begin
        // The pass counts as ended here, so its estimate may leave before its last symbols.
        sym_returned = 1'b1;
        sym_returned_cycle = core_cycle;
        sym_returned_index = sym_index;
        pass_unjudged = 0;
        pass_off_model = 0;
        early_returns++;
        if (sym_record >= 0 && slot_busy[sym_slot])
          record_passes_seen[sym_record]++;
      end
    end

    if (core_judged && core_rst_n && sym_valid === 1'b1 && sym_ready === 1'b1)
      check_symbol(sym_data, sym_last);
  end

  task automatic check_symbol(input logic [31:0] data, input logic last);
    int slot;
    int pass_number;
    int length;
    logic [31:0] expected;
    logic [31:0] mask;

    slot = int'(data[26]);
    pass_number = int'(data[29:27]);

    // start of a pass
    if (!sym_in_pass) begin
      if (!data[30])
        fail($sformatf("pass starts without its first-symbol bit (%h)", data));
      if (pass_number == 0) begin
        if (slot_busy[slot])
          fail($sformatf("slot %0d starts a burst while record %0d still has passes left", slot, slot_record[slot]));
        if (first_pass_head == first_pass_tail) begin
          fail($sformatf("first pass on slot %0d with no burst left to pair (%h)", slot, data));
          sym_record = -1;
        end else begin
          sym_record = first_pass_queue[first_pass_head];
          first_pass_head++;
        end
        slot_busy[slot] = sym_record >= 0;
        slot_record[slot] = sym_record;
        slot_next_pass[slot] = 0;
      end else begin
        if (!slot_busy[slot])
          fail($sformatf("pass %0d on slot %0d, which holds no burst", pass_number + 1, slot));
        else if (pass_number != slot_next_pass[slot])
          fail($sformatf("slot %0d sends pass %0d, expected pass %0d", slot, pass_number + 1, slot_next_pass[slot] + 1));
        sym_record = slot_busy[slot] ? slot_record[slot] : -1;
      end
      if (sym_record >= 0 && slot_busy[!slot] && slot_record[!slot] >= 0
          && record_passes(slot_record[!slot]) != record_passes(sym_record))
        mixed_passes++;
      if (sym_record >= 0 && pass_number == 0) begin
        if (last_first_record >= 0 && record_passes(last_first_record) != record_passes(sym_record))
          pass_count_changes++;
        last_first_record = sym_record;
      end
      sym_in_pass = 1'b1;
      sym_slot = slot;
      sym_pass = pass_number;
      sym_index = 0;
      pass_fault_kind = sym_record >= 0 ? pass_fault(sym_record, pass_number, pass_fault_beats) : 0;
    end else begin
      if (data[30])
        fail($sformatf("first-symbol bit inside a pass, symbol %0d of record %0d", sym_index, sym_record));
      if (slot != sym_slot)
        fail($sformatf("symbols of two passes mix, slot %0d inside a pass of slot %0d", slot, sym_slot));
    end

    // symbol against the model
    if (sym_record >= 0) begin
      length = record_length(sym_record);
      if (sym_index >= length) begin
        fail($sformatf("record %0d pass %0d runs past its %0d symbols", sym_record, sym_pass + 1, length));
      end else begin
        expected = sym_mem[record_offset(sym_record) + sym_pass * length + sym_index];
        mask = 32'h0400_0000 | unjudged_bits();
        if ((data & ~mask) !== (expected & ~mask))
          fail($sformatf("record %0d (tag %0d) pass %0d symbol %0d: sym_data %h, model %h%s",
                         sym_record, record_tag(sym_record), sym_pass + 1, sym_index, data & ~32'h0400_0000, expected,
                         data[31] !== expected[31] ? ", final-pass bit differs" : ""));
        if (mask[31]) begin
          flags_unjudged++;
          pass_unjudged++;
          if (data[31] !== expected[31]) begin
            flags_off_model++;
            pass_off_model++;
          end
        end else begin
          if (expected[31])
            flags_set_checked++;
          else
            flags_clear_checked++;
          flags_by_count[record_passes(sym_record)][expected[31]]++;
        end
        if (last !== (sym_index == length - 1))
          fail($sformatf("record %0d pass %0d symbol %0d: sym_last %b", sym_record, sym_pass + 1, sym_index, last));
      end
      symbols_checked++;
    end
    sym_index++;

    // end of a pass
    if (last) begin
      sym_in_pass = 1'b0;
      passes_checked++;
      if (sym_record >= 0 && slot_busy[slot]) begin
        if (!sym_returned)
          record_passes_seen[sym_record]++;
        slot_next_pass[slot] = pass_number + 1;
        if (slot_next_pass[slot] >= record_passes(sym_record))
          slot_busy[slot] = 1'b0;
      end
      if (sym_returned)
        $display("record %0d (tag %0d) pass %0d returned after %0d of %0d symbols: bit 31 of %0d not judged, %0d of them off the model",
                 sym_record, sym_record >= 0 ? record_tag(sym_record) : -1, sym_pass + 1, sym_returned_index, sym_index,
                 pass_unjudged, pass_off_model);
      if (!sym_returned) begin
        returning_length.push_back(sym_index);
        returning_open.push_back(sym_record >= 0 && slot_busy[slot] && pass_fault_kind == 0);
      end
      sym_returned = 1'b0;
    end
  endtask

  // KNOWN BITS
  // Where the case gives the transmitted bits, the stand-in returns them in
  // place of its own beats. The symbol on offer is placed at the falling edge,
  // from the state that the monitor left at the rising one, so that the
  // stand-in reads a settled beat when it takes the symbol.
  always @(negedge core_clk) begin
    int record;
    int index;
    record = -1;
    index = 0;
    if (sym_valid === 1'b1) begin
      if (sym_in_pass) begin
        record = sym_record;
        index = sym_index;
      end else if (sym_data[29:27] == 3'd0) begin
        if (first_pass_head != first_pass_tail)
          record = first_pass_queue[first_pass_head];
      end else if (slot_busy[sym_data[26]]) begin
        record = slot_record[sym_data[26]];
      end
    end
    if (record >= 0 && record < burst_count && record_known(record) && index < record_length(record)) begin
      beat_given <= 1'b1;
      given_beat <= known_mem[known_offset[record] + index];
    end else begin
      beat_given <= 1'b0;
    end
  end

  // LONG SYMBOL STALLS
  // The stand-in holds sym_ready low for LONG_STALL_CYCLES at symbol
  // LONG_STALL_INDEX of the final pass of every fourth burst, so that a
  // flagged symbol waits while the other slot moves on.
  localparam int LONG_STALL_CYCLES = 2500;
  localparam int LONG_STALL_INDEX = 200;

  int  long_stall_left = 0;
  int  long_stall_record = -1;
  int  long_stall_flagged = 0;      // cycles of this stall with a flagged symbol waiting
  int  long_stall_estimates = 0;
  int  long_stalls_started = 0;
  int  long_stalls_flagged = 0;     // stalls with a flagged symbol waiting almost throughout
  int  long_stall_other_estimates = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      sym_hold <= 1'b0;
      long_stall_left <= 0;
    end else if (long_stall_left > 0) begin
      if (sym_valid === 1'b1 && sym_ready === 1'b0 && sym_data[31] === 1'b1)
        long_stall_flagged <= long_stall_flagged + 1;
      long_stall_left <= long_stall_left - 1;
      if (long_stall_left == 1) begin
        sym_hold <= 1'b0;
        if (long_stall_flagged >= LONG_STALL_CYCLES - 8)
          long_stalls_flagged <= long_stalls_flagged + 1;
        long_stall_other_estimates <= long_stall_other_estimates + estimates_received - long_stall_estimates;
      end
    end else if (long_stalls && core_quiet && !est_hold && sym_in_pass && sym_record >= 0
                 && sym_record != long_stall_record && sym_record % 4 == 1
                 && sym_pass == record_passes(sym_record) - 1 && sym_index == LONG_STALL_INDEX) begin
      sym_hold <= 1'b1;
      long_stall_left <= LONG_STALL_CYCLES;
      long_stall_record <= sym_record;
      long_stall_flagged <= 0;
      long_stall_estimates <= estimates_received;
      long_stalls_started <= long_stalls_started + 1;
    end
  end

  // BACK-PRESSURE COUNTS
  int sym_wait_cycles = 0;
  int est_wait_cycles = 0;
  int desc_wait_cycles = 0;
  int smp_wait_cycles = 0;

  always @(posedge core_clk)
    if (core_quiet) begin
      if (sym_valid === 1'b1 && sym_ready === 1'b0)
        sym_wait_cycles <= sym_wait_cycles + 1;
      if (est_valid === 1'b1 && est_ready === 1'b0)
        est_wait_cycles <= est_wait_cycles + 1;
      if (desc_valid === 1'b1 && desc_ready === 1'b0)
        desc_wait_cycles <= desc_wait_cycles + 1;
    end

  always @(posedge chan_clk)
    if (chan_judged && chan_rst_n && smp_valid === 1'b1 && smp_ready === 1'b0)
      smp_wait_cycles <= smp_wait_cycles + 1;

  // LLR CREDIT CHECK
  // Credits are counted from the ports alone, independent of the stand-in's own count.
  int port_credits = 0;
  int beats_in_pass = 0;
  int credits_max_seen = 0;

  always @(posedge core_clk) begin
    int count;
    count = port_credits;
    if (!core_rst_n || !decoder_enable) begin
      count = 0;
      beats_in_pass <= 0;
    end else begin
      if (llr_valid) begin
        if (count < 1)
          fail("LLR beat sent without a credit");
        count = count - 1;
        beats_in_pass <= llr_last ? 0 : beats_in_pass + 1;
      end
      if (core_judged && llr_credit === 1'b1)
        count = count + 1;
      if (count > 8)
        fail($sformatf("block granted %0d LLR credits, more than its eight-beat queue", count));
      if (count > credits_max_seen)
        credits_max_seen <= count;
    end
    port_credits <= count;
  end

  // ESTIMATE MONITOR
  // The word count is not restarted at a reset. A cut estimate is found by the next first word.
  int   est_word_index = 0;
  logic [31:0] est_words [3];
  bit   est_cut_allowed = 1'b0;
  int   estimates_received = 0;
  int   estimates_matched = 0;
  int   estimates_alternative = 0;
  int   estimates_cut = 0;
  int   est_status_count [8];
  longint est_done_cycle [EST_LOG_MAX];
  int   est_done_count = 0;
  int   truth_checked = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      est_cut_allowed = 1'b1;
    if (core_judged && est_valid === 1'b1 && est_ready === 1'b1)
      take_estimate_word(est_data);
  end

  task automatic take_estimate_word(input logic [31:0] word);
    if (word[31]) begin
      if (est_word_index != 0) begin
        if (est_cut_allowed)
          estimates_cut++;
        else
          fail($sformatf("estimate cut short after %0d words without a reset", est_word_index));
      end
      est_words[0] = word;
      est_word_index = 1;
      est_cut_allowed = 1'b0;
    end else if (est_word_index == 0) begin
      fail($sformatf("estimate word %h without a first word", word));
    end else begin
      est_words[est_word_index] = word;
      est_word_index++;
      if (est_word_index == 3) begin
        est_word_index = 0;
        match_estimate();
      end
    end
  endtask

  function automatic bit form_equal(input int r, input int form);
    return form_word(r, form, 0) === est_words[0]
        && form_word(r, form, 1) === est_words[1]
        && form_word(r, form, 2) === est_words[2];
  endfunction

  task automatic match_estimate();
    int tag;
    int found;
    tag = int'(est_words[0][27:20]);
    estimates_received++;
    est_status_count[est_words[0][30:28]]++;
    if (est_done_count < EST_LOG_MAX) begin
      est_done_cycle[est_done_count] = core_cycle;
      est_done_count++;
    end
    found = -1;
    for (int r = 0; r < record_count && found < 0; r++)
      if (record_state[r] == STATE_PENDING && record_tag(r) == tag)
        found = r;
    if (found < 0) begin
      fail($sformatf("estimate %h %h %h has no expected record with tag %0d",
                     est_words[0], est_words[1], est_words[2], tag));
      return;
    end
    record_state[found] = STATE_MATCHED;
    order_release(found);
    if (form_equal(found, 0)) begin
      estimates_matched++;
      record_exact[found] = 1'b1;
    end else if (record_alt_ok[found] && form_word(found, 2, 0)[31] && form_equal(found, 2)) begin
      estimates_matched++;
      estimates_alternative++;
    end else begin
      fail($sformatf("record %0d (tag %0d): estimate %h %h %h, model %h %h %h", found, tag,
                     est_words[0], est_words[1], est_words[2],
                     form_word(found, 0, 0), form_word(found, 0, 1), form_word(found, 0, 2)));
    end
    if (found < burst_count && record_outcome(found) == 0 && record_faulted(found) && est_words[0][30:28] != 3'd3)
      fail($sformatf("record %0d (tag %0d) had a decoder fault, but its estimate carries status %0d", found, tag,
                     est_words[0][30:28]));
    if (found < burst_count && record_outcome(found) == 0 && form_equal(found, 0)
        && record_passes_seen[found] != record_passes(found))
      fail($sformatf("record %0d estimated after %0d of its %0d passes", found,
                     record_passes_seen[found], record_passes(found)));
    if (found < burst_count && record_truth(found))
      check_truth(found);
  endtask

  // The descriptor of a clean burst gives its true timing.
  function automatic int true_timing(input int r);
    for (int d = 0; d < desc_count; d++)
      if (int'(desc_mem[d][63:48]) == r)
        return int'($signed(desc_mem[d][34:21]));
    return 0;
  endfunction

  task automatic check_truth(input int r);
    int truth;
    int final_timing;
    int offset;
    truth = true_timing(r);
    final_timing = int'($signed(est_words[1][15:0]));
    offset = final_timing - truth;
    truth_checked++;
    $display("record %0d (tag %0d): final timing %0d, true timing %0d, %0d off", r, record_tag(r), final_timing,
             truth, offset);
    if (offset > TIMING_TRUTH_BOUND || offset < -TIMING_TRUTH_BOUND)
      fail($sformatf("record %0d (tag %0d): final timing %0d is %0d from the true timing %0d, beyond the bound of %0d",
                     r, record_tag(r), final_timing, offset, truth, TIMING_TRUTH_BOUND));
  endtask

  // DESCRIPTOR TIMING
  // A burst loaded into an idle slot asks for its first pass 20 cycles after
  // its descriptor is taken, and a slot asks for its next pass 4 cycles after
  // the last LLR beat of its previous one. In test=limits a descriptor is
  // therefore held, while one burst alone is in the block, until the only
  // pass still out, when another pass of its burst follows, is TIE_BEATS
  // beats from its end, give or take one beat in turn, so that both slots ask
  // for a pass in the same cycle.
  localparam int TIE_BEATS = 19;
  localparam int TIE_WAIT = 2000;

  int desc_held_cycles = 0;
  int desc_timed_releases = 0;

  always @(posedge core_clk) begin
    bit release_now;
    release_now = 1'b0;
    if (desc_timed && core_quiet && desc_released != desc_index && desc_in_reach(desc_index)) begin
      desc_held_cycles <= desc_held_cycles + 1;
      if (returning_length.size() == 1 && returning_open[0] && llr_valid === 1'b1 && llr_last === 1'b0
          && desc_accepted - estimates_received == 1
          && beats_in_pass == returning_length[0] - TIE_BEATS + desc_index % 3 - 1) begin
        release_now = 1'b1;
        desc_timed_releases <= desc_timed_releases + 1;
      end else if (!slot_busy[0] && !slot_busy[1] && returning_length.size() == 0) begin
        release_now = 1'b1;
      end else if (desc_held_cycles >= TIE_WAIT) begin
        release_now = 1'b1;
      end
    end
    if (release_now) begin
      desc_released <= desc_index;
      desc_held_cycles <= 0;
    end
  end

  // PROGRESS AND WATCHDOG
  longint last_progress_cycle = 0;
  int     progress_sum;
  int     progress_sum_prev = 0;

  assign progress_sum = stream_index + desc_accepted + symbols_checked + beats_sent + estimates_received;

  always @(posedge core_clk) begin
    if (progress_sum != progress_sum_prev) begin
      progress_sum_prev <= progress_sum;
      last_progress_cycle <= core_cycle;
    end else if (core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d core_clk cycles", WATCHDOG_CYCLES));
      report_missing();
      finish_run();
    end
  end

  // RESET MARKS
  int  marks_done = 0;
  int  phases_timed_out = 0;

  function automatic int mark_kind(input int m);
    return int'(mark_mem[m][41:40]);
  endfunction

  function automatic bit mark_placed(input int m);
    return mark_mem[m][42];
  endfunction

  function automatic bit mark_long(input int m);
    return mark_mem[m][43];
  endfunction

  function automatic bit mark_held(input int m);
    return mark_mem[m][44];
  endfunction

  function automatic int mark_releases(input int m);
    return int'(mark_mem[m][47:45]);
  endfunction

  function automatic int mark_second_fall(input int m);
    return int'(mark_mem[m][55:48]);
  endfunction

  function automatic int mark_desc(input int m);
    return int'(mark_mem[m][39:24]);
  endfunction

  function automatic int mark_stream(input int m);
    return int'(mark_mem[m][23:0]);
  endfunction

  // descriptors up to the next mark that holds them
  function automatic int desc_limit_from(input int m);
    for (int n = m; n < mark_count; n++)
      if (mark_kind(n) != 1)
        return mark_desc(n);
    return desc_count;
  endfunction

  function automatic int packet_start(input int index);
    for (int n = index; n >= 0; n--)
      if (stream_mem[n][31:0] == SYNC_WORD)
        return n;
    return 0;
  endfunction

  function automatic int fill_start(input int m);
    return packet_start(mark_stream(m) - 1);
  endfunction

  // A held mark starts with 3 + r bursts before the one it cuts.
  function automatic int held_start(input int m);
    int first;
    first = int'(stream_mem[mark_stream(m) - 1][47:32]) - 3 - mark_releases(m);
    for (int n = fill_start(m); n >= 0; n--)
      if (stream_mem[n][31:0] == SYNC_WORD && int'(stream_mem[n][47:32]) == first)
        return n;
    return 0;
  endfunction

  // A placed mark holds the stream at the start of its burst's packet, a
  // held mark at the start of its segment.
  function automatic int mark_hold(input int m);
    if (mark_held(m))
      return held_start(m);
    return mark_placed(m) ? fill_start(m) : mark_stream(m);
  endfunction

  // Returns the ordinal of the burst packet that ends exactly at word index, else -1.
  function automatic int burst_ending_at(input int index);
    int start;
    logic [31:0] head;
    if (index < 1)
      return -1;
    start = -1;
    for (int n = index; n >= 0 && start < 0; n--)
      if (stream_mem[n][31:0] == SYNC_WORD && n + 1 <= index)
        start = n;
    if (start < 0 || stream_mem[index][47:32] == 16'hFFFF)
      return -1;
    head = stream_mem[start + 1][31:0];
    if (head[31:30] != 2'b00)
      return -1;
    if (index == start + 1 + int'(head[17:9]))
      return int'(stream_mem[index][47:32]);
    return -1;
  endfunction

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_chan_edges(input int count);
    repeat (count) @(posedge chan_clk);
  endtask

  // Each trigger returns 1 when its event came, 0 when it timed out.
  // In test=reset_core the pass must be its burst's last, so that the reset
  // meets a flagged symbol.
  task automatic trigger_mid_pass(input int target, output bit hit);
    int waited;
    bit final_only;
    waited = 0;
    final_only = test_name == "reset_core";
    while (!(sym_in_pass && sym_index >= target && sym_index < target + 64
             && (!final_only || (sym_record >= 0 && sym_pass == record_passes(sym_record) - 1)))
           && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;
  endtask

  // k core_clk edges after the next estimate's last word, with its release in flight
  task automatic trigger_release(input int edges, output bit hit);
    int waited;
    int received_before;
    waited = 0;
    received_before = estimates_received;
    while (estimates_received == received_before && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;
    wait_core_edges(edges);
  endtask

  // Takes the first words of the next estimate and then holds est_ready low.
  task automatic trigger_mid_estimate(input int words, output bit hit);
    int waited;
    waited = 0;
    est_stop_after = words;
    while (!est_hold && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;
    wait_core_edges(1 + words);
  endtask

  // stand-in returning the LLR beats of a pass
  task automatic trigger_llr(input int beats, output bit hit);
    int waited;
    waited = 0;
    while (!(beats_in_pass >= beats && llr_valid) && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;
  endtask

  int fill_phase = 0;
  int other_phase = 0;
  int hits_fill = 0;
  int hits_mid_fill = 0;
  int hits_mid_pass = 0;
  int hits_mid_final = 0;          // mid-pass resets inside a final pass
  int hits_release = 0;
  int hits_mid_estimate = 0;
  int hits_llr = 0;
  int hits_full = 0;
  bit full_segment = 1'b0;

  // Bursts that end between the previous mark and this one
  function automatic int bursts_before_mark(input int m);
    int count;
    count = 0;
    for (int index = m > 0 ? mark_stream(m - 1) : 0; index < mark_stream(m); index++)
      if (burst_ending_at(index) >= 0)
        count++;
    return count;
  endfunction

  // With est_ready held low, waits until no symbol has left for a while, so
  // that every burst of the segment holds its buffer.
  task automatic trigger_buffers_full(output bit hit);
    int waited;
    int quiet;
    int symbols_before;
    waited = 0;
    quiet = 0;
    symbols_before = symbols_checked;
    while (!(quiet >= 1000 && est_valid === 1'b1) && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
      quiet = symbols_checked == symbols_before ? quiet + 1 : 0;
      symbols_before = symbols_checked;
    end
    hit = waited < TRIGGER_TIMEOUT;
  endtask

  task automatic run_trigger(input int m, input int kind, output int alt_record);
    int ended;
    int phase;
    bit hit;
    alt_record = -1;
    ended = burst_ending_at(mark_stream(m) - 1);

    if (full_segment) begin
      phase = other_phase;
      other_phase++;
      trigger_buffers_full(hit);
      hits_full += int'(hit);
      if (!hit)
        phases_timed_out++;
      #(0.3 + 1.7 * (phase % 4));
      return;
    end

    // k chan_clk edges after the last word of a burst, from before the fill
    // toggle flips until after the core has copied the sidecar
    if (ended >= 0 && test_name != "est_resync" && test_name != "llr_reset") begin
      phase = fill_phase;
      fill_phase++;
      while (stream_accept_edge < 0)
        @(posedge chan_clk);
      while (chan_cycle < stream_accept_edge + (phase % 8))
        @(posedge chan_clk);
      // A chan reset within two edges of the burst's last word may cut the burst after all.
      if (kind == 1 && phase % 8 <= 1)
        alt_record = ended;
      hits_fill++;
      #(0.4 + 1.3 * (phase % 8));
      return;
    end

    phase = other_phase;
    other_phase++;
    case (test_name)
      "est_resync": begin
        trigger_mid_estimate(1 + phase % 2, hit);
        hits_mid_estimate += int'(hit);
      end
      "llr_reset": begin
        trigger_llr(20 + 37 * (phase % 4), hit);
        hits_llr += int'(hit);
      end
      default:
        case (phase % 3)
          0: begin
            trigger_mid_pass(20 + 50 * ((phase / 3) % 3), hit);
            hits_mid_pass += int'(hit);
            if (hit && sym_in_pass && sym_record >= 0 && sym_pass == record_passes(sym_record) - 1)
              hits_mid_final++;
          end
          1: begin
            trigger_release(phase % 5, hit);
            hits_release += int'(hit);
          end
          default: begin
            wait_chan_edges(1 + phase % 4);
            hit = 1'b1;
          end
        endcase
    endcase
    if (!hit)
      phases_timed_out++;
    if (kind != 2 && burst_ending_at(mark_stream(m) - 1) < 0 && stream_mem[mark_stream(m) - 1][47:32] != 16'hFFFF)
      hits_mid_fill++;
    #(0.3 + 1.7 * (phase % 4));
  endtask

  // A run that never reached the events it exists for has not tested them.
  task automatic check_trigger_coverage();
    case (test_name)
      "reset_chan":
        if (hits_fill == 0 || hits_mid_fill == 0 || hits_mid_pass == 0)
          fail($sformatf("reset_chan reached %0d fill handshakes, %0d cut bursts, %0d mid-pass resets",
                         hits_fill, hits_mid_fill, hits_mid_pass));
      "reset_core":
        if (hits_fill == 0 || hits_mid_pass == 0 || hits_mid_final == 0)
          fail($sformatf("reset_core reached %0d fill handshakes and %0d mid-pass resets, %0d of them in a final pass",
                         hits_fill, hits_mid_pass, hits_mid_final));
      "stalls": begin
        if (sym_wait_cycles == 0 || est_wait_cycles == 0 || desc_wait_cycles == 0 || credit_wait_cycles == 0)
          fail($sformatf("stalls saw %0d symbol, %0d estimate, %0d descriptor and %0d LLR credit wait cycles",
                         sym_wait_cycles, est_wait_cycles, desc_wait_cycles, credit_wait_cycles));
        if (long_stalls_flagged < 2)
          fail($sformatf("stalls held a final-pass symbol through %0d long stalls of %0d started",
                         long_stalls_flagged, long_stalls_started));
      end
      "errors": begin
        if (early_returns != early_faults() || flags_unjudged == 0)
          fail($sformatf("errors returned %0d of %0d early ends while symbols of the pass waited, %0d symbols",
                         early_returns, early_faults(), flags_unjudged));
        if (est_status_count[1] == 0 || est_status_count[2] == 0 || est_status_count[3] == 0)
          fail($sformatf("errors saw %0d dropped bursts, %0d dropped descriptors and %0d decoder faults",
                         est_status_count[1], est_status_count[2], est_status_count[3]));
      end
      "reset_both":
        if (marks_done < 2)
          fail("reset_both applied fewer than two resets");
      "reset_fill": begin
        if (hits_fill < 24 || hits_full < 3)
          fail($sformatf("reset_fill reached %0d fill handshakes and %0d resets with every buffer held",
                         hits_fill, hits_full));
        if (placed_total < 11 || placed_hits != placed_total || long_total == 0 || long_whole != long_expected)
          fail($sformatf("reset_fill placed %0d of %0d last words, and filled %0d of %0d bursts inside %0d long resets",
                         placed_hits, placed_total, long_whole, long_expected, long_total));
        if (order_resets != held_marks() || order_resets < 4 || order_firsts != 15 || order_out < 3)
          fail($sformatf("reset_fill kept bursts out of index order at %0d of %0d resets with held buffers, started in buffers %b",
                         order_out, order_resets, order_firsts[3:0]));
        tally_kept_cases();
        if (ahead_total == 0 || ahead_dropped == 0 || ahead_paired == 0 || ahead_dropped + ahead_paired != ahead_total)
          fail($sformatf("reset_fill estimated %0d of %0d kept bursts whose descriptor was taken before the reset, %0d dropped and %0d paired with a copy",
                         ahead_dropped + ahead_paired, ahead_total, ahead_dropped, ahead_paired));
        if (second_total == 0 || second_reached != second_total || second_handed != 'b11111)
          fail($sformatf("reset_fill reached %0d of %0d second core resets during the hand-over, handed counts %b of 0 to 4",
                         second_reached, second_total, second_handed[4:0]));
      end
      "est_resync":
        if (estimates_cut == 0)
          fail("est_resync cut no estimate short");
      "llr_reset":
        if (hits_llr == 0)
          fail("llr_reset never reset during an LLR pass");
      "limits": begin
        if (test_mode_checks != 8 || desc_timed_releases < 6)
          fail($sformatf("limits made %0d of 8 test mode checks and timed %0d descriptors against an LLR return",
                         test_mode_checks, desc_timed_releases));
        if (mixed_passes == 0 || pass_count_changes == 0)
          fail($sformatf("limits ran %0d passes beside a burst of another pass count and changed the pass count %0d times",
                         mixed_passes, pass_count_changes));
        if (flags_by_count[1][1] == 0 || flags_by_count[8][1] == 0 || flags_by_count[8][0] == 0)
          fail($sformatf("limits checked %0d flags at a pass count of 1 and %0d set, %0d clear at 8",
                         flags_by_count[1][1], flags_by_count[8][1], flags_by_count[8][0]));
      end
      default: ;
    endcase
  endtask

  // CORE RESETS ON A RUNNING STREAM
  // A placed or long mark waits until every record that its reset would
  // remove has been estimated, and fails for any that has not, because such
  // a record would otherwise pass as removed. The stream then runs on. A
  // placed reset falls as word i - 1 is taken, so that the burst's last word
  // comes a set number of chan_clk edges after the fall.
  int placed_total = 0;
  int placed_hits = 0;
  int placed_done = 0;
  int long_total = 0;
  int long_whole = 0;              // bursts filled whole inside long resets
  int long_expected = 0;
  real core_fall_time = 0.0;

  function automatic int held_marks();
    int count;
    count = 0;
    for (int m = 0; m < mark_count; m++)
      count += int'(mark_held(m));
    return count;
  endfunction

  function automatic int removable_pending(input int number);
    int count;
    count = 0;
    for (int r = 0; r < record_count; r++)
      if (record_state[r] == STATE_PENDING && record_removable(r) == number)
        count++;
    return count;
  endfunction

  function automatic int bursts_ending_in(input int first, input int last);
    int count;
    count = 0;
    for (int index = first; index < last; index++)
      if (burst_ending_at(index) >= 0 && packet_start(index) >= first)
        count++;
    return count;
  endfunction

  task automatic trigger_on_stream(input int m, output bit hit);
    int waited;
    waited = 0;
    while (removable_pending(m + 1) > 0 && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;

    for (int r = 0; r < record_count; r++)
      if (record_state[r] == STATE_PENDING && record_removable(r) == m + 1)
        fail($sformatf("record %0d (tag %0d), due after core reset %0d, has no estimate after %0d cycles",
                       r, record_tag(r), m, TRIGGER_TIMEOUT));
    if (mark_placed(m))
      fall_at_word(m);
    else
      #(0.3 + 1.7 * (long_total % 4));
  endtask

  task automatic fall_at_word(input int m);
    stream_limit = m + 1 < mark_count ? mark_hold(m + 1) : stream_count;
    do begin
      @(posedge chan_clk);
      #(0.01);
    end while (stream_index < mark_stream(m));
    #(0.39 + 0.9 * (placed_done % 11));
  endtask

  // BUFFERS HELD AT A LONG CORE RESET
  // The bench follows the buffer of every burst in a held segment. With
  // several buffers free it takes the writer to fill the lowest, which only
  // the first four bursts from the idle block and the bursts kept through the
  // reset rely on. Every other burst of the segment waits at its first payload
  // word with all four buffers full, and takes the one that the estimate let
  // out has released.
  bit order_watch = 1'b0;
  int order_owner [4];              // record in each buffer, -1 when free
  bit order_ended [4];
  int order_free_at_claim [4];
  int order_kept [$];               // buffers of the kept bursts in fill order
  int order_freed = 0;
  int order_resets = 0;
  int order_out = 0;
  int order_firsts = 0;             // one bit for each buffer that a kept sequence started in

  function automatic bit first_payload(input int index);
    if (index < 2 || stream_mem[index][47:32] == 16'hFFFF)
      return 1'b0;
    return stream_mem[index - 2][31:0] == SYNC_WORD && stream_mem[index - 1][31:30] == 2'b00
        && stream_mem[index - 1][47:32] == stream_mem[index][47:32];
  endfunction

  function automatic int pending_before(input int ordinal);
    int count;
    count = 0;
    for (int r = 0; r < ordinal && r < record_count; r++)
      if (record_state[r] == STATE_PENDING)
        count++;
    return count;
  endfunction

  always @(posedge chan_clk)
    if (order_watch && smp_valid === 1'b1 && smp_ready === 1'b1 && chan_rst_n) begin
      if (first_payload(stream_index))
        order_claim(int'(stream_mem[stream_index][47:32]));
      if (burst_ending_at(stream_index) >= 0)
        for (int b = 0; b < 4; b++)
          if (order_owner[b] == int'(stream_mem[stream_index][47:32]))
            order_ended[b] = 1'b1;
    end

  task automatic order_claim(input int record);
    int free;
    int chosen;
    free = 0;
    chosen = -1;
    for (int b = 3; b >= 0; b--)
      if (order_owner[b] < 0) begin
        free++;
        chosen = b;
      end
    if (chosen < 0) begin
      fail($sformatf("record %0d (tag %0d) took a sample buffer while the bench counts none free",
                     record, record_tag(record)));
      return;
    end
    order_owner[chosen] = record;
    order_ended[chosen] = 1'b0;
    order_free_at_claim[chosen] = free;
    if (!core_rst_n)
      order_kept.push_back(chosen);
  endtask

  task automatic order_release(input int record);
    for (int b = 0; b < 4; b++)
      if (order_watch && order_owner[b] == record)
        order_owner[b] = -1;
  endtask

  // Bursts that ended before the fall were the core's, so their buffers are
  // free again. The one being filled is kept.
  task automatic order_fall();
    order_freed = 0;
    order_kept.delete();
    for (int b = 0; b < 4; b++)
      if (order_owner[b] >= 0 && order_ended[b]) begin
        order_owner[b] = -1;
        order_freed++;
      end
    for (int b = 0; b < 4; b++)
      if (order_owner[b] >= 0) begin
        order_kept.push_back(b);
        if (order_free_at_claim[b] != 1)
          fail($sformatf("the burst being filled at the fall found %0d buffers free, not one",
                         order_free_at_claim[b]));
      end
  endtask

  task automatic order_report(input int number);
    string buffers;
    string verdict;
    bit out;
    buffers = "";
    out = 1'b0;
    foreach (order_kept[n]) begin
      if (n > 0)
        buffers = {buffers, ", "};
      buffers = {buffers, $sformatf("%0d", order_kept[n])};
      if (n > 0 && order_kept[n] < order_kept[n - 1])
        out = 1'b1;
    end
    verdict = "in";
    if (out)
      verdict = "out of";
    $display("core reset %0d: %0d held buffers freed, kept bursts filled buffers %s, %s index order",
             number, order_freed, buffers, verdict);
    if (order_kept.size() != 4 || order_freed < 2)
      fail($sformatf("core reset %0d kept %0d bursts with %0d held buffers, expected 4 kept and at least 2 held",
                     number, order_kept.size(), order_freed));
    else
      order_firsts |= 1 << order_kept[0];
    order_resets++;
    order_out += int'(out);
    order_watch = 1'b0;
  endtask

  // From an idle block, with est_ready held low, one estimate is let out each
  // time the writer holds a first payload word, r times. The reset then falls
  // as a placed one does.
  task automatic trigger_held(input int m, output bit hit);
    int waited;
    int stalled;
    int index;
    waited = 0;
    while (pending_before(int'(stream_mem[mark_hold(m)][47:32])) > 0 && waited < TRIGGER_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    hit = waited < TRIGGER_TIMEOUT;
    wait_chan_edges(16);

    for (int b = 0; b < 4; b++)
      order_owner[b] = -1;
    order_watch = 1'b1;
    est_granted = est_words_taken;
    est_gated = 1'b1;
    stream_limit = m + 1 < mark_count ? mark_hold(m + 1) : stream_count;
    for (int n = 0; n < mark_releases(m); n++) begin
      stalled = 0;
      waited = 0;
      while (stalled < 8 && waited < TRIGGER_TIMEOUT) begin
        @(posedge chan_clk);
        #(2.0);
        waited++;
        stalled = smp_valid === 1'b1 && smp_ready === 1'b0 && first_payload(stream_index) ? stalled + 1 : 0;
      end
      index = stream_index;
      est_granted += 3;
      while (stream_index <= index && waited < TRIGGER_TIMEOUT) begin
        @(posedge chan_clk);
        waited++;
      end
      if (waited >= TRIGGER_TIMEOUT)
        hit = 1'b0;
    end
    fall_at_word(m);
  endtask

  // The last word of a placed burst must come at the edge its place gives.
  task automatic check_placed(input int m, input int last_index);
    int edges;
    int waited;
    waited = 0;
    while (stream_index <= last_index && waited < TRIGGER_TIMEOUT) begin
      @(posedge chan_clk);
      waited++;
    end
    edges = int'($floor((stream_watch_time - core_fall_time) / CHAN_PERIOD_NS)) + 1;
    placed_done++;
    if (stream_index <= last_index)
      fail($sformatf("mark %0d: the last word of the placed burst was not taken", m + 1));
    else if (edges != last_index - mark_stream(m) + 1)
      fail($sformatf("mark %0d: last word of the burst taken %0d chan_clk edges after core_rst_n fell, placed at %0d",
                     m + 1, edges, last_index - mark_stream(m) + 1));
    else
      placed_hits++;
    $display("core reset %0d: last word of a burst taken %0d chan_clk edges after the fall", m + 1, edges);
    stream_watch_index = -1;
  endtask

  // KEPT BURSTS AND A SECOND FALL
  // A placed mark may find its burst's descriptor before the mark. It is sent
  // and taken before the reset falls, and lost with the descriptor queue. A
  // long mark that falls again keeps four bursts. The stream stops after them
  // until core_rst_n has risen, fallen again n chan_clk edges after the rise
  // and risen once more, so that the kept bursts pair only after the last rise.
  bit ahead_taken [MARK_MAX];
  bit second_fall_done [MARK_MAX];
  int ahead_total = 0;
  int ahead_dropped = 0;           // dropped with status 1, no copy sent after the reset
  int ahead_paired = 0;            // paired with the copy sent after the reset
  int second_total = 0;
  int second_reached = 0;
  int second_handed = 0;           // one bit for each count of kept bursts handed to the core

  function automatic int ahead_desc(input int m);
    logic [15:0] ordinal;
    ordinal = stream_mem[mark_stream(m) - 1][47:32];
    if (ordinal == 16'hFFFF)
      return -1;
    for (int d = 0; d < mark_desc(m) && d < desc_count; d++)
      if (desc_mem[d][63:48] == ordinal)
        return d;
    return -1;
  endfunction

  function automatic bit resent_desc(input int m);
    for (int d = mark_desc(m); d < desc_count; d++)
      if (desc_mem[d][63:48] == stream_mem[mark_stream(m) - 1][47:32])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int kept_end(input int m);
    int kept;
    kept = 0;
    for (int index = mark_stream(m); index < stream_count; index++)
      if (burst_ending_at(index) >= 0) begin
        kept++;
        if (kept == KEPT_BURSTS)
          return index + 1;
      end
    return stream_count;
  endfunction

  // stream words sent while a core reset alone is low
  function automatic int reset_stream_end(input int m);
    if (mark_second_fall(m) > 0)
      return kept_end(m);
    return m + 1 < mark_count ? mark_hold(m + 1) : stream_count;
  endfunction

  // A descriptor still waiting at the fall leaves the case unreached.
  task automatic check_ahead(input int m);
    int ordinal;
    string verdict;
    ordinal = int'(stream_mem[mark_stream(m) - 1][47:32]);
    ahead_taken[m] = desc_index > ahead_desc(m);
    verdict = "taken before the fall";
    if (!ahead_taken[m])
      verdict = "not taken before the fall";
    if (resent_desc(m))
      verdict = {verdict, ", sent again after the reset"};
    $display("core reset %0d: descriptor of the kept burst (tag %0d) %s", m + 1, record_tag(ordinal), verdict);
  endtask

  // Both rises come RISE_OFFSET_NS after a chan_clk edge and the second fall
  // SECOND_FALL_OFFSET_NS after the n-th edge, so that no synchronizer samples
  // core_rst_n as it changes.
  task automatic fall_again(input int m);
    real fall_time;
    @(posedge chan_clk);
    #(RISE_OFFSET_NS);
    core_rst_n = 1'b1;
    wait_chan_edges(mark_second_fall(m));
    #(SECOND_FALL_OFFSET_NS);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    wait_chan_edges(SECOND_LOW_EDGES);
    #(RISE_OFFSET_NS);
    core_rst_n = 1'b1;
    second_fall_done[m] = 1'b1;
    $display("core reset %0d: second fall %.1f ns after chan_clk edge %0d from the rise, low for %.1f ns", m + 1,
             SECOND_FALL_OFFSET_NS, mark_second_fall(m), $realtime - fall_time);
  endtask

  // Counts the kept-burst cases whose records all gave their form-0 estimate.
  task automatic tally_kept_cases();
    int record;
    int kept;
    int handed;
    bit reached;
    string verdict;
    for (int m = 0; m < mark_count; m++) begin
      if (mark_placed(m) && ahead_desc(m) >= 0) begin
        record = int'(stream_mem[mark_stream(m) - 1][47:32]);
        ahead_total++;
        if (ahead_taken[m] && record_state[record] == STATE_MATCHED && record_exact[record]) begin
          if (record_outcome(record) == 1 && !resent_desc(m))
            ahead_dropped++;
          if (record_outcome(record) == 0 && resent_desc(m))
            ahead_paired++;
        end
      end
      if (mark_second_fall(m) > 0) begin
        second_total++;
        kept = 0;
        handed = 0;
        reached = second_fall_done[m];
        for (int index = mark_stream(m); index < kept_end(m); index++) begin
          record = burst_ending_at(index);
          if (record >= 0) begin
            kept++;
            handed += int'(record_outcome(record) != 0);
            reached &= record_state[record] == STATE_MATCHED && record_exact[record];
          end
        end
        if (reached && kept == KEPT_BURSTS) begin
          second_reached++;
          second_handed |= 1 << handed;
        end
        verdict = "not reached";
        if (reached)
          verdict = "every estimate as the model gives";
        $display("core reset %0d: second fall after edge %0d, %0d of %0d kept bursts handed to the core, %0d kept again, %s",
                 m + 1, mark_second_fall(m), handed, kept, kept - handed, verdict);
      end
    end
  endtask

  task automatic apply_mark(input int m);
    int kind;
    int alt_record;
    int number;
    int last_index;
    int stream_at_fall;
    bit hit;
    kind = mark_kind(m);
    number = m + 1;
    alt_record = -1;
    last_index = -1;

    // The last three marks of reset_fill end segments of four bursts. Estimates wait from the
    // start of such a segment, so its bursts keep every buffer.
    full_segment = test_name == "reset_fill" && m >= mark_count - 3 && bursts_before_mark(m) >= 4;
    if (full_segment)
      est_hold = 1'b1;

    stream_limit = mark_hold(m);
    if (kind != 1)
      desc_limit = mark_desc(m);
    else
      desc_limit = desc_limit_from(m);

    // reach the mark
    while (stream_index < stream_limit)
      @(posedge chan_clk);
    if (kind != 1 && !mark_held(m)) begin
      int waited;
      waited = 0;
      desc_ahead = desc_limit;
      while (desc_index < desc_limit && waited < TRIGGER_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
    end

    if (mark_placed(m) || mark_long(m)) begin
      if (mark_placed(m)) begin
        last_index = fill_start(m) + 1 + int'(stream_mem[fill_start(m) + 1][17:9]);
        stream_watch_index = last_index;
        placed_total++;
      end
      if (mark_held(m))
        trigger_held(m, hit);
      else
        trigger_on_stream(m, hit);
      if (!hit)
        phases_timed_out++;
    end else if (m == 0 && !initial_reset) begin
      #(170.3 + 0.77 * ($urandom % 64));
    end else begin
      run_trigger(m, kind, alt_record);
    end
    if (alt_record >= 0)
      record_alt_ok[alt_record] = 1'b1;

    // Reset at its minimum length, or at LONG_RESET_CYCLES for a long mark.
    // A core reset alone leaves the writer's parser, so the stream runs on.
    stream_at_fall = stream_index;
    core_fall_time = $realtime;
    if (mark_placed(m) && ahead_desc(m) >= 0)
      check_ahead(m);
    if (kind != 1) begin
      desc_skip_to = mark_desc(m);
      desc_flush = 1'b1;
      core_rst_n = 1'b0;
      if (mark_held(m))
        order_fall();
    end
    if (kind == 2)
      stream_limit = reset_stream_end(m);
    if (kind != 2)
      chan_rst_n = 1'b0;
    #(4 * CHAN_PERIOD_NS);
    chan_rst_n = 1'b1;
    if (kind != 1) begin
      if (mark_long(m)) begin
        #(LONG_RESET_CYCLES * core_period_ns - 4 * CHAN_PERIOD_NS);
        long_total++;
        long_whole += bursts_ending_in(stream_at_fall, stream_index);
        long_expected += bursts_ending_in(mark_stream(m), reset_stream_end(m));
        $display("core reset %0d: %0d bursts filled whole while it was low", number,
                 bursts_ending_in(stream_at_fall, stream_index));
      end else begin
        #(4 * CHAN_PERIOD_NS);
      end
      if (mark_second_fall(m) > 0)
        fall_again(m);
      else
        core_rst_n = 1'b1;
      core_reset_number++;
      lose_removable(number);
      @(posedge core_clk);
      desc_flush = 1'b0;
    end
    est_stop_after = 0;
    est_hold = 1'b0;
    est_gated = 1'b0;
    full_segment = 1'b0;
    if (mark_held(m))
      order_report(number);
    decoder_enable = 1'b1;
    if (last_index >= 0)
      check_placed(m, last_index);

    // continue to the next mark; the first word is offered before ready rises
    marks_done++;
    stream_limit = m + 1 < mark_count ? mark_hold(m + 1) : stream_count;
    desc_limit = desc_limit_from(m + 1);
  endtask

  task automatic lose_removable(input int number);
    clear_symbol_state();
    for (int r = 0; r < record_count; r++)
      if (record_removable(r) == number && record_state[r] == STATE_PENDING)
        record_state[r] = STATE_LOST;
    while (first_pass_head != first_pass_tail
           && record_removable(first_pass_queue[first_pass_head]) == number)
      first_pass_head++;
    for (int n = first_pass_head; n < first_pass_tail; n++)
      if (record_removable(first_pass_queue[n]) == number)
        fail($sformatf("case data: record %0d is removable by mark %0d behind a surviving burst",
                       first_pass_queue[n], number));
  endtask

  // END OF RUN
  function automatic int pending_records();
    int count;
    count = 0;
    for (int r = 0; r < record_count; r++)
      if (record_state[r] == STATE_PENDING)
        count++;
    return count;
  endfunction

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int r = 0; r < record_count; r++)
      if (record_state[r] == STATE_PENDING) begin
        if (shown < 6)
          fail($sformatf("no estimate for record %0d (tag %0d, outcome %0d, %0d of %0d passes seen)",
                         r, record_tag(r), record_outcome(r), record_passes_seen[r], record_passes(r)));
        shown++;
      end
  endtask

  bit run_finished = 1'b0;

  task automatic finish_run();
    int lost;
    if (run_finished)
      return;
    run_finished = 1'b1;
    lost = 0;
    for (int r = 0; r < record_count; r++)
      if (record_state[r] == STATE_LOST)
        lost++;
    $display("waits: %0d sym_ready, %0d est_ready, %0d desc_ready, %0d smp_ready, %0d for an LLR credit",
             sym_wait_cycles, est_wait_cycles, desc_wait_cycles, smp_wait_cycles, credit_wait_cycles);
    if (marks_done > 0) begin
      $display("resets at %0d fill handshakes, %0d cut bursts, %0d mid-pass (%0d in a final pass), %0d releases, %0d mid-estimate, %0d LLR passes, %0d buffers held, %0d timed out",
               hits_fill, hits_mid_fill, hits_mid_pass, hits_mid_final, hits_release, hits_mid_estimate, hits_llr,
               hits_full, phases_timed_out);
      $display("stream words taken in core resets %0d; last words placed %0d of %0d; bursts filled in long resets %0d of %0d",
               stream_in_core_reset, placed_hits, placed_total, long_whole, long_expected);
      if (order_resets > 0)
        $display("resets with held buffers %0d, kept bursts out of index order in %0d, started in buffers %b",
                 order_resets, order_out, order_firsts[3:0]);
      if (ahead_total + second_total > 0)
        $display("kept bursts with a descriptor taken before the reset %0d of %0d (%0d dropped, %0d paired with a copy); second falls %0d of %0d, handed counts %b",
                 ahead_dropped + ahead_paired, ahead_total, ahead_dropped, ahead_paired, second_reached, second_total,
                 second_handed[4:0]);
    end
    if (test_mode_start || desc_timed)
      $display("test mode checks %0d; descriptors timed against an LLR return %0d",
               test_mode_checks, desc_timed_releases);
    $display("final-pass flag: %0d set and %0d clear checked, %0d not judged after an early llr_last (%0d off the model, %0d changes while waiting)",
             flags_set_checked, flags_clear_checked, flags_unjudged, flags_off_model, flags_moved);
    $display("passes early %0d; passes beside another pass count %0d; pass count changes between bursts %0d",
             early_returns, mixed_passes, pass_count_changes);
    for (int count = 1; count <= 8; count++)
      if (flags_by_count[count][0] + flags_by_count[count][1] > 0)
        $display("final-pass flag at a pass count of %0d: %0d set, %0d clear", count, flags_by_count[count][1],
                 flags_by_count[count][0]);
    if (long_stalls)
      $display("long sym_ready stalls %0d, %0d with a final-pass symbol waiting throughout, %0d estimates meanwhile",
               long_stalls_started, long_stalls_flagged, long_stall_other_estimates);
    $display("estimates by status: %0d, %0d, %0d, %0d, %0d; decoder faults %0d of %0d",
             est_status_count[0], est_status_count[1], est_status_count[2], est_status_count[3],
             est_status_count[4], faults_applied, fault_count);
    $display("SUMMARY test=%s records=%0d estimates=%0d matched=%0d alternative=%0d removed_by_reset=%0d cut=%0d symbols=%0d passes=%0d beats=%0d marks=%0d errors=%0d",
             test_name, record_count, estimates_received, estimates_matched, estimates_alternative, lost,
             estimates_cut, symbols_checked, passes_checked, beats_sent, marks_done,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_throughput();
    longint span;
    int first;
    first = 4;
    if (est_done_count < first + 4) begin
      fail($sformatf("only %0d estimates, too few for a steady-state figure", est_done_count));
      return;
    end
    span = est_done_cycle[est_done_count - 1] - est_done_cycle[first - 1];
    if (test_name == "workload")
      $display("FIGURE burst_cycles %0d", span / (est_done_count - first));
    else
      $display("burst cycles %0d at a turnaround of %0d", span / (est_done_count - first), turnaround);
  endtask

  // TEST MODE START
  // With test_mode and scan_en at 1 the reset bridges are passed straight
  // through, so each reset port must reach its registers with both clocks
  // stopped. The ready outputs show the bridge outputs directly.
  task automatic expect_ports(input string when, input logic core_ready, input logic chan_ready);
    test_mode_checks++;
    if (desc_ready !== core_ready)
      fail($sformatf("test mode, %s: desc_ready is %b", when, desc_ready));
    if (smp_ready !== chan_ready)
      fail($sformatf("test mode, %s: smp_ready is %b", when, smp_ready));
    if ({llr_credit, sym_valid, est_valid} !== 3'b000)
      fail($sformatf("test mode, %s: llr_credit, sym_valid and est_valid are %b", when,
                     {llr_credit, sym_valid, est_valid}));
  endtask

  task automatic run_test_mode_start();
    scan_en = 1'b1;
    test_mode = 1'b1;
    #(20.0);

    // both resets from the start state, then again once the readies are high
    for (int round = 0; round < 2; round++) begin
      core_rst_n = 1'b0;
      chan_rst_n = 1'b0;
      #(1.0);
      expect_ports(round == 0 ? "both resets low" : "both resets low again", 1'b0, 1'b0);
      #(40.0);
      core_rst_n = 1'b1;
      chan_rst_n = 1'b1;
      #(1.0);
      expect_ports(round == 0 ? "both resets released" : "both resets released again", 1'b1, 1'b1);
      #(10.0);
    end

    // each reset alone
    core_rst_n = 1'b0;
    #(1.0);
    expect_ports("core_rst_n low alone", 1'b0, 1'b1);
    core_rst_n = 1'b1;
    #(1.0);
    expect_ports("core_rst_n released", 1'b1, 1'b1);
    chan_rst_n = 1'b0;
    #(1.0);
    expect_ports("chan_rst_n low alone", 1'b1, 1'b0);
    chan_rst_n = 1'b1;
    #(1.0);
    expect_ports("chan_rst_n released", 1'b1, 1'b1);

    // Functional mode is entered inside both resets, which then last their
    // minimum length with the clocks running.
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    #(1.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(5.0);
    clocks_held = 1'b0;
  endtask

  // MAIN SEQUENCE
  task automatic run_main();
    $timeformat(-9, 3, " ns", 0);
    read_settings();
    settings_read = 1'b1;
    if (run_finished)
      return;
    load_cases();
    if (run_finished)
      return;
    build_expectations();
    clear_symbol_state();
    for (int n = 0; n < 8; n++)
      est_status_count[n] = 0;

    if (test_mode_start)
      run_test_mode_start();

    if (initial_reset) begin
      core_rst_n = 1'b0;
      chan_rst_n = 1'b0;
      #(61.7);
      chan_rst_n = 1'b1;
      #(37.9);
      core_rst_n = 1'b1;
      core_reset_number++;
      decoder_enable = 1'b1;
    end

    desc_limit = desc_limit_from(0);
    for (int m = 0; m < mark_count; m++)
      apply_mark(m);
    stream_limit = stream_count;
    desc_limit = desc_count;

    if (test_name == "stalls")
      fork
        begin
          while (estimates_received < expected_estimates / 3)
            @(posedge core_clk);
          ready_mode = 2;
          stall_percent = 35;

          // Hold est_ready low until the block has stopped sending symbols, which it must once
          // the estimate queue and both slots are full. The stand-in stops hoarding its credits
          // here, so that the time the block takes to stop does not rest on a slow decoder.
          credit_hoard = 1'b0;
          est_hold = 1'b1;
          begin
            int quiet;
            int held;
            int symbols_before;
            quiet = 0;
            held = 0;
            symbols_before = symbols_checked;
            while (quiet < 3000 && held < 35000) begin
              @(posedge core_clk);
              held++;
              quiet = symbols_checked == symbols_before ? quiet + 1 : 0;
              symbols_before = symbols_checked;
            end
            if (quiet < 3000)
              fail("symbols kept flowing for 35,000 cycles with est_ready held low");
            else
              $display("est_ready held low for %0d cycles, the block stopped", held);
          end
          est_hold = 1'b0;
        end
      join_none

    while (!(stream_index >= stream_count && desc_index >= desc_count && pending_records() == 0))
      @(posedge core_clk);
    wait_core_edges(DRAIN_CYCLES);

    if (beats_held != 0 || port_credits != 8)
      fail($sformatf("decoder not idle at the end: %0d beats held, %0d credits held", beats_held, port_credits));
    if (sym_in_pass || slot_busy[0] || slot_busy[1])
      fail("a pass or a slot is still open at the end");
    if (first_pass_head != first_pass_tail)
      fail($sformatf("%0d bursts never sent a first pass", first_pass_tail - first_pass_head));
    if (faults_applied != fault_count)
      fail($sformatf("the stand-in applied %0d of %0d decoder faults", faults_applied, fault_count));
    if (truth_checked != truth_records)
      fail($sformatf("%0d of %0d clean bursts had their final timing judged", truth_checked, truth_records));
    if (test_name == "workload" || test_name == "slow_decoder")
      report_throughput();
    check_trigger_coverage();
    finish_run();
  endtask

  initial
    run_main();

  // CLOCK GENERATION
  initial begin
    while (!settings_read || clocks_held)
      #(0.001);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CHAN_PHASE_NS);
    if (clocks_held) begin
      while (clocks_held)
        #(0.001);
      #(CHAN_PHASE_NS);
    end
    forever #(CHAN_PERIOD_NS / 2.0) chan_clk = ~chan_clk;
  end

  // TIME LIMIT
  initial begin
    #(4_000_000.0);
    fail("simulation time limit of 4 ms reached");
    report_missing();
    finish_run();
  end

endmodule
