// Pass scheduler: pairs full buffers with descriptors and runs their passes.
module tsync_sched (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [47:0]       desc_data,
    input  logic              desc_valid,
    output logic              desc_ready,

    output logic [31:0]       est_data,
    output logic              est_valid,
    input  logic              est_ready,

    input  logic [3:0]        fill_toggle,      // chan_clk
    input  logic [3:0][7:0]   side_tag,         // chan_clk, qualified by fill_toggle
    input  logic [3:0][3:0]   side_carrier,
    input  logic [3:0][8:0]   side_length,
    input  logic [3:0][7:0]   side_discards,
    input  logic [3:0][10:0]  side_global,
    input  logic [3:0][16:0]  side_settings,
    output logic [3:0]        release_toggle,

    output logic              pass_req,
    input  logic              pass_ack,
    output logic              pass_slot,
    output logic [1:0]        pass_buf,
    output logic [2:0]        pass_num,
    output logic [8:0]        pass_len,
    output logic              pass_mod,
    output logic [1:0]        pass_pilot_sym,
    output logic [5:0]        pass_pilot_sp,
    output logic [7:0]        pass_rate,

    output logic              slot_load,
    output logic              slot_load_id,
    output logic [15:0]       slot_init_timing,
    output logic [15:0]       slot_init_phase,
    output logic [3:0]        slot_gain_timing,
    output logic [2:0]        slot_gain_phase,

    input  logic [1:0]        slot_ready,
    input  logic [1:0][15:0]  slot_timing,
    input  logic [1:0][15:0]  slot_phase,
    input  logic [1:0][14:0]  slot_corr,
    input  logic [1:0]        slot_llr_err,

    output logic [1:0]        final_pass        // per slot: the pass now issued is the burst's last
);

    typedef enum logic [1:0] {
        SLOT_IDLE,
        SLOT_WAIT,
        SLOT_BUSY,
        SLOT_DONE
    } slot_state_t;

    // FULL BUFFERS

    logic [3:0] fill_sync;
    logic [3:0] fill_seen_q;
    logic [3:0] flip;
    logic [3:0] take;

    logic [7:0]  info_tag      [4];
    logic [3:0]  info_carrier  [4];
    logic [8:0]  info_length   [4];
    logic [7:0]  info_discards [4];
    logic [10:0] info_global   [4];
    logic [16:0] info_settings [4];

    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_fill
        tsync_sync u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (fill_toggle[buffer]),
            .q     (fill_sync[buffer])
        );

        assign flip[buffer] = fill_sync[buffer] != fill_seen_q[buffer];
    end

    // Fills end many cycles apart, but two flips seen in one cycle are still
    // taken one after the other so that neither is lost.
    always_comb begin
        take = 4'd0;
        for (int buffer = 3; buffer >= 0; buffer--) begin
            if (flip[buffer]) begin
                take = 4'(1 << buffer);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_seen_q <= 4'd0;
        end else begin
            fill_seen_q <= fill_seen_q ^ take;
        end
    end

    // The sidecar is copied only in the cycle its synchronized toggle shows
    // the flip, when the writer holds it stable.
    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_info
        logic        info_clk;
        logic [7:0]  tag_q;
        logic [3:0]  carrier_q;
        logic [8:0]  length_q;
        logic [7:0]  discards_q;
        logic [10:0] global_q;
        logic [16:0] settings_q;

        // open during reset so that the reset value is loaded in simulation
        tsync_cg u_cg (
            .clk     (clk),
            .enable  (take[buffer] || !rst_n),
            .test_en (scan_en),
            .gclk    (info_clk)
        );

        always_ff @(posedge info_clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_q <= 8'd0;
                carrier_q <= 4'd0;
                length_q <= 9'd0;
                discards_q <= 8'd0;
                global_q <= 11'd0;
                settings_q <= 17'd0;
            end else begin
                tag_q <= side_tag[buffer];
                carrier_q <= side_carrier[buffer];
                length_q <= side_length[buffer];
                discards_q <= side_discards[buffer];
                global_q <= side_global[buffer];
                settings_q <= side_settings[buffer];
            end
        end

        assign info_tag[buffer] = tag_q;
        assign info_carrier[buffer] = carrier_q;
        assign info_length[buffer] = length_q;
        assign info_discards[buffer] = discards_q;
        assign info_global[buffer] = global_q;
        assign info_settings[buffer] = settings_q;
    end

    // FILL ORDER

    logic [1:0] order_q [4];
    logic [1:0] order_write_q;
    logic [1:0] order_read_q;
    logic [2:0] order_count_q;
    logic [1:0] take_buf;
    logic       burst_valid;
    logic [1:0] burst_buf;
    logic       burst_pop;

    always_comb begin
        take_buf = 2'd0;
        for (int buffer = 0; buffer < 4; buffer++) begin
            if (take[buffer]) begin
                take_buf = 2'(buffer);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                order_q[index] <= 2'd0;
            end
            order_write_q <= 2'd0;
            order_read_q <= 2'd0;
            order_count_q <= 3'd0;
        end else begin
            if (take != 4'd0) begin
                order_q[order_write_q] <= take_buf;
                order_write_q <= order_write_q + 2'd1;
            end
            if (burst_pop) begin
                order_read_q <= order_read_q + 2'd1;
            end
            if (take != 4'd0 && !burst_pop) begin
                order_count_q <= order_count_q + 3'd1;
            end else if (burst_pop && take == 4'd0) begin
                order_count_q <= order_count_q - 3'd1;
            end
        end
    end

    assign burst_valid = order_count_q != 3'd0;
    assign burst_buf = order_q[order_read_q];

    // DESCRIPTOR QUEUE

    logic [46:0] desc_head;
    logic        desc_head_valid;
    logic        desc_pop;

    tsync_descq u_descq (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_data   (desc_data[46:0]),
        .in_valid  (desc_valid),
        .in_ready  (desc_ready),
        .out_data  (desc_head),
        .out_valid (desc_head_valid),
        .out_pop   (desc_pop)
    );

    logic [7:0]  desc_tag;
    logic [3:0]  desc_carrier;
    logic [8:0]  desc_length;
    logic [13:0] desc_timing;
    logic [11:0] desc_phase;

    assign desc_tag = desc_head[7:0];
    assign desc_carrier = desc_head[11:8];
    assign desc_length = desc_head[20:12];
    assign desc_timing = desc_head[34:21];
    assign desc_phase = desc_head[46:35];

    // PAIRING

    logic [7:0] tag_distance;
    logic       both_valid;
    logic       tags_equal;
    logic       burst_older;
    logic       desc_older;

    assign both_valid = burst_valid && desc_head_valid;
    assign tag_distance = desc_tag - info_tag[burst_buf];
    assign tags_equal = both_valid && tag_distance == 8'd0;

    // A distance of exactly 128 has bit 7 set, so it drops the descriptor.
    assign burst_older = both_valid && tag_distance != 8'd0 && !tag_distance[7];
    assign desc_older = both_valid && tag_distance[7];

    slot_state_t slot_state_q [2];
    logic [1:0]  slot_buf_q [2];
    logic [3:0]  slot_issued_q [2];
    logic [1:0]  slot_mismatch_q;
    logic        older_q;
    logic [1:0]  all_issued;

    logic [1:0]  slot_idle;
    logic [1:0]  slot_done;
    logic        pair;
    logic        pair_slot;

    assign slot_idle[0] = slot_state_q[0] == SLOT_IDLE;
    assign slot_idle[1] = slot_state_q[1] == SLOT_IDLE;
    assign slot_done[0] = slot_state_q[0] == SLOT_DONE;
    assign slot_done[1] = slot_state_q[1] == SLOT_DONE;

    assign pair = tags_equal && slot_idle != 2'b00;
    assign pair_slot = !slot_idle[0];

    // ESTIMATE SOURCES

    logic est_room;
    logic finish;
    logic finish_slot;
    logic drop_burst;
    logic drop_desc;

    assign finish = est_room && slot_done != 2'b00;
    assign finish_slot = slot_done[older_q] ? older_q : !older_q;
    assign drop_burst = est_room && !finish && burst_older;
    assign drop_desc = est_room && !finish && desc_older;

    assign burst_pop = pair || drop_burst;
    assign desc_pop = pair || drop_desc;

    // PASS ISSUE

    logic       pass_req_q;
    logic       pass_slot_q;
    logic [1:0] candidate;
    logic       issue;
    logic       issue_slot;
    logic [1:0] issue_buf;
    logic       pass_taken;

    logic [1:0] first_pending;
    logic [1:0] held_back;

    assign first_pending[0] = !slot_idle[0] && slot_issued_q[0] == 4'd0;
    assign first_pending[1] = !slot_idle[1] && slot_issued_q[1] == 4'd0;

    // The estimator may finish loading the younger slot first, so a first
    // pass also waits for the older burst's first pass.
    assign held_back[0] = first_pending == 2'b11 && older_q;
    assign held_back[1] = first_pending == 2'b11 && !older_q;

    assign candidate[0] = slot_state_q[0] == SLOT_WAIT && slot_ready[0] && !held_back[0];
    assign candidate[1] = slot_state_q[1] == SLOT_WAIT && slot_ready[1] && !held_back[1];

    // Both slots ready: the burst that was paired first goes first.
    assign issue = !pass_req_q && candidate != 2'b00;
    assign issue_slot = (candidate == 2'b11) ? older_q : candidate[1];
    assign issue_buf = slot_buf_q[issue_slot];
    assign pass_taken = pass_req_q && pass_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_req_q <= 1'b0;
            pass_slot_q <= 1'b0;
            pass_buf <= 2'd0;
            pass_num <= 3'd0;
            pass_len <= 9'd0;
            pass_mod <= 1'b0;
            pass_pilot_sym <= 2'd0;
            pass_pilot_sp <= 6'd0;
            pass_rate <= 8'd0;
        end else if (issue) begin
            pass_req_q <= 1'b1;
            pass_slot_q <= issue_slot;
            pass_buf <= issue_buf;
            pass_num <= slot_issued_q[issue_slot][2:0];
            pass_len <= info_length[issue_buf];
            pass_mod <= info_settings[issue_buf][0];
            pass_pilot_sym <= info_settings[issue_buf][2:1];
            pass_pilot_sp <= info_settings[issue_buf][8:3];
            pass_rate <= info_settings[issue_buf][16:9];
        end else if (pass_taken) begin
            pass_req_q <= 1'b0;
        end
    end

    assign pass_req = pass_req_q;
    assign pass_slot = pass_slot_q;

    // SLOTS

    // A slot's count and pass count stay put while symbols of its current
    // pass wait, since its next pass is issued only after that pass's LLRs.
    assign all_issued[0] = slot_issued_q[0] == info_global[slot_buf_q[0]][3:0];
    assign all_issued[1] = slot_issued_q[1] == info_global[slot_buf_q[1]][3:0];
    assign final_pass = all_issued;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slot_state_q[slot] <= SLOT_IDLE;
                slot_buf_q[slot] <= 2'd0;
                slot_issued_q[slot] <= 4'd0;
                slot_mismatch_q[slot] <= 1'b0;
            end else begin
                case (slot_state_q[slot])
                    SLOT_IDLE: begin
                        if (pair && pair_slot == 1'(slot)) begin
                            slot_state_q[slot] <= SLOT_BUSY;
                            slot_buf_q[slot] <= burst_buf;
                            slot_issued_q[slot] <= 4'd0;
                            slot_mismatch_q[slot] <= desc_length != info_length[burst_buf]
                                                  || desc_carrier != info_carrier[burst_buf];
                        end
                    end

                    SLOT_WAIT: begin
                        if (pass_taken && pass_slot_q == 1'(slot)) begin
                            slot_state_q[slot] <= SLOT_BUSY;
                            slot_issued_q[slot] <= slot_issued_q[slot] + 4'd1;
                        end
                    end

                    // A new burst starts here, so that no pass is requested
                    // before the estimator has seen slot_load and lowered
                    // slot_ready. After pass_ack slot_ready is low from the
                    // next cycle on.
                    SLOT_BUSY: begin
                        if (slot_ready[slot]) begin
                            if (all_issued[slot]) begin
                                slot_state_q[slot] <= SLOT_DONE;
                            end else begin
                                slot_state_q[slot] <= SLOT_WAIT;
                            end
                        end
                    end

                    default: begin
                        if (finish && finish_slot == 1'(slot)) begin
                            slot_state_q[slot] <= SLOT_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_q <= 1'b0;
        end else if (pair) begin
            older_q <= slot_idle[!pair_slot] ? pair_slot : !pair_slot;
        end
    end

    // SLOT LOAD

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_load <= 1'b0;
            slot_load_id <= 1'b0;
            slot_init_timing <= 16'd0;
            slot_init_phase <= 16'd0;
            slot_gain_timing <= 4'd0;
            slot_gain_phase <= 3'd0;
        end else begin
            slot_load <= pair;
            if (pair) begin
                slot_load_id <= pair_slot;
                slot_init_timing <= {{2{desc_timing[13]}}, desc_timing};
                slot_init_phase <= {desc_phase, 4'd0};
                slot_gain_timing <= info_global[burst_buf][7:4];
                slot_gain_phase <= info_global[burst_buf][10:8];
            end
        end
    end

    // ESTIMATE QUEUE

    logic [2:0]  push_status;
    logic [7:0]  push_tag;
    logic [3:0]  push_carrier;
    logic [7:0]  push_discards;
    logic [3:0]  push_passes;
    logic [15:0] push_timing;
    logic [14:0] push_corr;
    logic [15:0] push_phase;
    logic        push_release;
    logic [1:0]  push_buf;
    logic [1:0]  finish_buf;

    assign finish_buf = slot_buf_q[finish_slot];

    always_comb begin
        push_status = 3'd0;
        push_tag = info_tag[burst_buf];
        push_carrier = info_carrier[burst_buf];
        push_discards = info_discards[burst_buf];
        push_passes = 4'd0;
        push_timing = 16'd0;
        push_corr = 15'd0;
        push_phase = 16'd0;
        push_release = 1'b1;
        push_buf = burst_buf;

        if (finish) begin
            if (slot_llr_err[finish_slot]) begin
                push_status = 3'd3;
            end else if (slot_mismatch_q[finish_slot]) begin
                push_status = 3'd4;
            end
            push_tag = info_tag[finish_buf];
            push_carrier = info_carrier[finish_buf];
            push_discards = info_discards[finish_buf];
            push_passes = info_global[finish_buf][3:0];
            push_timing = slot_timing[finish_slot];
            push_corr = slot_corr[finish_slot];
            push_phase = slot_phase[finish_slot];
            push_buf = finish_buf;
        end else if (drop_desc) begin
            push_status = 3'd2;
            push_tag = desc_tag;
            push_carrier = desc_carrier;
            push_discards = 8'd0;
            push_timing = {{2{desc_timing[13]}}, desc_timing};
            push_phase = {desc_phase, 4'd0};
            push_release = 1'b0;
        end else begin
            push_status = 3'd1;
        end
    end

    logic       release_pulse;
    logic [1:0] release_buf;

    tsync_estq u_estq (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push          (finish || drop_burst || drop_desc),
        .push_status   (push_status),
        .push_tag      (push_tag),
        .push_carrier  (push_carrier),
        .push_discards (push_discards),
        .push_passes   (push_passes),
        .push_timing   (push_timing),
        .push_corr     (push_corr),
        .push_phase    (push_phase),
        .push_release  (push_release),
        .push_buf      (push_buf),
        .room          (est_room),
        .est_data      (est_data),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .release_pulse (release_pulse),
        .release_buf   (release_buf)
    );

    // BUFFER RELEASE

    logic [3:0] release_toggle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_toggle_q <= 4'd0;
        end else if (release_pulse) begin
            release_toggle_q[release_buf] <= !release_toggle_q[release_buf];
        end
    end

    assign release_toggle = release_toggle_q;

endmodule
