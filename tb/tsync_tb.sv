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

  localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
  localparam real CHAN_PERIOD_NS = 10.416;
  localparam real CHAN_PHASE_NS = 3.137;   // odd offset against core_clk
  localparam real HOLD_NS = 1.0;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int TRIGGER_TIMEOUT = 8000;
  localparam int ERROR_PRINT_MAX = 12;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "";
  int    turnaround = 64;
  int    ready_mode = 0;
  int    stall_percent = 0;
  int    est_mode = 0;            // 0 always ready, 1 random with long holds
  int    desc_policy = 0;         // 0 with its burst, 1 as early as the queue takes it
  int    smp_gap_percent = 0;
  int    credit_delay = 0;
  bit    credit_hoard = 1'b0;
  bit    initial_reset = 1'b1;
  bit    settings_read = 1'b0;
  bit    decoder_enable = 1'b0;

  // ERRORS
  int error_count = 0;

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
  logic [47:0] mark_mem [0:MARK_MAX-1];
  logic [47:0] fault_mem [0:FAULT_MAX-1];

  int stream_count = 0;
  int burst_count = 0;
  int extra_count = 0;
  int record_count = 0;
  int desc_count = 0;
  int sym_count = 0;
  int mark_count = 0;
  int expected_estimates = 0;
  int fault_count = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [8];
    names = '{"header.hex", "stream.hex", "desc.hex", "bursts.hex", "est.hex", "sym.hex", "resets.hex",
              "faults.hex"};
    foreach (names[n])
      if (!file_exists({case_folder, "/", names[n]})) begin
        fail($sformatf("case file %s/%s cannot be read", case_folder, names[n]));
        finish_run();
        return;
      end

    for (int n = 0; n < 16; n++)
      header[n] = 32'hFFFF_FFFF;
    $readmemh({case_folder, "/header.hex"}, header);
    if (header[0] !== 32'd2) begin
      fail($sformatf("case header format %h, expected 2", header[0]));
      finish_run();
      return;
    end
    stream_count = header[1];
    burst_count = header[2];
    extra_count = header[3];
    desc_count = header[4];
    sym_count = header[5];
    mark_count = header[6];
    expected_estimates = header[7];
    fault_count = header[10];
    record_count = burst_count + extra_count;
    if (stream_count > STREAM_MAX || desc_count > DESC_MAX || record_count > RECORD_MAX
        || sym_count > SYM_MAX || mark_count > MARK_MAX || fault_count > FAULT_MAX) begin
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

    // a short file leaves X behind, which no case may hold
    if ($isunknown(stream_mem[stream_count > 0 ? stream_count - 1 : 0])
        || $isunknown(desc_mem[desc_count > 0 ? desc_count - 1 : 0])
        || $isunknown(record_mem[record_count > 0 ? record_count - 1 : 0])
        || $isunknown(est_mem[record_count > 0 ? 9 * record_count - 1 : 0])
        || $isunknown(sym_mem[sym_count > 0 ? sym_count - 1 : 0])
        || $isunknown(mark_mem[mark_count > 0 ? mark_count - 1 : 0])
        || $isunknown(fault_mem[fault_count > 0 ? fault_count - 1 : 0])) begin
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

  // PLUSARGS
  task automatic read_settings();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
      return;
    end
    case (test_name)
      "workload", "slow_decoder", "stalls": case_folder = "tests/cases/workload";
      "reset_core", "est_resync", "llr_reset": case_folder = "tests/cases/reset_core";
      "reset_chan": case_folder = "tests/cases/reset_chan";
      "reset_both": case_folder = "tests/cases/reset_both";
      "errors": case_folder = "tests/cases/errors";
      "limits": case_folder = "tests/cases/limits";
      "reset_fill": case_folder = "tests/cases/reset_fill";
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
    end
    if (test_name == "errors")
      smp_gap_percent = 15;
    if (test_name == "reset_both")
      initial_reset = 1'b0;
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

  function automatic bit desc_may_go(input int d);
    int ordinal;
    if (d >= desc_limit || d >= desc_count)
      return 1'b0;
    if (desc_policy == 1)
      return 1'b1;
    ordinal = int'(desc_mem[d][63:48]);
    if (desc_mem[d][63:48] == 16'hFFFF)
      return 1'b1;
    return stream_ordinal_reached >= ordinal || stream_index >= stream_count;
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

  assign #(HOLD_NS) est_ready = est_ready_reg;

  always @(posedge core_clk) begin
    int words;
    words = est_words_seen;
    if (est_valid === 1'b1 && est_ready === 1'b1)
      words = est_data[31] ? 1 : words + 1;
    est_words_seen <= words;
    if (est_stop_after > 0 && words == est_stop_after && est_valid === 1'b1 && est_ready === 1'b1)
      est_hold <= 1'b1;

    if (est_hold || (est_stop_after > 0 && words == est_stop_after)) begin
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
  int record_passes_seen [RECORD_MAX];
  int first_pass_queue [RECORD_MAX];
  int first_pass_head = 0;
  int first_pass_tail = 0;

  task automatic build_expectations();
    for (int r = 0; r < record_count; r++) begin
      record_alt_ok[r] = 1'b0;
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

  task automatic clear_symbol_state();
    sym_in_pass = 1'b0;
    sym_record = -1;
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = 1'b0;
      slot_record[s] = -1;
      slot_next_pass[s] = 0;
    end
  endtask

  always @(posedge core_clk) begin
    // sym_valid holds until taken, with sym_data and sym_last unchanged
    if (core_quiet && sym_valid_prev && !sym_ready_prev) begin
      if (sym_valid !== 1'b1)
        fail("sym_valid fell without a transfer");
      else if (sym_data !== sym_data_prev || sym_last !== sym_last_prev)
        fail($sformatf("sym_data or sym_last changed while waiting for sym_ready (%h to %h)", sym_data_prev, sym_data));
    end
    sym_valid_prev <= core_quiet ? sym_valid : 1'b0;
    sym_ready_prev <= sym_ready;
    sym_data_prev <= sym_data;
    sym_last_prev <= sym_last;

    if (core_judged && core_rst_n && sym_valid === 1'b1 && sym_ready === 1'b1)
      check_symbol(sym_data, sym_last);
  end

  task automatic check_symbol(input logic [31:0] data, input logic last);
    int slot;
    int pass_number;
    int length;
    logic [31:0] expected;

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
        if ((data & ~32'h0400_0000) !== expected)
          fail($sformatf("record %0d (tag %0d) pass %0d symbol %0d: sym_data %h, model %h",
                         sym_record, record_tag(sym_record), sym_pass + 1, sym_index, data & ~32'h0400_0000, expected));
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
        record_passes_seen[sym_record]++;
        slot_next_pass[slot] = pass_number + 1;
        if (slot_next_pass[slot] >= record_passes(sym_record))
          slot_busy[slot] = 1'b0;
      end
    end
  endtask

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
    if (form_equal(found, 0)) begin
      estimates_matched++;
    end else if (record_alt_ok[found] && form_word(found, 2, 0)[31] && form_equal(found, 2)) begin
      estimates_matched++;
      estimates_alternative++;
    end else begin
      fail($sformatf("record %0d (tag %0d): estimate %h %h %h, model %h %h %h", found, tag,
                     est_words[0], est_words[1], est_words[2],
                     form_word(found, 0, 0), form_word(found, 0, 1), form_word(found, 0, 2)));
    end
    if (found < burst_count && record_outcome(found) == 0 && form_equal(found, 0)
        && record_passes_seen[found] != record_passes(found))
      fail($sformatf("record %0d estimated after %0d of its %0d passes", found,
                     record_passes_seen[found], record_passes(found)));
  endtask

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
    return int'(mark_mem[m][47:40]);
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
  task automatic trigger_mid_pass(input int target, output bit hit);
    int waited;
    waited = 0;
    while (!(sym_in_pass && sym_index >= target && sym_index < target + 64) && waited < TRIGGER_TIMEOUT) begin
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
        if (hits_fill == 0 || hits_mid_pass == 0)
          fail($sformatf("reset_core reached %0d fill handshakes and %0d mid-pass resets", hits_fill, hits_mid_pass));
      "stalls":
        if (sym_wait_cycles == 0 || est_wait_cycles == 0 || desc_wait_cycles == 0 || credit_wait_cycles == 0)
          fail($sformatf("stalls saw %0d symbol, %0d estimate, %0d descriptor and %0d LLR credit wait cycles",
                         sym_wait_cycles, est_wait_cycles, desc_wait_cycles, credit_wait_cycles));
      "reset_both":
        if (marks_done < 2)
          fail("reset_both applied fewer than two resets");
      "reset_fill":
        if (hits_fill < 24 || hits_full < 3)
          fail($sformatf("reset_fill reached %0d fill handshakes and %0d resets with every buffer held",
                         hits_fill, hits_full));
      "est_resync":
        if (estimates_cut == 0)
          fail("est_resync cut no estimate short");
      "llr_reset":
        if (hits_llr == 0)
          fail("llr_reset never reset during an LLR pass");
      default: ;
    endcase
  endtask

  task automatic apply_mark(input int m);
    int kind;
    int alt_record;
    int number;
    kind = mark_kind(m);
    number = m + 1;

    // The last three marks of reset_fill end segments of four bursts. Estimates wait from the
    // start of such a segment, so its bursts keep every buffer.
    full_segment = test_name == "reset_fill" && m >= mark_count - 3 && bursts_before_mark(m) >= 4;
    if (full_segment)
      est_hold = 1'b1;

    stream_limit = mark_stream(m);
    if (kind != 1)
      desc_limit = mark_desc(m);
    else
      desc_limit = desc_limit_from(m);

    // reach the mark
    while (stream_index < stream_limit)
      @(posedge chan_clk);
    if (kind != 1) begin
      int waited;
      waited = 0;
      while (desc_index < desc_limit && waited < TRIGGER_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
    end

    if (m == 0 && !initial_reset)
      #(170.3 + 0.77 * ($urandom % 64));
    else
      run_trigger(m, kind, alt_record);
    if (alt_record >= 0)
      record_alt_ok[alt_record] = 1'b1;

    // reset at its minimum length
    if (kind != 1) begin
      desc_skip_to = mark_desc(m);
      desc_flush = 1'b1;
      core_rst_n = 1'b0;
    end
    if (kind != 2)
      chan_rst_n = 1'b0;
    #(4 * CHAN_PERIOD_NS);
    chan_rst_n = 1'b1;
    if (kind != 1) begin
      #(4 * CHAN_PERIOD_NS);
      core_rst_n = 1'b1;
      core_reset_number++;
      lose_removable(number);
      @(posedge core_clk);
      desc_flush = 1'b0;
    end
    est_stop_after = 0;
    est_hold = 1'b0;
    full_segment = 1'b0;
    decoder_enable = 1'b1;

    // continue to the next mark; the first word is offered before ready rises
    marks_done++;
    stream_limit = m + 1 < mark_count ? mark_stream(m + 1) : stream_count;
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
    if (marks_done > 0)
      $display("resets at %0d fill handshakes, %0d cut bursts, %0d mid-pass, %0d releases, %0d mid-estimate, %0d LLR passes, %0d buffers held, %0d timed out",
               hits_fill, hits_mid_fill, hits_mid_pass, hits_release, hits_mid_estimate, hits_llr, hits_full,
               phases_timed_out);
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
    if (test_name == "workload" || test_name == "slow_decoder")
      report_throughput();
    check_trigger_coverage();
    finish_run();
  endtask

  initial
    run_main();

  // CLOCK GENERATION
  initial begin
    while (!settings_read)
      #(0.001);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CHAN_PHASE_NS);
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
