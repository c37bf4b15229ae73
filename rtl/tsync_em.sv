// EM estimator: soft-symbol correlation and the timing and phase update of each slot.
module tsync_em #(
    parameter int FARROW_ORDER = 2
) (
    input  logic              core_clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // slot load
    input  logic              slot_load,
    input  logic              slot_load_id,
    input  logic [15:0]       slot_init_timing,
    input  logic [15:0]       slot_init_phase,
    input  logic [3:0]        slot_gain_timing,
    input  logic [2:0]        slot_gain_phase,

    // pass start and LLR completion
    input  logic              pass_ack,
    input  logic              pass_slot,
    input  logic [1:0]        llr_done,

    // soft symbols
    input  logic [1:0]        est_src,
    input  logic [1:0]        est_buf,
    input  logic [1:0]        est_pilot_sym,
    input  logic [3:0][15:0]  softbuf_rdata,

    // derotated symbols
    input  logic              rot_valid,
    input  logic [7:0]        rot_meta,
    input  logic signed [11:0] rot_i,
    input  logic signed [11:0] rot_q,
    input  logic signed [11:0] rot_di,
    input  logic signed [11:0] rot_dq,

    // slot state
    output logic [1:0]        slot_ready,
    output logic [1:0][15:0]  slot_timing,
    output logic [1:0][15:0]  slot_phase,
    output logic [1:0][14:0]  slot_corr,
    output logic [1:0][15:0]  rot_cos,
    output logic [1:0][15:0]  rot_sin
);

    localparam int DELAY = FARROW_ORDER + 3;
    localparam logic signed [7:0] LEVEL = 8'sd96;
    localparam logic signed [19:0] X0 = 20'sd53063;   // cosine amplitude times 4 over the CORDIC gain
    localparam int AW = 29;
    localparam int EW = 24;

    // SOFT-SYMBOL CAPTURE

    logic [3:0]       soft_clk;
    logic [3:0][15:0] soft_held;

    generate
        for (genvar b = 0; b < 4; b++) begin : g_capture
            logic [15:0] held;

            tsync_cg u_cg (
                .clk     (core_clk),
                .enable  ((est_src == 2'd1) & (est_buf == 2'(b))),
                .test_en (scan_en),
                .gclk    (soft_clk[b])
            );

            always_ff @(posedge soft_clk[b]) begin
                held <= softbuf_rdata[b];
            end

            assign soft_held[b] = held;
        end
    endgenerate

    logic [1:0] src_d;
    logic [1:0] buf_d;
    logic [1:0] pilot_sym_d;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            src_d <= '0;
            buf_d <= '0;
            pilot_sym_d <= '0;
        end else begin
            src_d <= est_src;
            buf_d <= est_buf;
            pilot_sym_d <= est_pilot_sym;
        end
    end

    // SOFT-SYMBOL SELECT AND DELAY

    logic [15:0] soft_pipe [0:DELAY];

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s <= DELAY; s++) begin
                soft_pipe[s] <= '0;
            end
        end else begin
            case (src_d)
                2'd1: soft_pipe[0] <= soft_held[buf_d];
                2'd2: soft_pipe[0] <= {pilot_sym_d[1] ? -LEVEL : LEVEL, pilot_sym_d[0] ? -LEVEL : LEVEL};
                default: soft_pipe[0] <= '0;
            endcase
            for (int s = 1; s <= DELAY; s++) begin
                soft_pipe[s] <= soft_pipe[s-1];
            end
        end
    end

    // CORRELATOR PRODUCTS

    logic signed [7:0]  soft_i;
    logic signed [7:0]  soft_q;

    assign soft_i = soft_pipe[DELAY][7:0];
    assign soft_q = soft_pipe[DELAY][15:8];

    logic signed [19:0] soft_i_i;
    logic signed [19:0] soft_q_q;
    logic signed [19:0] soft_i_q;
    logic signed [19:0] soft_q_i;
    logic signed [19:0] soft_i_di;
    logic signed [19:0] soft_q_dq;
    logic signed [15:0] soft_i_sq;
    logic signed [15:0] soft_q_sq;

    assign soft_i_i = soft_i * rot_i;
    assign soft_q_q = soft_q * rot_q;
    assign soft_i_q = soft_i * rot_q;
    assign soft_q_i = soft_q * rot_i;
    assign soft_i_di = soft_i * rot_di;
    assign soft_q_dq = soft_q * rot_dq;
    assign soft_i_sq = soft_i * soft_i;
    assign soft_q_sq = soft_q * soft_q;

    logic               prod_valid;
    logic               prod_first;
    logic               prod_last;
    logic               prod_slot;
    logic signed [20:0] prod_real;
    logic signed [20:0] prod_imag;
    logic signed [20:0] prod_timing;
    logic [15:0]        prod_energy;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            prod_valid <= 1'b0;
            prod_first <= 1'b0;
            prod_last <= 1'b0;
            prod_slot <= 1'b0;
            prod_real <= '0;
            prod_imag <= '0;
            prod_timing <= '0;
            prod_energy <= '0;
        end else begin
            prod_valid <= rot_valid;
            prod_first <= rot_meta[6];
            prod_last <= rot_meta[7];
            prod_slot <= rot_meta[2];
            prod_real <= 21'(soft_i_i) + 21'(soft_q_q);
            prod_imag <= 21'(soft_i_q) - 21'(soft_q_i);
            prod_timing <= 21'(soft_i_di) + 21'(soft_q_dq);
            prod_energy <= $unsigned(soft_i_sq) + $unsigned(soft_q_sq);
        end
    end

    // ACCUMULATORS

    logic signed [AW-1:0] acc_real;
    logic signed [AW-1:0] acc_imag;
    logic signed [AW-1:0] acc_timing;
    logic [EW-1:0]        acc_energy;
    logic signed [AW-1:0] next_real;
    logic signed [AW-1:0] next_imag;
    logic signed [AW-1:0] next_timing;
    logic [EW-1:0]        next_energy;
    logic [1:0]           pass_end;

    assign next_real = (prod_first ? '0 : acc_real) + AW'(prod_real);
    assign next_imag = (prod_first ? '0 : acc_imag) + AW'(prod_imag);
    assign next_timing = (prod_first ? '0 : acc_timing) + AW'(prod_timing);
    assign next_energy = (prod_first ? '0 : acc_energy) + EW'(prod_energy);
    assign pass_end[0] = prod_valid & prod_last & ~prod_slot;
    assign pass_end[1] = prod_valid & prod_last & prod_slot;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_real <= '0;
            acc_imag <= '0;
            acc_timing <= '0;
            acc_energy <= '0;
        end else if (prod_valid) begin
            acc_real <= next_real;
            acc_imag <= next_imag;
            acc_timing <= next_timing;
            acc_energy <= next_energy;
        end
    end

    // UPDATE ENGINE CONTROL

    typedef enum logic [2:0] {
        IDLE,
        NORMALIZE,
        VECTOR,
        PHASE,
        ROTATE,
        WRITE
    } engine_state_t;

    engine_state_t state;
    logic          engine_slot;
    logic [1:0]    init_pending;
    logic [1:0]    update_pending;
    logic [1:0]    busy;
    logic [1:0]    llr_wait;
    logic          start;
    logic          start_update;
    logic          start_slot;
    logic [3:0]    step;
    logic          last_step;
    logic          normalized;

    assign start = (state == IDLE) & ((update_pending | init_pending) != 2'b00);
    assign start_update = update_pending != 2'b00;
    assign start_slot = start_update ? ~update_pending[0] : ~init_pending[0];
    assign last_step = (step == 4'd14);
    assign slot_ready = ~busy & ~llr_wait;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            engine_slot <= 1'b0;
            init_pending <= '0;
            update_pending <= '0;
            busy <= '0;
            llr_wait <= '0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (slot_load & (slot_load_id == 1'(s))) begin
                    init_pending[s] <= 1'b1;
                    busy[s] <= 1'b1;
                    llr_wait[s] <= 1'b0;
                end
                if (pass_ack & (pass_slot == 1'(s))) begin
                    busy[s] <= 1'b1;
                    llr_wait[s] <= 1'b1;
                end
                if (llr_done[s]) begin
                    llr_wait[s] <= 1'b0;
                end
                if (pass_end[s]) begin
                    update_pending[s] <= 1'b1;
                end
                if (start & (start_slot == 1'(s))) begin
                    if (start_update) begin
                        update_pending[s] <= 1'b0;
                    end else begin
                        init_pending[s] <= 1'b0;
                    end
                end
                if ((state == WRITE) & (engine_slot == 1'(s))) begin
                    busy[s] <= 1'b0;
                end
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        engine_slot <= start_slot;
                        state <= start_update ? NORMALIZE : ROTATE;
                    end
                end
                NORMALIZE: begin
                    if (normalized) begin
                        state <= VECTOR;
                    end
                end
                VECTOR: begin
                    if (last_step) begin
                        state <= PHASE;
                    end
                end
                PHASE: begin
                    state <= ROTATE;
                end
                ROTATE: begin
                    if (last_step) begin
                        state <= WRITE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SLOT REGISTERS

    logic [1:0]              slot_clk;
    logic signed [AW-1:0]    sum_real   [0:1];
    logic signed [AW-1:0]    sum_imag   [0:1];
    logic signed [AW-1:0]    sum_timing [0:1];
    logic [EW-1:0]           sum_energy [0:1];
    logic [3:0]              gain_timing [0:1];
    logic [2:0]              gain_phase  [0:1];

    // engine view of its slot
    logic signed [AW-1:0] work_real;
    logic signed [AW-1:0] work_imag;
    logic signed [AW-1:0] work_timing;
    logic [EW-1:0]        work_energy;
    logic [3:0]           work_gain_timing;
    logic [2:0]           work_gain_phase;
    logic signed [15:0]   work_old_timing;
    logic [15:0]          work_old_phase;
    logic                 vector_fits;
    logic                 energy_small;
    logic                 gain_done;
    logic [3:0]           gain_count;
    logic [3:0]           vector_shift;

    assign work_real = sum_real[engine_slot];
    assign work_imag = sum_imag[engine_slot];
    assign work_timing = sum_timing[engine_slot];
    assign work_energy = sum_energy[engine_slot];
    assign work_gain_timing = gain_timing[engine_slot];
    assign work_gain_phase = gain_phase[engine_slot];
    assign work_old_timing = slot_timing[engine_slot];
    assign work_old_phase = slot_phase[engine_slot];

    // A value fits the vectoring CORDIC when bits 28:17 all equal its sign.
    assign vector_fits = ((work_real[AW-1:17] == '0) | (work_real[AW-1:17] == '1))
                       & ((work_imag[AW-1:17] == '0) | (work_imag[AW-1:17] == '1));
    assign energy_small = (work_energy[EW-1:11] == '0);
    assign gain_done = (gain_count == work_gain_timing);
    assign normalized = vector_fits & energy_small & gain_done;

    // New timing, clamped to the specification's range of +-8 samples.
    logic signed [AW:0]   timing_sum;
    logic signed [15:0]   timing_new;

    assign timing_sum = (AW+1)'(work_old_timing) + (AW+1)'(work_timing);
    assign timing_new = (timing_sum > (AW+1)'(8191)) ? 16'sd8191
                      : (timing_sum < -(AW+1)'(8192)) ? -16'sd8192
                      : timing_sum[15:0];

    // CORDIC

    logic signed [19:0] cordic_x;
    logic signed [19:0] cordic_y;
    logic signed [15:0] cordic_z;
    logic signed [19:0] x_shift;
    logic signed [19:0] y_shift;
    logic [15:0]        arctan;
    logic               turn_down;

    assign x_shift = cordic_x >>> step;
    assign y_shift = cordic_y >>> step;
    assign turn_down = (state == VECTOR) ? ~cordic_y[19] : cordic_z[15];

    always_comb begin
        case (step)
            4'd0: arctan = 16'd8192;
            4'd1: arctan = 16'd4836;
            4'd2: arctan = 16'd2555;
            4'd3: arctan = 16'd1297;
            4'd4: arctan = 16'd651;
            4'd5: arctan = 16'd326;
            4'd6: arctan = 16'd163;
            4'd7: arctan = 16'd81;
            4'd8: arctan = 16'd41;
            4'd9: arctan = 16'd20;
            4'd10: arctan = 16'd10;
            4'd11: arctan = 16'd5;
            4'd12: arctan = 16'd3;
            default: arctan = 16'd1;
        endcase
    end

    // Vectoring turns clockwise while y is not negative, rotation while z is
    // negative, and both keep z as the angle still to turn.
    logic signed [19:0] turned_x;
    logic signed [19:0] turned_y;
    logic signed [15:0] turned_z;

    always_comb begin
        if (turn_down) begin
            turned_x = cordic_x + y_shift;
            turned_y = cordic_y - x_shift;
            turned_z = cordic_z + $signed(arctan);
        end else begin
            turned_x = cordic_x - y_shift;
            turned_y = cordic_y + x_shift;
            turned_z = cordic_z - $signed(arctan);
        end
    end

    // Correlation magnitude, rescaled by the normalizing shift and saturated.
    logic [34:0] corr_wide;
    logic [14:0] corr_new;
    logic [15:0] phase_new;

    assign corr_wide = (35'(cordic_x[18:0]) << vector_shift) >> 13;
    assign corr_new = (corr_wide > 35'd32767) ? 15'h7fff : corr_wide[14:0];
    assign phase_new = work_old_phase + 16'(cordic_z >>> work_gain_phase);

    logic engine_clk;

    tsync_cg u_engine_cg (
        .clk     (core_clk),
        .enable  (start | (state != IDLE)),
        .test_en (scan_en),
        .gclk    (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_x <= '0;
            cordic_y <= '0;
            cordic_z <= '0;
            step <= '0;
            gain_count <= '0;
            vector_shift <= '0;
        end else begin
            case (state)
                IDLE: begin
                    gain_count <= '0;
                    vector_shift <= '0;
                    step <= '0;
                    cordic_y <= '0;
                    if (slot_phase[start_slot][15] ^ slot_phase[start_slot][14]) begin
                        cordic_x <= -X0;
                        cordic_z <= $signed(slot_phase[start_slot] ^ 16'h8000);
                    end else begin
                        cordic_x <= X0;
                        cordic_z <= $signed(slot_phase[start_slot]);
                    end
                end
                NORMALIZE: begin
                    if (~vector_fits) begin
                        vector_shift <= vector_shift + 4'd1;
                    end
                    if (energy_small & ~gain_done) begin
                        gain_count <= gain_count + 4'd1;
                    end
                    if (work_real[AW-1]) begin
                        cordic_x <= -20'(work_real);
                        cordic_y <= -20'(work_imag);
                        cordic_z <= 16'sh8000;
                    end else begin
                        cordic_x <= 20'(work_real);
                        cordic_y <= 20'(work_imag);
                        cordic_z <= '0;
                    end
                end
                VECTOR, ROTATE: begin
                    cordic_x <= turned_x;
                    cordic_y <= turned_y;
                    cordic_z <= turned_z;
                    step <= last_step ? 4'd0 : step + 4'd1;
                end
                PHASE: begin
                    cordic_y <= '0;
                    if (phase_new[15] ^ phase_new[14]) begin
                        cordic_x <= -X0;
                        cordic_z <= $signed(phase_new ^ 16'h8000);
                    end else begin
                        cordic_x <= X0;
                        cordic_z <= $signed(phase_new);
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // SLOT REGISTER UPDATE

    logic signed [19:0] cos_round;
    logic signed [19:0] sin_round;

    assign cos_round = (cordic_x + 20'sd2) >>> 2;
    assign sin_round = (cordic_y + 20'sd2) >>> 2;

    generate
        for (genvar s = 0; s < 2; s++) begin : g_slot
            logic mine;

            assign mine = (engine_slot == 1'(s)) & (state != IDLE);

            tsync_cg u_cg (
                .clk     (core_clk),
                .enable  ((slot_load & (slot_load_id == 1'(s))) | pass_end[s] | mine),
                .test_en (scan_en),
                .gclk    (slot_clk[s])
            );

            logic signed [AW-1:0] real_r;
            logic signed [AW-1:0] imag_r;
            logic signed [AW-1:0] timing_sum_r;
            logic [EW-1:0]        energy_r;
            logic [3:0]           gain_timing_r;
            logic [2:0]           gain_phase_r;
            logic [15:0]          timing_r;
            logic [15:0]          phase_r;
            logic [14:0]          corr_r;
            logic [15:0]          cos_r;
            logic [15:0]          sin_r;

            always_ff @(posedge slot_clk[s] or negedge rst_n) begin
                if (!rst_n) begin
                    real_r <= '0;
                    imag_r <= '0;
                    timing_sum_r <= '0;
                    energy_r <= '0;
                    gain_timing_r <= '0;
                    gain_phase_r <= '0;
                    timing_r <= '0;
                    phase_r <= '0;
                    corr_r <= '0;
                    cos_r <= '0;
                    sin_r <= '0;
                end else if (slot_load & (slot_load_id == 1'(s))) begin
                    gain_timing_r <= slot_gain_timing;
                    gain_phase_r <= slot_gain_phase;
                    timing_r <= slot_init_timing;
                    phase_r <= slot_init_phase;
                    corr_r <= '0;
                end else if (pass_end[s]) begin
                    real_r <= next_real;
                    imag_r <= next_imag;
                    timing_sum_r <= next_timing;
                    energy_r <= next_energy;
                end else if (mine) begin
                    case (state)
                        NORMALIZE: begin
                            if (~vector_fits) begin
                                real_r <= real_r >>> 1;
                                imag_r <= imag_r >>> 1;
                            end
                            if (~energy_small) begin
                                energy_r <= energy_r >> 1;
                            end
                            if (~energy_small | ~gain_done) begin
                                timing_sum_r <= timing_sum_r >>> 1;
                            end
                            if (normalized) begin
                                timing_r <= timing_new;
                            end
                        end
                        PHASE: begin
                            phase_r <= phase_new;
                            corr_r <= corr_new;
                        end
                        WRITE: begin
                            cos_r <= cos_round[15:0];
                            sin_r <= sin_round[15:0];
                        end
                        default: begin
                        end
                    endcase
                end
            end

            assign sum_real[s] = real_r;
            assign sum_imag[s] = imag_r;
            assign sum_timing[s] = timing_sum_r;
            assign sum_energy[s] = energy_r;
            assign gain_timing[s] = gain_timing_r;
            assign gain_phase[s] = gain_phase_r;
            assign slot_timing[s] = timing_r;
            assign slot_phase[s] = phase_r;
            assign slot_corr[s] = corr_r;
            assign rot_cos[s] = cos_r;
            assign rot_sin[s] = sin_r;
        end
    endgenerate

endmodule
