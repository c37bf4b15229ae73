// Soft mapper: LLR beats to soft symbol means in the soft-symbol buffers.
module tsync_softmap (
    input  logic              core_clk,
    input  logic              rst_n,

    // decoder LLR port
    input  logic [31:0]       llr_data,
    input  logic              llr_last,
    input  logic              llr_valid,
    output logic              llr_credit,

    // passes in the order sent
    input  logic              pass_ack,
    input  logic              pass_slot,
    input  logic [2:0]        pass_num,
    input  logic [8:0]        pass_len,
    input  logic              pass_mod,
    input  logic              slot_load,
    input  logic              slot_load_id,
    input  logic [1:0]        final_pass,       // per slot, from the scheduler

    // estimator reads
    input  logic              soft_ren,
    input  logic [1:0]        soft_rbuf,
    input  logic [8:0]        soft_raddr,
    output logic [3:0][8:0]   soft_fill,

    // soft-symbol buffers
    output logic [3:0]        softbuf_men,
    output logic [3:0]        softbuf_wen,
    output logic [3:0][8:0]   softbuf_addr,
    output logic [15:0]       softbuf_wdata,

    // pass completion
    output logic [1:0]        llr_done,
    output logic [1:0]        slot_llr_err
);

    localparam int QUEUE = 8;
    localparam int PASSES = 4;

    // BEAT QUEUE

    logic [32:0] beat [0:QUEUE-1];
    logic [2:0]  beat_head;
    logic [2:0]  beat_tail;
    logic [3:0]  beat_count;
    logic        beat_push;
    logic        beat_pop;

    // A beat sent without a credit finds the queue full and is dropped.
    assign beat_push = llr_valid & (beat_count != 4'(QUEUE));

    always_ff @(posedge core_clk) begin
        if (beat_push) begin
            beat[beat_tail] <= {llr_last, llr_data};
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_head <= '0;
            beat_tail <= '0;
            beat_count <= '0;
        end else begin
            if (beat_push) begin
                beat_tail <= beat_tail + 3'd1;
            end
            if (beat_pop) begin
                beat_head <= beat_head + 3'd1;
            end
            if (beat_push & ~beat_pop) begin
                beat_count <= beat_count + 4'd1;
            end else if (beat_pop & ~beat_push) begin
                beat_count <= beat_count - 4'd1;
            end
        end
    end

    // CREDITS

    // Eight credits are owed after reset, then one for every beat taken.
    logic [3:0] owed;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            owed <= 4'(QUEUE);
            llr_credit <= 1'b0;
        end else begin
            owed <= owed - 4'(owed != 4'd0) + 4'(beat_pop);
            llr_credit <= (owed != 4'd0);
        end
    end

    // PASS QUEUE

    // Each slot has at most a final pass and the next burst's first pass
    // outstanding, so four entries suffice.
    logic [1:0]  generation;
    logic [12:0] pass_entry [0:PASSES-1];
    logic [1:0]  pass_head;
    logic [1:0]  pass_tail;
    logic [2:0]  pass_count;
    logic        pass_pop;

    always_ff @(posedge core_clk) begin
        if (pass_ack) begin
            pass_entry[pass_tail] <= {generation[pass_slot], pass_mod, pass_len,
                                      pass_num[0], pass_slot};
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_head <= '0;
            pass_tail <= '0;
            pass_count <= '0;
            generation <= '0;
        end else begin
            if (pass_ack) begin
                pass_tail <= pass_tail + 2'd1;
            end
            if (pass_pop) begin
                pass_head <= pass_head + 2'd1;
            end
            if (pass_ack & ~pass_pop) begin
                pass_count <= pass_count + 3'd1;
            end else if (pass_pop & ~pass_ack) begin
                pass_count <= pass_count - 3'd1;
            end
            if (slot_load) begin
                generation[slot_load_id] <= ~generation[slot_load_id];
            end
        end
    end

    // MAPPING

    logic [12:0]        cur_pass;
    logic               cur_slot;
    logic               cur_parity;
    logic [8:0]         cur_len;
    logic               cur_mod;
    logic               cur_generation;
    logic [31:0]        cur_beat;
    logic               cur_last;
    logic [8:0]         index;
    logic               in_pass;
    logic               write;
    logic               store;
    logic signed [7:0]  llr [0:3];
    logic signed [5:0]  clip [0:3];
    logic signed [7:0]  soft_i;
    logic signed [7:0]  soft_q;

    assign cur_pass = pass_entry[pass_head];
    assign {cur_generation, cur_mod, cur_len, cur_parity, cur_slot} = cur_pass;
    assign {cur_last, cur_beat} = beat[beat_head];
    assign beat_pop = (beat_count != 4'd0);
    assign pass_pop = beat_pop & cur_last & (pass_count != 3'd0);
    assign in_pass = (pass_count != 3'd0) & (index < cur_len);
    assign write = beat_pop & in_pass;

    // A burst's final pass writes soft symbols that no pass reads, and its
    // beats are only counted. The slot's flag holds from pass_ack until the
    // slot is loaded again, which comes after the pass's last beat.
    assign store = write & ~final_pass[cur_slot];

    // Clip each LLR to +-16 as a linear stand-in for tanh(LLR / 2).
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            llr[i] = cur_beat[8*i +: 8];
            if (llr[i] > 8'sd16) begin
                clip[i] = 6'sd16;
            end else if (llr[i] < -8'sd16) begin
                clip[i] = -6'sd16;
            end else begin
                clip[i] = llr[i][5:0];
            end
        end
    end

    // QPSK places the full-confidence mean at 96. 16QAM multiplies the sign
    // mean by 2 plus the level mean, giving levels 32 and 96.
    logic signed [11:0] qam_i;
    logic signed [11:0] qam_q;

    assign qam_i = 12'(clip[0]) * (12'sd32 + 12'(clip[1])) + 12'sd4;
    assign qam_q = 12'(clip[2]) * (12'sd32 + 12'(clip[3])) + 12'sd4;

    always_comb begin
        if (cur_mod) begin
            soft_i = qam_i[10:3];
            soft_q = qam_q[10:3];
        end else begin
            soft_i = 8'(clip[0]) * 8'sd6;
            soft_q = 8'(clip[1]) * 8'sd6;
        end
    end

    // BEAT INDEX AND PASS END

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= '0;
            llr_done <= '0;
            slot_llr_err <= '0;
        end else begin
            llr_done <= '0;
            if (beat_pop) begin
                if (cur_last) begin
                    index <= '0;
                end else if (index != 9'h1ff) begin
                    index <= index + 9'd1;
                end
            end
            if (pass_pop) begin
                llr_done[cur_slot] <= 1'b1;
                if ((index != cur_len - 9'd1) & (cur_generation == generation[cur_slot])) begin
                    slot_llr_err[cur_slot] <= 1'b1;
                end
            end
            if (slot_load) begin
                slot_llr_err[slot_load_id] <= 1'b0;
            end
        end
    end

    // WRITE REGISTER

    logic        wr_en;
    logic [1:0]  wr_buf;
    logic [8:0]  wr_addr;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_buf <= '0;
            wr_addr <= '0;
            softbuf_wdata <= '0;
            soft_fill <= '0;
        end else begin
            wr_en <= store;
            if (store) begin
                wr_buf <= {cur_slot, cur_parity};
                wr_addr <= index;
                softbuf_wdata <= {soft_q, soft_i};
            end
            if (write) begin
                soft_fill[{cur_slot, cur_parity}] <= index + 9'd1;
            end
        end
    end

    // BUFFER PORTS

    // A buffer is never written and read in one cycle, as the pass order
    // guarantees. Should both be asked for, the write is kept.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            softbuf_wen[b] = wr_en & (wr_buf == 2'(b));
            softbuf_men[b] = softbuf_wen[b] | (soft_ren & (soft_rbuf == 2'(b)));
            softbuf_addr[b] = softbuf_wen[b] ? wr_addr : soft_raddr;
        end
    end

endmodule
