// Unit testbench of the pass scheduler with both slots asking for a pass in the same cycle.
module tb_sched;

    localparam int LOAD_CYCLES = 21;        // slot load to cosine and sine ready, as in the block
    localparam int RETURN_CYCLES = 60;      // pass end to the last LLR beat written
    localparam int BURSTS = 6;
    localparam int TIMEOUT_CYCLES = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    // DUT SIGNALS

    logic [47:0]      desc_data = '0;
    logic             desc_valid = 1'b0;
    logic             desc_ready;
    logic [31:0]      est_data;
    logic             est_valid;
    logic             est_ready = 1'b1;
    logic [3:0]       fill_toggle = '0;
    logic [3:0][7:0]  side_tag = '0;
    logic [3:0][3:0]  side_carrier = '0;
    logic [3:0][8:0]  side_length = '0;
    logic [3:0][7:0]  side_discards = '0;
    logic [3:0][10:0] side_global = '0;
    logic [3:0][16:0] side_settings = '0;
    logic [3:0]       release_toggle;
    logic             pass_req;
    logic             pass_ack = 1'b0;
    logic             pass_slot;
    logic [1:0]       pass_buf;
    logic [2:0]       pass_num;
    logic [8:0]       pass_len;
    logic             pass_mod;
    logic [1:0]       pass_pilot_sym;
    logic [5:0]       pass_pilot_sp;
    logic [7:0]       pass_rate;
    logic             slot_load;
    logic             slot_load_id;
    logic [15:0]      slot_init_timing;
    logic [15:0]      slot_init_phase;
    logic [3:0]       slot_gain_timing;
    logic [2:0]       slot_gain_phase;
    logic [1:0]       slot_ready = 2'b11;
    logic [1:0][15:0] slot_timing;
    logic [1:0][15:0] slot_phase;
    logic [1:0][14:0] slot_corr;
    logic [1:0]       slot_llr_err = 2'b00;
    logic [1:0]       final_pass;

    tsync_sched dut (
        .clk, .rst_n, .scan_en(1'b0),
        .desc_data, .desc_valid, .desc_ready,
        .est_data, .est_valid, .est_ready,
        .fill_toggle, .side_tag, .side_carrier, .side_length, .side_discards, .side_global,
        .side_settings, .release_toggle,
        .pass_req, .pass_ack, .pass_slot, .pass_buf, .pass_num, .pass_len, .pass_mod,
        .pass_pilot_sym, .pass_pilot_sp, .pass_rate,
        .slot_load, .slot_load_id, .slot_init_timing, .slot_init_phase, .slot_gain_timing,
        .slot_gain_phase,
        .slot_ready, .slot_timing, .slot_phase, .slot_corr, .slot_llr_err, .final_pass
    );

    // BURSTS

    // Burst b carries tag 20 + b and fills buffer b mod 4.
    int burst_length [BURSTS] = '{64, 48, 32, 40, 36, 56};
    int burst_passes [BURSTS] = '{2, 3, 2, 3, 2, 2};

    function automatic logic [16:0] burst_settings(input int b);
        return {8'(b * 9 - 20), 6'(4 + b), 2'(b), 1'(b % 2)};
    endfunction

    function automatic logic [10:0] burst_global(input int b);
        return {3'd1, 4'd4, 4'(burst_passes[b])};
    endfunction

    int errors = 0;
    longint cycle = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 12) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // WRITER STAND-IN

    // The sidecar is set before the toggle flips and held until the buffer is
    // used again, as the writer does.
    task automatic fill(input int b);
        int buffer;
        buffer = b % 4;
        @(negedge clk);
        side_tag[buffer] = 8'(20 + b);
        side_carrier[buffer] = 4'(b);
        side_length[buffer] = 9'(burst_length[b]);
        side_discards[buffer] = 8'(b);
        side_global[buffer] = burst_global(b);
        side_settings[buffer] = burst_settings(b);
        repeat (2) @(negedge clk);
        fill_toggle[buffer] = ~fill_toggle[buffer];
    endtask

    task automatic send_descriptor(input int b);
        @(negedge clk);
        desc_data = {1'b0, 12'(100 * b), 14'(b * 300 - 700), 9'(burst_length[b]), 4'(b), 8'(20 + b)};
        desc_valid = 1'b1;
        do @(posedge clk); while (!desc_ready);
        @(negedge clk);
        desc_valid = 1'b0;
    endtask

    // ESTIMATOR STAND-IN

    // slot_ready falls in the cycle after slot_load or pass_ack and rises at
    // ready_at. A slot held by the scenario rises only when it is released.
    longint ready_at [2] = '{-1, -1};
    bit     held [2] = '{1'b0, 1'b0};
    int     slot_burst [2] = '{-1, -1};
    int     slot_passes [2] = '{0, 0};
    int     next_pair = 0;
    int     burst_slot [BURSTS];

    assign slot_timing[0] = 16'h1234;
    assign slot_timing[1] = 16'hE567;
    assign slot_phase[0] = 16'h2345;
    assign slot_phase[1] = 16'h89AB;
    assign slot_corr[0] = 15'h0456;
    assign slot_corr[1] = 15'h7654;

    for (genvar s = 0; s < 2; s++) begin : g_estimator
        always @(posedge clk) begin
            if (rst_n && slot_load && slot_load_id == 1'(s)) begin
                slot_ready[s] <= 1'b0;
                ready_at[s] = cycle + LOAD_CYCLES;
            end else if (rst_n && pass_req && pass_ack && pass_slot == 1'(s)) begin
                slot_ready[s] <= 1'b0;
                ready_at[s] = held[s] ? -1 : cycle + pass_len + RETURN_CYCLES;
            end else if (ready_at[s] >= 0 && cycle >= ready_at[s]) begin
                slot_ready[s] <= 1'b1;
                ready_at[s] = -1;
            end
        end
    end

    // READER STAND-IN

    // A command is taken only when the previous pass has been read, so a
    // request can wait for pass_ack.
    longint reader_free = 0;

    always @(negedge clk) begin
        pass_ack <= rst_n && pass_req && cycle >= reader_free;
    end

    // PASS CHECKS

    int     passes_issued = 0;
    logic   req_prev = 1'b0;
    logic [31:0] fields_prev;
    logic [31:0] fields;

    assign fields = {pass_slot, pass_buf, pass_num, pass_len, pass_mod, pass_pilot_sym, pass_pilot_sp, pass_rate};

    always @(posedge clk) begin
        if (rst_n && req_prev && pass_req && fields !== fields_prev) begin
            fail("pass fields changed while the request waited");
        end
        req_prev <= pass_req && !pass_ack;
        fields_prev <= fields;

        if (rst_n && pass_req && pass_ack) begin
            int s;
            int b;
            s = int'(pass_slot);
            b = slot_burst[s];
            passes_issued++;
            reader_free = cycle + pass_len + 3;
            if (b < 0) begin
                fail($sformatf("pass for slot %0d, which holds no burst", s));
            end else begin
                if (pass_buf != 2'(b % 4))
                    fail($sformatf("slot %0d pass reads buffer %0d, its burst is in %0d", s, pass_buf, b % 4));
                if (pass_num != 3'(slot_passes[s]))
                    fail($sformatf("slot %0d pass number %0d, expected %0d", s, pass_num, slot_passes[s]));
                if (pass_len != 9'(burst_length[b]))
                    fail($sformatf("slot %0d pass length %0d, expected %0d", s, pass_len, burst_length[b]));
                if ({pass_rate, pass_pilot_sp, pass_pilot_sym, pass_mod} != burst_settings(b))
                    fail($sformatf("slot %0d pass settings %h, expected %h", s,
                                   {pass_rate, pass_pilot_sp, pass_pilot_sym, pass_mod}, burst_settings(b)));
                if (slot_passes[s] >= burst_passes[b])
                    fail($sformatf("slot %0d asks for pass %0d of a burst of %0d", s, slot_passes[s] + 1,
                                   burst_passes[b]));
                slot_passes[s]++;
            end
        end

        if (rst_n && slot_load) begin
            int s;
            s = int'(slot_load_id);
            if (slot_burst[s] >= 0 && slot_passes[s] != burst_passes[slot_burst[s]])
                fail($sformatf("slot %0d loaded while its burst has passes left", s));
            slot_burst[s] = next_pair;
            slot_passes[s] = 0;
            burst_slot[next_pair] = s;
            next_pair++;
        end
    end

    // FINAL-PASS FLAG

    // From pass_ack until the slot's LLRs are back, the flag must show
    // whether the pass out is the burst's last.
    bit pass_out [2] = '{1'b0, 1'b0};
    int flag_checks [2] = '{0, 0};

    always @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (!rst_n || slot_ready[s]) begin
                pass_out[s] = 1'b0;
            end
        end
        if (rst_n && pass_req && pass_ack)
            pass_out[int'(pass_slot)] = 1'b1;
    end

    // checked between edges, once the scheduler and the counts above have settled
    always @(negedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (pass_out[s] && slot_burst[s] >= 0) begin
                bit last;
                last = slot_passes[s] == burst_passes[slot_burst[s]];
                flag_checks[int'(last)]++;
                if (final_pass[s] !== last)
                    fail($sformatf("slot %0d final_pass %b during pass %0d of %0d", s, final_pass[s],
                                   slot_passes[s], burst_passes[slot_burst[s]]));
            end
        end
    end

    // SIMULTANEOUS REQUESTS

    // Both slots waiting with slot_ready high in one cycle is the case under
    // test. The interface leaves the order of the two passes free, so either
    // may go first, but the other must be the next pass issued, with its own
    // fields.
    int ties_seen = 0;
    int tie_winner [$];
    int tie_pending = 0;
    int tie_first = -1;
    longint tie_cycle = 0;

    always @(posedge clk) begin
        if (rst_n && dut.candidate == 2'b11 && !dut.pass_req_q && tie_pending == 0) begin
            ties_seen++;
            tie_pending = 2;
            tie_first = -1;
            tie_cycle = cycle;
        end else if (rst_n && tie_pending > 0 && pass_req && pass_ack) begin
            if (tie_pending == 2) begin
                tie_first = int'(pass_slot);
                tie_winner.push_back(tie_first);
                $display("both slots asked at cycle %0d: slot %0d went first", tie_cycle, tie_first);
            end else if (int'(pass_slot) == tie_first) begin
                fail($sformatf("slot %0d issued twice after both slots asked", tie_first));
            end
            tie_pending--;
        end
        if (rst_n && tie_pending > 0 && cycle > tie_cycle + 200) begin
            fail($sformatf("%0d of the two passes not issued within 200 cycles after both slots asked at %0d",
                           tie_pending, tie_cycle));
            tie_pending = 0;
        end
    end

    // ESTIMATES

    int   est_word = 0;
    int   est_burst = -1;
    int   estimates = 0;
    bit   estimated [BURSTS];

    always @(posedge clk) begin
        if (rst_n && est_valid && est_ready) begin
            int s;
            s = est_burst >= 0 ? burst_slot[est_burst] : 0;
            if (est_word == 0) begin
                est_burst = int'(est_data[27:20]) - 20;
                if (!est_data[31] || est_burst < 0 || est_burst >= BURSTS) begin
                    fail($sformatf("estimate word %h is no first word of a known burst", est_data));
                    est_burst = -1;
                end else begin
                    if (estimated[est_burst])
                        fail($sformatf("burst %0d estimated twice", est_burst));
                    estimated[est_burst] = 1'b1;
                    if (est_data[30:28] != 3'd0 || est_data[7:4] != 4'(burst_passes[est_burst])
                        || est_data[19:16] != 4'(est_burst) || est_data[15:8] != 8'(est_burst))
                        fail($sformatf("burst %0d estimate word 0 %h", est_burst, est_data));
                end
            end else if (est_burst >= 0 && est_word == 1 && est_data != {16'd0, slot_timing[s]}) begin
                fail($sformatf("burst %0d estimate word 1 %h, slot %0d timing %h", est_burst, est_data, s,
                               slot_timing[s]));
            end else if (est_burst >= 0 && est_word == 2 && est_data != {1'b0, slot_corr[s], slot_phase[s]}) begin
                fail($sformatf("burst %0d estimate word 2 %h, slot %0d", est_burst, est_data, s));
            end
            est_word = (est_word + 1) % 3;
            if (est_word == 0) begin
                estimates++;
            end
        end
    end

    // SCENARIO

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_for(input string what, input int slot, input int passes);
        longint start;
        start = cycle;
        while (slot_passes[slot] < passes || slot_burst[slot] < 0) begin
            @(posedge clk);
            if (cycle > start + TIMEOUT_CYCLES) begin
                fail($sformatf("time-out waiting for %s", what));
                finish();
            end
        end
    endtask

    task automatic wait_estimates(input int count);
        longint start;
        start = cycle;
        while (estimates < count) begin
            @(posedge clk);
            if (cycle > start + TIMEOUT_CYCLES) begin
                fail($sformatf("time-out waiting for estimate %0d", count));
                finish();
            end
        end
    endtask

    // Holds the waiting slot's LLRs back, loads the idle slot with burst b,
    // and lets the waiting slot's LLRs complete one cycle before the load
    // completes. The loaded slot waits for its first pass since the load, and
    // the other takes one cycle to return to waiting, so both ask for a pass
    // in the same cycle.
    task automatic tie(input int waiting, input int b, input int done_before);
        longint start;
        start = cycle;
        while (!(slot_ready[waiting] == 1'b0 && ready_at[waiting] < 0)) begin
            @(posedge clk);
            if (cycle > start + TIMEOUT_CYCLES) begin
                fail($sformatf("time-out waiting for slot %0d to hold a pass", waiting));
                finish();
            end
        end
        wait_estimates(done_before);
        wait_cycles(5);
        send_descriptor(b);
        while (!(slot_load && slot_load_id == 1'(!waiting))) @(posedge clk);
        @(posedge clk);
        held[waiting] = 1'b0;
        ready_at[waiting] = ready_at[!waiting] - 1;
    endtask

    task automatic finish();
        int winners [2];
        winners = '{0, 0};
        foreach (tie_winner[n]) winners[tie_winner[n]]++;
        $display("passes issued %0d, estimates %0d, simultaneous requests %0d (slot 0 first %0d, slot 1 first %0d)",
                 passes_issued, estimates, ties_seen, winners[0], winners[1]);
        $display("final_pass checked in %0d cycles of earlier passes and %0d of final passes", flag_checks[0],
                 flag_checks[1]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // bursts 0 and 1 pair into slots 0 and 1, burst 2 waits for its descriptor
        fill(0);
        fill(1);
        fill(2);
        send_descriptor(0);
        send_descriptor(1);

        // slot 1 holds its second pass while slot 0 finishes, then slot 0
        // takes burst 2 against slot 1's third pass
        wait_for("the first pass of slot 1", 1, 1);
        held[1] = 1'b1;
        tie(1, 2, 1);
        held[0] = 1'b1;

        // slot 0 holds the first pass of burst 2 while slot 1 finishes, then
        // slot 1 takes burst 3 against slot 0's second pass
        fill(3);
        tie(0, 3, 2);
        held[1] = 1'b1;

        // slot 1 holds the first pass of burst 3 while slot 0 finishes, then
        // slot 0 takes burst 4, in the released buffer 0, against it
        fill(4);
        tie(1, 4, 3);

        fill(5);
        send_descriptor(5);
        wait_estimates(BURSTS);
        wait_cycles(50);

        if (flag_checks[0] == 0 || flag_checks[1] == 0)
            fail($sformatf("final_pass checked in %0d cycles of earlier passes and %0d of final passes",
                           flag_checks[0], flag_checks[1]));
        if (ties_seen < 3)
            fail($sformatf("both slots asked in the same cycle %0d times, the scenario makes 3", ties_seen));
        if (passes_issued != 14)
            fail($sformatf("%0d passes issued, the bursts have 14", passes_issued));
        if (fill_toggle != release_toggle)
            fail($sformatf("buffers filled %b, released %b", fill_toggle, release_toggle));
        finish();
    end

    initial begin
        #2ms;
        fail("simulation time limit");
        finish();
    end

endmodule
