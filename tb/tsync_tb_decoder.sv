// Turbo decoder stand-in: takes symbols, returns one LLR beat per symbol against credits.
`timescale 1ns/1ps

module tsync_tb_decoder #(
  parameter real HOLD_NS = 1.0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        enable,            // low until the bench has applied a reset

  input  logic [31:0] sym_data,
  input  logic        sym_last,
  input  logic        sym_valid,
  output logic        sym_ready,

  output logic [31:0] llr_data,
  output logic        llr_last,
  output logic        llr_valid,
  input  logic        llr_credit,

  input  int          turnaround,        // core_clk cycles from sym_last taken to the first beat
  input  int          ready_mode,        // 0 always, 1 after sym_valid, 2 random stalls
  input  int          stall_percent,
  input  int          credit_delay,      // core_clk cycles before a credit pulse counts
  input  bit          hoard,             // wait for all eight credits, then send back to back
  input  int          fault_kind,        // for the pass now arriving: 0 none, 1 early llr_last, 2 extra beats
  input  int          fault_beats,
  input  bit          early_hold,        // an early llr_last goes out while the rest of its pass waits
  input  bit          hold_ready,        // sym_ready held low
  input  bit          beat_given,        // the bench gives the beat of the symbol on offer
  input  logic [31:0] given_beat,

  output int          credits,
  output int          beats_sent,
  output int          passes_taken,
  output int          passes_returned,
  output int          credit_wait_cycles,
  output int          beats_held,
  output int          faults_applied
);

  localparam int BEAT_DEPTH = 8192;
  localparam int PASS_DEPTH = 64;
  localparam int CREDIT_LINE = 64;
  localparam logic [31:0] EXTRA_BEAT = 32'h8181_8181;
  localparam int EARLY_WAIT = 400;        // cycles after an early llr_last before the rest of the pass is taken
  localparam int DROP_SPACING = 16;       // one dropped symbol taken every this many cycles

  // SYMBOL TO LLR
  function automatic logic [7:0] saturate(input int value);
    if (value > 127)
      return 8'sd127;
    if (value < -127)
      return -8'sd127;
    return value[7:0];
  endfunction

  function automatic logic [31:0] llr_beat(input logic [31:0] symbol);
    int in_phase;
    int quadrature;
    logic [31:0] beat;
    in_phase = int'($signed(symbol[11:0]));
    quadrature = int'($signed(symbol[23:12]));
    beat = '0;
    if (symbol[25]) begin
      beat[7:0] = saturate(in_phase >>> 2);
      beat[15:8] = saturate(((in_phase < 0 ? -in_phase : in_phase) - 340) >>> 2);
      beat[23:16] = saturate(quadrature >>> 2);
      beat[31:24] = saturate(((quadrature < 0 ? -quadrature : quadrature) - 340) >>> 2);
    end else begin
      beat[7:0] = saturate(in_phase >>> 2);
      beat[15:8] = saturate(quadrature >>> 2);
    end
    return beat;
  endfunction

  // STATE
  logic [31:0] beat_data [BEAT_DEPTH];
  logic        beat_last [BEAT_DEPTH];
  int          beat_head;
  int          beat_tail;
  longint      pass_end [PASS_DEPTH];
  int          pass_head;
  int          pass_tail;
  longint      cycle;
  int          pass_first;                // beat index of the first symbol of the pass now arriving
  logic [CREDIT_LINE-1:0] credit_line;
  bit          bursting;
  bit          dropping;                  // rest of a pass that ended early, taken without beats
  int          drop_pass;                 // pass index of that early end
  longint      drop_release;              // cycle from which the rest is taken, -1 until its llr_last left

  logic        ready_reg;
  logic        valid_reg;
  logic        last_reg;
  logic [31:0] data_reg;

  // Inputs of the block change one hold time after the edge, so that registers on gated clocks
  // sample the old value.
  assign #(HOLD_NS) sym_ready = ready_reg;
  assign #(HOLD_NS) llr_valid = valid_reg;
  assign #(HOLD_NS) llr_last = last_reg;
  assign #(HOLD_NS) llr_data = data_reg;

  // Everything the decoder holds is reset with core_rst_n, at the port.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n || !enable) begin
      ready_reg <= 1'b0;
      valid_reg <= 1'b0;
      last_reg <= 1'b0;
      data_reg <= '0;
      beat_head <= 0;
      beat_tail <= 0;
      pass_head <= 0;
      pass_tail <= 0;
      credits <= 0;
      cycle <= 0;
      credit_line <= '0;
      bursting <= 1'b0;
      dropping <= 1'b0;
      drop_pass <= 0;
      drop_release <= -1;
    end else begin
      int credits_next;
      int beat_tail_next;
      int pass_tail_next;
      int beat_head_next;
      int pass_head_next;
      bit send;
      bit dropping_next;
      longint drop_release_next;

      cycle <= cycle + 1;
      credits_next = credits;
      beat_tail_next = beat_tail;
      pass_tail_next = pass_tail;
      beat_head_next = beat_head;
      pass_head_next = pass_head;
      dropping_next = dropping;
      drop_release_next = drop_release;

      // credits returned by the block, seen late when a delay is set
      credit_line <= {credit_line[CREDIT_LINE-2:0], llr_credit};
      if (credit_delay == 0 ? llr_credit : credit_line[credit_delay-1])
        credits_next = credits_next + 1;

      // symbol intake
      if (sym_valid && sym_ready && dropping) begin
        if (sym_last)
          dropping_next = 1'b0;
      end else if (sym_valid && sym_ready) begin
        if (sym_data[30])
          pass_first = beat_tail;
        beat_data[beat_tail % BEAT_DEPTH] = beat_given ? given_beat : llr_beat(sym_data);
        beat_last[beat_tail % BEAT_DEPTH] = sym_last;
        beat_tail_next = beat_tail + 1;

        // With early_hold the pass ends at beat m and is returned while the
        // block still holds its remaining symbols.
        if (early_hold && !sym_last && fault_kind == 1 && fault_beats > 0
            && pass_first + fault_beats == beat_tail_next) begin
          beat_last[(beat_tail_next - 1) % BEAT_DEPTH] = 1'b1;
          faults_applied <= faults_applied + 1;
          pass_end[pass_tail % PASS_DEPTH] = cycle;
          dropping_next = 1'b1;
          drop_pass <= pass_tail;
          drop_release_next = -1;
          pass_tail_next = pass_tail + 1;
          passes_taken <= passes_taken + 1;
        end else if (sym_last) begin
          // A faulty pass ends early with llr_last, or runs past its length.
          if (fault_kind == 1 && fault_beats > 0 && pass_first + fault_beats < beat_tail_next) begin
            beat_tail_next = pass_first + fault_beats;
            beat_last[(beat_tail_next - 1) % BEAT_DEPTH] = 1'b1;
            faults_applied <= faults_applied + 1;
          end else if (fault_kind == 2 && fault_beats > 0) begin
            beat_last[(beat_tail_next - 1) % BEAT_DEPTH] = 1'b0;
            for (int n = 0; n < fault_beats; n++) begin
              beat_data[beat_tail_next % BEAT_DEPTH] = EXTRA_BEAT;
              beat_last[beat_tail_next % BEAT_DEPTH] = n == fault_beats - 1;
              beat_tail_next++;
            end
            faults_applied <= faults_applied + 1;
          end
          pass_end[pass_tail % PASS_DEPTH] = cycle;
          pass_tail_next = pass_tail + 1;
          passes_taken <= passes_taken + 1;
        end
      end

      // beat for the next cycle
      send = 1'b0;
      if (beat_head != beat_tail_next && pass_head != pass_tail_next)
        if (cycle + 1 >= pass_end[pass_head % PASS_DEPTH] + longint'(turnaround)) begin
          if (credits_next > 0 && (!hoard || bursting || credits_next >= 8))
            send = 1'b1;
          else if (credits_next == 0)
            credit_wait_cycles <= credit_wait_cycles + 1;
        end
      bursting <= send;
      if (send) begin
        data_reg <= beat_data[beat_head % BEAT_DEPTH];
        last_reg <= beat_last[beat_head % BEAT_DEPTH];
        valid_reg <= 1'b1;
        credits_next = credits_next - 1;
        beats_sent <= beats_sent + 1;
        if (beat_last[beat_head % BEAT_DEPTH]) begin
          pass_head_next = pass_head + 1;
          passes_returned <= passes_returned + 1;
          if (dropping_next && pass_head == drop_pass)
            drop_release_next = cycle + EARLY_WAIT;
        end
        beat_head_next = beat_head + 1;
      end else begin
        valid_reg <= 1'b0;
        last_reg <= 1'b0;
      end

      credits <= credits_next;
      beat_tail <= beat_tail_next;
      pass_tail <= pass_tail_next;
      beat_head <= beat_head_next;
      pass_head <= pass_head_next;
      dropping <= dropping_next;
      drop_release <= drop_release_next;

      // symbol port readiness
      if (hold_ready || (dropping_next && (drop_release_next < 0 || cycle < drop_release_next)))
        ready_reg <= 1'b0;
      else if (dropping_next)
        ready_reg <= (cycle % DROP_SPACING) == 0 && !(sym_valid && sym_ready);
      else
        case (ready_mode)
          1: ready_reg <= sym_valid && !(sym_valid && sym_ready);
          2: ready_reg <= ($urandom % 100) >= stall_percent;
          default: ready_reg <= 1'b1;
        endcase
    end
  end

  assign beats_held = beat_tail - beat_head;

  initial begin
    faults_applied = 0;
    beats_sent = 0;
    passes_taken = 0;
    passes_returned = 0;
    credit_wait_cycles = 0;
  end

endmodule
