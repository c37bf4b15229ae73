// Sample reader: window sequencing, buffer reads, capture and sample window.
module tsync_reader (
    input  logic              core_clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // pass command
    input  logic              pass_req,
    output logic              pass_ack,
    input  logic              pass_slot,
    input  logic [1:0]        pass_buf,
    input  logic [2:0]        pass_num,
    input  logic [8:0]        pass_len,
    input  logic              pass_mod,
    input  logic [1:0]        pass_pilot_sym,
    input  logic [5:0]        pass_pilot_sp,
    input  logic [7:0]        pass_rate,
    input  logic [1:0][15:0]  slot_timing,

    // symbol queue space
    input  logic              sym_space,
    output logic              sym_issue,

    // sample buffers
    output logic [3:0]        sbuf_ren,
    output logic [8:0]        sbuf_raddr,
    input  logic [3:0][31:0]  sbuf_rdata,

    // soft-symbol read
    input  logic [3:0][8:0]   soft_fill,
    output logic              soft_ren,
    output logic [1:0]        soft_rbuf,
    output logic [8:0]        soft_raddr,
    output logic [1:0]        est_src,      // 0 zero, 1 buffer, 2 pilot
    output logic [1:0]        est_buf,
    output logic [1:0]        est_pilot_sym,

    // sample window
    output logic              win_valid,
    output logic [95:0]       win_word,
    output logic              win_odd,
    output logic [7:0]        win_mu,
    output logic [7:0]        win_meta
);

    localparam logic [1:0] SRC_ZERO = 2'd0;
    localparam logic [1:0] SRC_BUFFER = 2'd1;
    localparam logic [1:0] SRC_PILOT = 2'd2;

    // PASS STATE

    logic               running;
    logic               cur_slot;
    logic [1:0]         cur_buf;
    logic [2:0]         cur_num;
    logic [8:0]         cur_len;
    logic               cur_mod;
    logic [1:0]         cur_pilot_sym;
    logic [5:0]         cur_pilot_sp;
    logic signed [7:0]  cur_rate;
    logic signed [24:0] position;        // 2^-14 sample, half a sample ahead
    logic signed [10:0] last_word;
    logic [8:0]         symbol;
    logic [5:0]         pilot_count;

    // STEP DECISION

    logic signed [10:0] top_word;
    logic signed [10:0] gap;
    logic signed [10:0] next_word;
    logic               step;
    logic               step_read;
    logic               step_symbol;
    logic               word_outside;
    logic               pilot;
    logic               first;
    logic               last;
    logic [1:0]         soft_buf;
    logic               soft_needed;

    assign top_word = 11'($signed(position[24:15])) + 11'sd1;
    assign gap = top_word - last_word;
    assign next_word = last_word + 11'sd1;
    assign step = running & sym_space;
    assign step_read = step & (gap > 11'sd0);
    assign step_symbol = step & (gap < 11'sd2);
    assign word_outside = next_word[10] | (next_word >= $signed({2'b00, cur_len}));
    assign pilot = (pilot_count == 6'd0);
    assign first = (symbol == 9'd0);
    assign last = (symbol == cur_len - 9'd1);
    assign soft_buf = {cur_slot, ~cur_num[0]};
    assign soft_needed = (cur_num != 3'd0) & ~pilot & (symbol < soft_fill[soft_buf]);

    assign pass_ack = pass_req & ~running;

    // The position is held half a sample ahead of the symbol, so that its
    // integer part is the nearest sample and the step decision stays as short
    // as with a truncated one.
    logic signed [24:0] start_position;

    assign start_position = (25'($signed(slot_timing[pass_slot])) <<< 4) + 25'sd8192;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            cur_slot <= 1'b0;
            cur_buf <= '0;
            cur_num <= '0;
            cur_len <= '0;
            cur_mod <= 1'b0;
            cur_pilot_sym <= '0;
            cur_pilot_sp <= '0;
            cur_rate <= '0;
            position <= '0;
            last_word <= '0;
            symbol <= '0;
            pilot_count <= '0;
        end else if (pass_ack) begin
            running <= 1'b1;
            cur_slot <= pass_slot;
            cur_buf <= pass_buf;
            cur_num <= pass_num;
            cur_len <= pass_len;
            cur_mod <= pass_mod;
            cur_pilot_sym <= pass_pilot_sym;
            cur_pilot_sp <= pass_pilot_sp;
            cur_rate <= pass_rate;
            position <= start_position;
            last_word <= 11'($signed(start_position[24:15])) - 11'sd2;
            symbol <= '0;
            pilot_count <= '0;
        end else begin
            if (step_read) begin
                last_word <= next_word;
            end
            if (step_symbol) begin
                position <= position + 25'sd32768 + 25'(cur_rate);
                symbol <= symbol + 9'd1;
                pilot_count <= (pilot_count == cur_pilot_sp - 6'd1) ? 6'd0 : pilot_count + 6'd1;
                if (last) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // ISSUE REGISTERS

    logic        issue_read;
    logic        issue_zero;
    logic [1:0]  issue_buf;
    logic        issue_symbol;
    logic        issue_odd;
    logic [7:0]  issue_mu;
    logic [7:0]  issue_meta;
    logic [1:0]  issue_src;
    logic [1:0]  issue_pilot_sym;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sbuf_ren <= '0;
            sbuf_raddr <= '0;
            soft_ren <= 1'b0;
            soft_rbuf <= '0;
            soft_raddr <= '0;
            sym_issue <= 1'b0;
            issue_read <= 1'b0;
            issue_zero <= 1'b0;
            issue_buf <= '0;
            issue_symbol <= 1'b0;
            issue_odd <= 1'b0;
            issue_mu <= '0;
            issue_meta <= '0;
            issue_src <= SRC_ZERO;
            issue_pilot_sym <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                sbuf_ren[b] <= step_read & ~word_outside & (cur_buf == 2'(b));
            end
            sbuf_raddr <= next_word[8:0];
            soft_ren <= step_symbol & soft_needed;
            soft_rbuf <= soft_buf;
            soft_raddr <= symbol;
            sym_issue <= step_symbol;
            issue_read <= step_read;
            issue_zero <= word_outside;
            issue_buf <= cur_buf;
            issue_symbol <= step_symbol;
            issue_odd <= position[14];
            issue_mu <= {~position[13], position[12:6]};    // signed, from the nearest sample
            issue_meta <= {last, first, cur_num, cur_slot, cur_mod, pilot};
            issue_src <= pilot ? SRC_PILOT : soft_needed ? SRC_BUFFER : SRC_ZERO;
            issue_pilot_sym <= cur_pilot_sym;
        end
    end

    // STAGE 0, SRAM READ EDGE

    logic        s0_read;
    logic        s0_zero;
    logic [1:0]  s0_buf;
    logic        s0_symbol;
    logic        s0_odd;
    logic [7:0]  s0_mu;
    logic [7:0]  s0_meta;
    logic [3:0]  s0_capture;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_read <= 1'b0;
            s0_zero <= 1'b0;
            s0_buf <= '0;
            s0_symbol <= 1'b0;
            s0_odd <= 1'b0;
            s0_mu <= '0;
            s0_meta <= '0;
            s0_capture <= '0;
            est_src <= SRC_ZERO;
            est_buf <= '0;
            est_pilot_sym <= '0;
        end else begin
            s0_read <= issue_read;
            s0_zero <= issue_zero;
            s0_buf <= issue_buf;
            s0_symbol <= issue_symbol;
            s0_odd <= issue_odd;
            s0_mu <= issue_mu;
            s0_meta <= issue_meta;
            s0_capture <= sbuf_ren;
            est_src <= issue_symbol ? issue_src : SRC_ZERO;
            est_buf <= soft_rbuf;
            est_pilot_sym <= issue_pilot_sym;
        end
    end

    // STAGE 1, CAPTURE

    // The capture registers take the SRAM outputs with no logic in front,
    // because the macro's clock-to-output leaves too little of the cycle.
    logic [3:0]       capture_clk;
    logic [3:0][31:0] capture;

    generate
        for (genvar b = 0; b < 4; b++) begin : g_capture
            tsync_cg u_cg (
                .clk     (core_clk),
                .enable  (s0_capture[b]),
                .test_en (scan_en),
                .gclk    (capture_clk[b])
            );

            logic [31:0] held;

            always_ff @(posedge capture_clk[b]) begin
                held <= sbuf_rdata[b];
            end

            assign capture[b] = held;
        end
    endgenerate

    logic        s1_read;
    logic        s1_zero;
    logic [1:0]  s1_buf;
    logic        s1_symbol;
    logic        s1_odd;
    logic [7:0]  s1_mu;
    logic [7:0]  s1_meta;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_read <= 1'b0;
            s1_zero <= 1'b0;
            s1_buf <= '0;
            s1_symbol <= 1'b0;
            s1_odd <= 1'b0;
            s1_mu <= '0;
            s1_meta <= '0;
        end else begin
            s1_read <= s0_read;
            s1_zero <= s0_zero;
            s1_buf <= s0_buf;
            s1_symbol <= s0_symbol;
            s1_odd <= s0_odd;
            s1_mu <= s0_mu;
            s1_meta <= s0_meta;
        end
    end

    // STAGE 2, WINDOW

    always_ff @(posedge core_clk) begin
        if (s1_read) begin
            win_word <= {s1_zero ? 32'd0 : capture[s1_buf], win_word[95:32]};
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid <= 1'b0;
            win_odd <= 1'b0;
            win_mu <= '0;
            win_meta <= '0;
        end else begin
            win_valid <= s1_symbol;
            win_odd <= s1_odd;
            win_mu <= s1_mu;
            win_meta <= s1_meta;
        end
    end

endmodule
