// Burst timing and phase estimator, top level.
module tsync #(
    parameter int FARROW_ORDER = 2
) (
    input  logic        core_clk,
    input  logic        chan_clk,
    input  logic        core_rst_n,
    input  logic        chan_rst_n,

    input  logic [31:0] smp_data,
    input  logic        smp_valid,
    output logic        smp_ready,

    input  logic [47:0] desc_data,
    input  logic        desc_valid,
    output logic        desc_ready,

    output logic [31:0] sym_data,
    output logic        sym_last,
    output logic        sym_valid,
    input  logic        sym_ready,

    input  logic [31:0] llr_data,
    input  logic        llr_last,
    input  logic        llr_valid,
    output logic        llr_credit,

    output logic [31:0] est_data,
    output logic        est_valid,
    input  logic        est_ready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int HORNER_W = (FARROW_ORDER == 4) ? 19 : 16;

    // RESET BRIDGES

    logic core_rst_sync_n;
    logic chan_rst_sync_n;
    logic own_rst_sync_n;

    tsync_rst_sync u_core_rst (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    tsync_rst_sync u_chan_rst (
        .clk       (chan_clk),
        .rst_in_n  (chan_rst_n),
        .test_mode (test_mode),
        .rst_out_n (chan_rst_sync_n)
    );

    // Buffer ownership in the chan domain belongs to core_rst_n, so both
    // halves of each buffer handshake are reset together.
    tsync_rst_sync u_own_rst (
        .clk       (chan_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (own_rst_sync_n)
    );

    // SCAN

    // The chains are stitched after placement and drive scan_out then.
    assign scan_out = 8'd0;

    // WRITER

    logic [3:0]       sbuf_wen;
    logic [8:0]       sbuf_waddr;
    logic [31:0]      sbuf_wdata;
    logic [3:0]       fill_toggle;
    logic [3:0]       release_toggle;
    logic [3:0][7:0]  side_tag;
    logic [3:0][3:0]  side_carrier;
    logic [3:0][8:0]  side_length;
    logic [3:0][7:0]  side_discards;
    logic [3:0][10:0] side_global;
    logic [3:0][16:0] side_settings;

    tsync_writer u_writer (
        .clk            (chan_clk),
        .rst_n          (chan_rst_sync_n),
        .own_rst_n      (own_rst_sync_n),
        .scan_en        (scan_en),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .sbuf_wen       (sbuf_wen),
        .sbuf_waddr     (sbuf_waddr),
        .sbuf_wdata     (sbuf_wdata),
        .fill_toggle    (fill_toggle),
        .release_toggle (release_toggle),
        .side_tag       (side_tag),
        .side_carrier   (side_carrier),
        .side_length    (side_length),
        .side_discards  (side_discards),
        .side_global    (side_global),
        .side_settings  (side_settings)
    );

    // SAMPLE BUFFERS

    logic [3:0]       sbuf_ren;
    logic [8:0]       sbuf_raddr;
    logic [3:0][31:0] sbuf_rdata;

    tsync_sbuf u_sbuf0 (
        .wclk  (chan_clk),
        .wen   (sbuf_wen[0]),
        .waddr (sbuf_waddr),
        .wdata (sbuf_wdata),
        .rclk  (core_clk),
        .ren   (sbuf_ren[0]),
        .raddr (sbuf_raddr),
        .rdata (sbuf_rdata[0])
    );

    tsync_sbuf u_sbuf1 (
        .wclk  (chan_clk),
        .wen   (sbuf_wen[1]),
        .waddr (sbuf_waddr),
        .wdata (sbuf_wdata),
        .rclk  (core_clk),
        .ren   (sbuf_ren[1]),
        .raddr (sbuf_raddr),
        .rdata (sbuf_rdata[1])
    );

    tsync_sbuf u_sbuf2 (
        .wclk  (chan_clk),
        .wen   (sbuf_wen[2]),
        .waddr (sbuf_waddr),
        .wdata (sbuf_wdata),
        .rclk  (core_clk),
        .ren   (sbuf_ren[2]),
        .raddr (sbuf_raddr),
        .rdata (sbuf_rdata[2])
    );

    tsync_sbuf u_sbuf3 (
        .wclk  (chan_clk),
        .wen   (sbuf_wen[3]),
        .waddr (sbuf_waddr),
        .wdata (sbuf_wdata),
        .rclk  (core_clk),
        .ren   (sbuf_ren[3]),
        .raddr (sbuf_raddr),
        .rdata (sbuf_rdata[3])
    );

    // SCHEDULER

    logic             pass_req;
    logic             pass_ack;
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

    logic [1:0]       slot_ready;
    logic [1:0][15:0] slot_timing;
    logic [1:0][15:0] slot_phase;
    logic [1:0][14:0] slot_corr;
    logic [1:0]       slot_llr_err;
    logic [1:0]       final_pass;

    tsync_sched u_sched (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .desc_data        (desc_data),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .est_data         (est_data),
        .est_valid        (est_valid),
        .est_ready        (est_ready),
        .fill_toggle      (fill_toggle),
        .side_tag         (side_tag),
        .side_carrier     (side_carrier),
        .side_length      (side_length),
        .side_discards    (side_discards),
        .side_global      (side_global),
        .side_settings    (side_settings),
        .release_toggle   (release_toggle),
        .pass_req         (pass_req),
        .pass_ack         (pass_ack),
        .pass_slot        (pass_slot),
        .pass_buf         (pass_buf),
        .pass_num         (pass_num),
        .pass_len         (pass_len),
        .pass_mod         (pass_mod),
        .pass_pilot_sym   (pass_pilot_sym),
        .pass_pilot_sp    (pass_pilot_sp),
        .pass_rate        (pass_rate),
        .slot_load        (slot_load),
        .slot_load_id     (slot_load_id),
        .slot_init_timing (slot_init_timing),
        .slot_init_phase  (slot_init_phase),
        .slot_gain_timing (slot_gain_timing),
        .slot_gain_phase  (slot_gain_phase),
        .slot_ready       (slot_ready),
        .slot_timing      (slot_timing),
        .slot_phase       (slot_phase),
        .slot_corr        (slot_corr),
        .slot_llr_err     (slot_llr_err),
        .final_pass       (final_pass)
    );

    // READER

    logic             sym_space;
    logic             sym_issue;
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

    tsync_reader u_reader (
        .core_clk       (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .pass_req       (pass_req),
        .pass_ack       (pass_ack),
        .pass_slot      (pass_slot),
        .pass_buf       (pass_buf),
        .pass_num       (pass_num),
        .pass_len       (pass_len),
        .pass_mod       (pass_mod),
        .pass_pilot_sym (pass_pilot_sym),
        .pass_pilot_sp  (pass_pilot_sp),
        .pass_rate      (pass_rate),
        .slot_timing    (slot_timing),
        .sym_space      (sym_space),
        .sym_issue      (sym_issue),
        .sbuf_ren       (sbuf_ren),
        .sbuf_raddr     (sbuf_raddr),
        .sbuf_rdata     (sbuf_rdata),
        .soft_fill      (soft_fill),
        .soft_ren       (soft_ren),
        .soft_rbuf      (soft_rbuf),
        .soft_raddr     (soft_raddr),
        .est_src        (est_src),
        .est_buf        (est_buf),
        .est_pilot_sym  (est_pilot_sym),
        .win_valid      (win_valid),
        .win_word       (win_word),
        .win_odd        (win_odd),
        .win_mu         (win_mu),
        .win_meta       (win_meta)
    );

    // INTERPOLATOR

    logic                       hor_valid;
    logic [7:0]                 hor_meta;
    logic signed [HORNER_W-1:0] hor_yi;
    logic signed [HORNER_W-1:0] hor_yq;
    logic signed [HORNER_W-1:0] hor_dyi;
    logic signed [HORNER_W-1:0] hor_dyq;

    tsync_interp #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_interp (
        .core_clk  (core_clk),
        .rst_n     (core_rst_sync_n),
        .win_valid (win_valid),
        .win_word  (win_word),
        .win_odd   (win_odd),
        .win_mu    (win_mu),
        .win_meta  (win_meta),
        .hor_valid (hor_valid),
        .hor_meta  (hor_meta),
        .hor_yi    (hor_yi),
        .hor_yq    (hor_yq),
        .hor_dyi   (hor_dyi),
        .hor_dyq   (hor_dyq)
    );

    // DEROTATOR

    logic [1:0][15:0]   rot_cos;
    logic [1:0][15:0]   rot_sin;
    logic               rot_valid;
    logic [7:0]         rot_meta;
    logic signed [11:0] rot_i;
    logic signed [11:0] rot_q;
    logic signed [11:0] rot_di;
    logic signed [11:0] rot_dq;

    tsync_derot #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_derot (
        .core_clk  (core_clk),
        .rst_n     (core_rst_sync_n),
        .hor_valid (hor_valid),
        .hor_meta  (hor_meta),
        .hor_yi    (hor_yi),
        .hor_yq    (hor_yq),
        .hor_dyi   (hor_dyi),
        .hor_dyq   (hor_dyq),
        .rot_cos   (rot_cos),
        .rot_sin   (rot_sin),
        .rot_valid (rot_valid),
        .rot_meta  (rot_meta),
        .rot_i     (rot_i),
        .rot_q     (rot_q),
        .rot_di    (rot_di),
        .rot_dq    (rot_dq)
    );

    // SYMBOL QUEUE

    tsync_symq u_symq (
        .core_clk   (core_clk),
        .rst_n      (core_rst_sync_n),
        .sym_issue  (sym_issue),
        .sym_space  (sym_space),
        .rot_valid  (rot_valid),
        .rot_meta   (rot_meta),
        .rot_i      (rot_i),
        .rot_q      (rot_q),
        .final_pass (final_pass),
        .sym_data   (sym_data),
        .sym_last   (sym_last),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready)
    );

    // SOFT MAPPER

    logic [3:0]       softbuf_men;
    logic [3:0]       softbuf_wen;
    logic [3:0][8:0]  softbuf_addr;
    logic [15:0]      softbuf_wdata;
    logic [3:0][15:0] softbuf_rdata;
    logic [1:0]       llr_done;

    tsync_softmap u_softmap (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .llr_data      (llr_data),
        .llr_last      (llr_last),
        .llr_valid     (llr_valid),
        .llr_credit    (llr_credit),
        .pass_ack      (pass_ack),
        .pass_slot     (pass_slot),
        .pass_num      (pass_num),
        .pass_len      (pass_len),
        .pass_mod      (pass_mod),
        .slot_load     (slot_load),
        .slot_load_id  (slot_load_id),
        .final_pass    (final_pass),
        .soft_ren      (soft_ren),
        .soft_rbuf     (soft_rbuf),
        .soft_raddr    (soft_raddr),
        .soft_fill     (soft_fill),
        .softbuf_men   (softbuf_men),
        .softbuf_wen   (softbuf_wen),
        .softbuf_addr  (softbuf_addr),
        .softbuf_wdata (softbuf_wdata),
        .llr_done      (llr_done),
        .slot_llr_err  (slot_llr_err)
    );

    // SOFT-SYMBOL BUFFERS

    tsync_softbuf u_softbuf0 (
        .clk   (core_clk),
        .men   (softbuf_men[0]),
        .wen   (softbuf_wen[0]),
        .addr  (softbuf_addr[0]),
        .wdata (softbuf_wdata),
        .rdata (softbuf_rdata[0])
    );

    tsync_softbuf u_softbuf1 (
        .clk   (core_clk),
        .men   (softbuf_men[1]),
        .wen   (softbuf_wen[1]),
        .addr  (softbuf_addr[1]),
        .wdata (softbuf_wdata),
        .rdata (softbuf_rdata[1])
    );

    tsync_softbuf u_softbuf2 (
        .clk   (core_clk),
        .men   (softbuf_men[2]),
        .wen   (softbuf_wen[2]),
        .addr  (softbuf_addr[2]),
        .wdata (softbuf_wdata),
        .rdata (softbuf_rdata[2])
    );

    tsync_softbuf u_softbuf3 (
        .clk   (core_clk),
        .men   (softbuf_men[3]),
        .wen   (softbuf_wen[3]),
        .addr  (softbuf_addr[3]),
        .wdata (softbuf_wdata),
        .rdata (softbuf_rdata[3])
    );

    // ESTIMATOR

    tsync_em #(
        .FARROW_ORDER (FARROW_ORDER)
    ) u_em (
        .core_clk         (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .slot_load        (slot_load),
        .slot_load_id     (slot_load_id),
        .slot_init_timing (slot_init_timing),
        .slot_init_phase  (slot_init_phase),
        .slot_gain_timing (slot_gain_timing),
        .slot_gain_phase  (slot_gain_phase),
        .pass_ack         (pass_ack),
        .pass_slot        (pass_slot),
        .llr_done         (llr_done),
        .est_src          (est_src),
        .est_buf          (est_buf),
        .est_pilot_sym    (est_pilot_sym),
        .softbuf_rdata    (softbuf_rdata),
        .rot_valid        (rot_valid),
        .rot_meta         (rot_meta),
        .rot_i            (rot_i),
        .rot_q            (rot_q),
        .rot_di           (rot_di),
        .rot_dq           (rot_dq),
        .slot_ready       (slot_ready),
        .slot_timing      (slot_timing),
        .slot_phase       (slot_phase),
        .slot_corr        (slot_corr),
        .rot_cos          (rot_cos),
        .rot_sin          (rot_sin)
    );

endmodule
