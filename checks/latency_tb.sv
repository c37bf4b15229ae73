// Symbol latency of the data path, from the sample buffer read to the decoder port.
module latency_tb;

    parameter int FARROW_ORDER = 2;
    parameter int LIMIT = 13;            // core_clk cycles, with sym_ready high
    parameter int EXTRA_STAGES = 0;      // registers added after the queue, for the check's own failing run

    localparam int HW = (FARROW_ORDER == 2) ? 14 : (FARROW_ORDER == 3) ? 16 : 19;
    localparam logic [1:0] BUFFER = 2'd1;

    logic core_clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 core_clk = ~core_clk;

    // SIGNALS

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
    logic [31:0]      queue_data;
    logic             queue_last;
    logic             queue_valid;
    logic             queue_ready;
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

    // DATA PATH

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

    tsync_symq u_symq (
        .core_clk, .rst_n, .sym_issue, .sym_space, .rot_valid, .rot_meta,
        .rot_i(rot_i), .rot_q(rot_q), .final_pass(2'b00), .sym_data(queue_data), .sym_last(queue_last),
        .sym_valid(queue_valid), .sym_ready(queue_ready)
    );

    tsync_softmap u_softmap (
        .core_clk, .rst_n, .llr_data, .llr_last, .llr_valid, .llr_credit,
        .pass_ack, .pass_slot, .pass_num, .pass_len, .pass_mod,
        .slot_load, .slot_load_id(1'b0), .final_pass(2'b00), .soft_ren, .soft_rbuf, .soft_raddr, .soft_fill,
        .softbuf_men, .softbuf_wen, .softbuf_addr, .softbuf_wdata, .llr_done, .slot_llr_err
    );

    tsync_em #(.FARROW_ORDER(FARROW_ORDER)) u_em (
        .core_clk, .rst_n, .scan_en(1'b0),
        .slot_load, .slot_load_id(1'b0), .slot_init_timing(init_timing), .slot_init_phase(init_phase),
        .slot_gain_timing(4'd4), .slot_gain_phase(3'd1),
        .pass_ack, .pass_slot, .llr_done,
        .est_src, .est_buf, .est_pilot_sym, .softbuf_rdata,
        .rot_valid, .rot_meta, .rot_i, .rot_q, .rot_di, .rot_dq,
        .slot_ready, .slot_timing, .slot_phase, .slot_corr, .rot_cos, .rot_sin
    );

    // DECODER PORT
    // sym_ready is held high. EXTRA_STAGES delays the port behind the queue.

    logic [31:0] sym_data;
    logic        sym_valid;
    logic        sym_ready = 1'b1;

    generate
        if (EXTRA_STAGES == 0) begin : g_direct
            assign sym_data = queue_data;
            assign sym_valid = queue_valid;
            assign queue_ready = sym_ready;
        end else begin : g_delayed
            logic [EXTRA_STAGES-1:0][32:0] stages;
            always_ff @(posedge core_clk) begin
                stages <= {stages[EXTRA_STAGES-2:0], {queue_valid, queue_data}};
            end
            assign {sym_valid, sym_data} = stages[EXTRA_STAGES-1];
            assign queue_ready = 1'b1;
        end
    endgenerate

    // MEMORY MODELS

    logic [31:0] sample_mem [0:511];
    logic [15:0] soft_mem [0:3][0:511];

    always_ff @(posedge core_clk) begin
        for (int b = 0; b < 4; b++) begin
            if (sbuf_ren[b]) begin
                sbuf_rdata[b] <= sample_mem[sbuf_raddr];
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

    // LATENCY
    // Counted in rising edges, from the edge at which the buffer takes the
    // pass's first read enable to the first edge at which sym_valid is high.
    // The reader drops the enable for a word outside the burst, so the count
    // starts at its first read slot, which carries the enable whenever that
    // word lies inside the burst.

    logic read_slot;

    assign read_slot = u_reader.issue_read;

    int  cycle = 0;
    int  read_cycle = -1;
    int  measured = 0;
    int  worst = 0;
    int  errors = 0;
    logic waiting = 1'b0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (pass_ack) begin
            waiting <= 1'b1;
            read_cycle <= -1;
        end
        if (waiting && read_cycle < 0 && read_slot) begin
            read_cycle <= cycle;
        end
        if (waiting && read_cycle >= 0 && sym_valid) begin
            waiting <= 1'b0;
            measured <= measured + 1;
            worst <= (cycle - read_cycle > worst) ? cycle - read_cycle : worst;
            $display("pass %0d: first symbol %0d cycles after the first read slot", measured, cycle - read_cycle);
            assert (sym_data[30])
            else begin
                $error("the first symbol after the read does not carry the first-symbol flag");
                errors++;
            end
            assert (cycle - read_cycle <= LIMIT)
            else begin
                $error("symbol latency %0d cycles exceeds %0d", cycle - read_cycle, LIMIT);
                errors++;
            end
        end
        if (waiting && read_cycle >= 0 && cycle - read_cycle > LIMIT + 8) begin
            $error("no symbol %0d cycles after the first read", cycle - read_cycle);
            errors++;
            waiting <= 1'b0;
        end
    end

    // PASSES

    int credits = 0;

    always @(posedge core_clk) begin
        if (llr_credit) begin
            credits <= credits + 1;
        end
    end

    task automatic send_llrs(input int count);
        int sent;
        sent = 0;
        while (sent < count) begin
            @(negedge core_clk);
            llr_valid = 1'b0;
            if (credits > 0) begin
                llr_valid = 1'b1;
                llr_data = $urandom;
                llr_last = (sent == count - 1);
                credits--;
                sent++;
            end
        end
        @(negedge core_clk);
        llr_valid = 1'b0;
    endtask

    task automatic wait_slot();
        int timeout;
        timeout = 0;
        @(negedge core_clk);
        while (!slot_ready[0]) begin
            @(negedge core_clk);
            timeout++;
            if (timeout > 5000) begin
                $error("slot 0 never became ready");
                $finish;
            end
        end
    endtask

    task automatic run_burst(input int length, input int timing, input logic modulation, input int passes);
        for (int i = 0; i < 512; i++) begin
            sample_mem[i] = $urandom;
        end
        pass_len = 9'(length);
        pass_mod = modulation;
        init_timing = 16'(timing);
        init_phase = 16'($urandom);
        @(negedge core_clk);
        slot_load = 1'b1;
        @(negedge core_clk);
        slot_load = 1'b0;
        wait_slot();
        for (int number = 0; number < passes; number++) begin
            pass_num = 3'(number);
            pass_req = 1'b1;
            do @(posedge core_clk); while (!pass_ack);
            @(negedge core_clk);
            pass_req = 1'b0;
            send_llrs(length);
            wait_slot();
        end
    endtask

    initial begin
        pass_req = 1'b0;
        pass_slot = 1'b0;
        pass_num = '0;
        pass_len = 9'd32;
        pass_mod = 1'b0;
        pass_pilot_sp = 6'd16;
        pass_pilot_sym = 2'd0;
        pass_rate = 8'd0;
        slot_load = 1'b0;
        init_timing = '0;
        init_phase = '0;
        llr_valid = 1'b0;
        llr_last = 1'b0;
        llr_data = '0;

        repeat (3) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);

        // lengths, timing at the clamp limits and at zero, both modulations
        run_burst(448, 0, 1'b0, 2);
        run_burst(32, 8191, 1'b1, 2);
        run_burst(448, -8192, 1'b0, 2);
        pass_rate = 8'sd127;
        run_burst(100, 3000, 1'b1, 1);
        pass_rate = -8'sd128;
        run_burst(33, -3000, 1'b0, 1);

        if (measured != 8) begin
            $error("%0d passes measured, 8 expected", measured);
            errors++;
        end
        $display("FIGURE symbol_latency_cycles %0d", worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
