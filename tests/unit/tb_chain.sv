// Unit testbench of the symbol path and estimator against the arithmetic model.
module tb_chain;

    parameter int FARROW_ORDER = 3;
    localparam int HW = (FARROW_ORDER == 4) ? 19 : 16;
    localparam logic [1:0] BUFFER = 2'd2;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 core_clk = ~core_clk;

    // STIMULUS FILES

    logic [31:0] params [0:10];
    logic [31:0] words [0:447];
    logic [31:0] beats [0:447];
    logic [32:0] expect0 [0:447];
    logic [32:0] expect1 [0:447];
    logic [31:0] estimates [0:14];
    string       folder;

    // DUT SIGNALS

    logic             pass_req;
    logic             pass_ack;
    logic             pass_slot;
    logic [2:0]       pass_num;
    logic [8:0]       pass_len;
    logic             pass_mod;
    logic [1:0]       pass_pilot_sym;
    logic [5:0]       pass_pilot_sp;
    logic [7:0]       pass_rate;
    logic             slot_load;
    logic [15:0]      init_timing;
    logic [15:0]      init_phase;
    logic [3:0]       gain_timing;
    logic [2:0]       gain_phase;
    logic [1:0]       slot_ready;
    logic [1:0][15:0] slot_timing;
    logic [1:0][15:0] slot_phase;
    logic [1:0][14:0] slot_corr;
    logic [1:0][15:0] rot_cos;
    logic [1:0][15:0] rot_sin;
    logic             sym_space;
    logic             sym_issue;
    logic [3:0]       sbuf_ren;
    logic [8:0]       sbuf_raddr;
    logic [3:0][31:0] sbuf_rdata;
    logic [3:0][8:0]  soft_fill;
    logic             soft_ren;
    logic [1:0]       soft_rbuf;
    logic [8:0]       soft_raddr;
    logic [1:0]       est_src;
    logic [1:0]       est_buf;
    logic [1:0]       est_pilot_sym;
    logic             win_valid;
    logic [95:0]      win_word;
    logic             win_odd;
    logic [7:0]       win_mu;
    logic [7:0]       win_meta;
    logic             hor_valid;
    logic [7:0]       hor_meta;
    logic signed [HW-1:0] hor_yi;
    logic signed [HW-1:0] hor_yq;
    logic signed [HW-1:0] hor_dyi;
    logic signed [HW-1:0] hor_dyq;
    logic             rot_valid;
    logic [7:0]       rot_meta;
    logic signed [11:0] rot_i;
    logic signed [11:0] rot_q;
    logic signed [11:0] rot_di;
    logic signed [11:0] rot_dq;
    logic [31:0]      sym_data;
    logic             sym_last;
    logic             sym_valid;
    logic             sym_ready;
    logic [31:0]      llr_data;
    logic             llr_last;
    logic             llr_valid;
    logic             llr_credit;
    logic [3:0]       softbuf_men;
    logic [3:0]       softbuf_wen;
    logic [3:0][8:0]  softbuf_addr;
    logic [15:0]      softbuf_wdata;
    logic [3:0][15:0] softbuf_rdata;
    logic [1:0]       llr_done;
    logic [1:0]       slot_llr_err;
    logic             last_pass = 1'b0;

    // UNITS

    tsync_reader u_reader (
        .core_clk, .rst_n, .scan_en(1'b0),
        .pass_req, .pass_ack, .pass_slot, .pass_buf(BUFFER), .pass_num, .pass_len, .pass_mod,
        .pass_pilot_sym, .pass_pilot_sp, .pass_rate, .slot_timing,
        .sym_space, .sym_issue, .sbuf_ren, .sbuf_raddr, .sbuf_rdata,
        .soft_fill, .soft_ren, .soft_rbuf, .soft_raddr, .est_src, .est_buf, .est_pilot_sym,
        .win_valid, .win_word, .win_odd, .win_mu, .win_meta
    );

    tsync_interp #(.FARROW_ORDER(FARROW_ORDER)) u_interp (
        .core_clk, .rst_n, .win_valid, .win_word, .win_odd, .win_mu, .win_meta,
        .hor_valid, .hor_meta, .hor_yi, .hor_yq, .hor_dyi, .hor_dyq
    );

    tsync_derot #(.FARROW_ORDER(FARROW_ORDER)) u_derot (
        .core_clk, .rst_n, .hor_valid, .hor_meta, .hor_yi, .hor_yq, .hor_dyi, .hor_dyq,
        .rot_cos, .rot_sin, .rot_valid, .rot_meta, .rot_i, .rot_q, .rot_di, .rot_dq
    );

    // Slot 1 carries the opposite flag, so a flag taken from the wrong slot shows.
    tsync_symq u_symq (
        .core_clk, .rst_n, .sym_issue, .sym_space, .rot_valid, .rot_meta,
        .rot_i(rot_i), .rot_q(rot_q), .final_pass({!last_pass, last_pass}),
        .sym_data, .sym_last, .sym_valid, .sym_ready
    );

    tsync_softmap u_softmap (
        .core_clk, .rst_n, .llr_data, .llr_last, .llr_valid, .llr_credit,
        .pass_ack, .pass_slot, .pass_num, .pass_len, .pass_mod,
        .slot_load, .slot_load_id(1'b0), .final_pass({!last_pass, last_pass}), .soft_ren, .soft_rbuf,
        .soft_raddr, .soft_fill,
        .softbuf_men, .softbuf_wen, .softbuf_addr, .softbuf_wdata, .llr_done, .slot_llr_err
    );

    tsync_em #(.FARROW_ORDER(FARROW_ORDER)) u_em (
        .core_clk, .rst_n, .scan_en(1'b0),
        .slot_load, .slot_load_id(1'b0), .slot_init_timing(init_timing), .slot_init_phase(init_phase),
        .slot_gain_timing(gain_timing), .slot_gain_phase(gain_phase),
        .pass_ack, .pass_slot, .llr_done,
        .est_src, .est_buf, .est_pilot_sym, .softbuf_rdata,
        .rot_valid, .rot_meta, .rot_i, .rot_q, .rot_di, .rot_dq,
        .slot_ready, .slot_timing, .slot_phase, .slot_corr, .rot_cos, .rot_sin
    );

    // MEMORY MODELS

    logic [31:0] sample_mem [0:511];
    logic [15:0] soft_mem [0:3][0:511];

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < 4; b++) begin
            if (sbuf_ren[b]) begin
                sbuf_rdata[b] <= (b == int'(BUFFER)) ? sample_mem[sbuf_raddr] : 32'hxxxx_xxxx;
            end
            if (softbuf_men[b]) begin
                if (softbuf_wen[b]) begin
                    soft_mem[b][softbuf_addr[b]] <= softbuf_wdata;
                end else begin
                    softbuf_rdata[b] <= soft_mem[b][softbuf_addr[b]];
                end
            end
        end
    end

    // CHECKS

    int errors = 0;
    int cycle = 0;
    int received = 0;
    int current = 0;
    int ack_cycle = 0;
    int first_cycle = -1;
    logic [31:0] held_data;
    logic        held_valid = 1'b0;

    always_ff @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (rst_n && held_valid && !(sym_valid && sym_data == held_data)) begin
            $error("sym_valid or sym_data changed before the transfer");
        end
        held_valid <= sym_valid & ~sym_ready;
        held_data <= sym_data;
        if (rst_n && sym_valid && sym_ready) begin
            logic [32:0] want;
            want = (current == 0) ? expect0[received] : expect1[received];
            if (received == 0) begin
                first_cycle <= cycle;
            end
            if ({sym_last, sym_data} !== want) begin
                errors <= errors + 1;
                if (errors < 10) begin
                    $display("MISMATCH pass %0d symbol %0d: got %09h want %09h", current, received,
                             {sym_last, sym_data}, want);
                end
            end
            received <= received + 1;
        end
    end

    task automatic check_estimate(input int set);
        logic [31:0] want [0:4];
        logic [31:0] got [0:4];
        for (int i = 0; i < 5; i++) begin
            want[i] = estimates[5*set+i];
        end
        got[0] = {16'd0, slot_timing[0]};
        got[1] = {16'd0, slot_phase[0]};
        got[2] = {16'd0, rot_cos[0]};
        got[3] = {16'd0, rot_sin[0]};
        got[4] = {17'd0, slot_corr[0]};
        for (int i = 0; i < 5; i++) begin
            if (got[i] !== want[i]) begin
                errors = errors + 1;
                $display("MISMATCH estimate %0d field %0d: got %h want %h", set, i, got[i], want[i]);
            end
        end
    endtask

    task automatic run_pass(input int number);
        int length;
        length = int'(params[0]);
        received = 0;
        current = number;
        last_pass = number == 1;
        @(negedge core_clk);
        pass_req = 1'b1;
        pass_num = 3'(number);
        do @(posedge core_clk); while (!pass_ack);
        ack_cycle = cycle;
        @(negedge core_clk);
        pass_req = 1'b0;
        while (received < length) begin
            @(negedge core_clk);
        end
        $display("pass %0d: first symbol %0d cycles after pass_ack", number, first_cycle - ack_cycle);
    endtask

    int credits = 0;

    always @(posedge core_clk) begin
        if (llr_credit) begin
            credits <= credits + 1;
        end
    end

    task automatic send_llrs();
        int sent;
        int count;
        count = int'(params[9]);
        sent = 0;
        while (sent < count) begin
            @(negedge core_clk);
            llr_valid = 1'b0;
            if (credits > 0 && ($urandom % 4 != 0)) begin
                llr_valid = 1'b1;
                llr_data = beats[sent];
                llr_last = (sent == count - 1);
                credits--;
                sent = sent + 1;
            end
        end
        @(negedge core_clk);
        llr_valid = 1'b0;
    endtask

    always @(negedge core_clk) begin
        sym_ready <= ($urandom % 8) < 5;
    end

    // y' beyond 12 bits must come out at the derotator's limits, as often as
    // the model has it
    int saturated = 0;

    always @(posedge core_clk) begin
        if (rst_n && rot_valid) begin
            saturated <= saturated + int'(rot_di == 12'sd2047 || rot_di == -12'sd2048)
                                   + int'(rot_dq == 12'sd2047 || rot_dq == -12'sd2048);
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit/vectors";
        end
        $readmemh({folder, "/params.hex"}, params);
        $readmemh({folder, "/words.hex"}, words);
        $readmemh({folder, "/beats.hex"}, beats);
        $readmemh({folder, "/pass0.hex"}, expect0);
        $readmemh({folder, "/pass1.hex"}, expect1);
        $readmemh({folder, "/estimates.hex"}, estimates);
        if ($isunknown(params[0]) || params[0] < 32 || params[0] > 448 || $isunknown(params[10])) begin
            $display("BENCH FAIL no vectors in %s", folder);
            $finish;
        end
        for (int i = 0; i < 512; i++) begin
            sample_mem[i] = (i < int'(params[0])) ? words[i] : 32'hxxxx_xxxx;
        end

        pass_req = 1'b0;
        pass_slot = 1'b0;
        pass_num = '0;
        pass_len = params[0][8:0];
        pass_rate = params[2][7:0];
        pass_mod = params[4][0];
        pass_pilot_sp = params[5][5:0];
        pass_pilot_sym = params[6][1:0];
        slot_load = 1'b0;
        init_timing = params[1][15:0];
        init_phase = params[3][15:0];
        gain_timing = params[7][3:0];
        gain_phase = params[8][2:0];
        llr_valid = 1'b0;
        llr_last = 1'b0;
        llr_data = '0;

        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        slot_load = 1'b1;
        @(negedge core_clk);
        slot_load = 1'b0;
        @(negedge core_clk);
        while (!slot_ready[0]) @(negedge core_clk);
        check_estimate(0);

        run_pass(0);
        send_llrs();
        while (!slot_ready[0]) @(negedge core_clk);
        check_estimate(1);

        run_pass(1);
        send_llrs();
        while (!slot_ready[0]) @(negedge core_clk);
        check_estimate(2);

        if (slot_llr_err[0] != (params[9] != params[0])) begin
            errors = errors + 1;
            $display("MISMATCH slot_llr_err %b", slot_llr_err[0]);
        end
        if (saturated != int'(params[10])) begin
            errors = errors + 1;
            $display("MISMATCH %0d derivative values at the limits, model %0d", saturated, params[10]);
        end else if (saturated != 0) begin
            $display("%0d derivative values at the limits", saturated);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
