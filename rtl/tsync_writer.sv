// Burst writer: parses the sample stream and fills the sample buffers.
module tsync_writer (
    input  logic             clk,
    input  logic             rst_n,            // chan_rst_n bridge
    input  logic             own_rst_n,        // core_rst_n bridge on chan_clk
    input  logic             scan_en,

    input  logic [31:0]      smp_data,
    input  logic             smp_valid,
    output logic             smp_ready,

    output logic [3:0]       sbuf_wen,
    output logic [8:0]       sbuf_waddr,
    output logic [31:0]      sbuf_wdata,

    output logic [3:0]       fill_toggle,
    input  logic [3:0]       release_toggle,
    output logic [3:0][7:0]  side_tag,
    output logic [3:0][3:0]  side_carrier,
    output logic [3:0][8:0]  side_length,
    output logic [3:0][7:0]  side_discards,
    output logic [3:0][10:0] side_global,
    output logic [3:0][16:0] side_settings
);

    localparam logic [31:0] SYNC_WORD = 32'h1ACF_FC1D;
    localparam logic [10:0] GLOBAL_RESET = {3'd1, 4'd4, 4'd6};             // phase gain, timing gain, passes
    localparam logic [16:0] SETTINGS_RESET = {8'd0, 6'd16, 2'd0, 1'b0};    // rate, spacing, pilot, modulation

    typedef enum logic [2:0] {
        HUNT,
        HEADER,
        PAYLOAD,
        CFG_GLOBAL,
        CFG_CARRIER,
        CFG_CHECK
    } parse_state_t;

    parse_state_t state_q;
    parse_state_t state_d;

    logic        ready_q;
    logic        take;
    logic        is_sync;

    logic [7:0]  tag_q;
    logic [3:0]  carrier_q;
    logic [8:0]  length_q;
    logic [7:0]  header_discards_q;
    logic [7:0]  discards_q;
    logic [8:0]  word_index_q;

    logic [3:0]  cfg_carrier_q;
    logic [10:0] cfg_global_q;
    logic [16:0] cfg_settings_q;
    logic        cfg_bad_q;
    logic [7:0]  cfg_crc_q;

    logic [10:0] global_q;
    logic [16:0] settings_data [16];

    logic        fill_active_q;
    logic [1:0]  fill_buf_q;
    logic [3:0]  wen_q;
    logic [8:0]  waddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  full_q;           // filled, not yet handed to the core
    logic [3:0]  fill_toggle_q;

    // STREAM HANDSHAKE

    assign take = smp_valid && ready_q;
    assign is_sync = smp_data == SYNC_WORD;

    // The bridge output is ANDed in so that smp_ready falls and rises on the
    // same chan_clk edges as the synchronized reset.
    assign smp_ready = ready_q && rst_n;

    // CRC AND FIELD CHECKS

    logic [7:0]  crc_seed;
    logic [31:0] crc_data;
    logic [7:0]  crc_value;

    assign crc_seed = (state_q == CFG_CARRIER) ? cfg_crc_q : 8'h00;
    assign crc_data = (state_q == HEADER) ? {8'h00, smp_data[31:8]} : smp_data;

    tsync_crc8 u_crc (
        .crc_in  (crc_seed),
        .data    (crc_data),
        .crc_out (crc_value)
    );

    logic       header_crc_ok;
    logic [8:0] header_length;
    logic       burst_ok;
    logic       config_ok;
    logic       global_bad;
    logic       carrier_bad;
    logic       check_ok;

    assign header_crc_ok = crc_value == smp_data[7:0];
    assign header_length = smp_data[17:9];

    assign burst_ok = header_crc_ok
                   && smp_data[31:30] == 2'b00
                   && !smp_data[8]
                   && header_length >= 9'd32
                   && header_length <= 9'd448;

    assign config_ok = header_crc_ok
                    && smp_data[31:30] == 2'b01
                    && smp_data[25:8] == 18'd0;

    assign global_bad = smp_data[3:0] == 4'd0
                     || smp_data[3:0] > 4'd8
                     || smp_data[11]
                     || smp_data[31:12] != 20'd0;

    assign carrier_bad = smp_data[8:3] < 6'd2
                      || smp_data[31:17] != 15'd0;

    assign check_ok = !cfg_bad_q
                   && smp_data[7:0] == cfg_crc_q
                   && smp_data[31:8] == 24'd0;

    // BUFFER STATE

    logic [3:0] release_seen;
    logic [3:0] buffer_free;
    logic       any_free;
    logic [1:0] free_pick;
    logic [1:0] current_buf;

    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_release
        tsync_sync u_sync (
            .clk   (clk),
            .rst_n (own_rst_n),
            .d     (release_toggle[buffer]),
            .q     (release_seen[buffer])
        );

        assign buffer_free[buffer] = fill_toggle_q[buffer] == release_seen[buffer]
                                  && !(fill_active_q && fill_buf_q == 2'(buffer))
                                  && !full_q[buffer];
    end

    assign any_free = |buffer_free;

    always_comb begin
        free_pick = 2'd0;
        for (int buffer = 3; buffer >= 0; buffer--) begin
            if (buffer_free[buffer]) begin
                free_pick = 2'(buffer);
            end
        end
    end

    assign current_buf = fill_active_q ? fill_buf_q : free_pick;

    // PARSER CONTROL

    logic claim;
    logic burst_start;
    logic config_start;
    logic discard;
    logic write_word;
    logic last_word;
    logic commit;
    logic fill_active_d;

    assign claim = state_q == PAYLOAD && !fill_active_q && any_free;

    always_comb begin
        state_d = state_q;
        burst_start = 1'b0;
        config_start = 1'b0;
        discard = 1'b0;
        write_word = 1'b0;
        last_word = 1'b0;
        commit = 1'b0;

        case (state_q)
            HUNT: begin
                if (take && is_sync) begin
                    state_d = HEADER;
                end
            end

            HEADER: begin
                if (take) begin
                    if (burst_ok) begin
                        state_d = PAYLOAD;
                        burst_start = 1'b1;
                    end else if (config_ok) begin
                        state_d = CFG_GLOBAL;
                        config_start = 1'b1;
                    end else begin
                        state_d = HUNT;
                        discard = 1'b1;
                    end
                end
            end

            PAYLOAD: begin
                if (take && is_sync) begin
                    state_d = HEADER;
                    discard = 1'b1;
                end else if (take && (fill_active_q || any_free)) begin
                    write_word = 1'b1;
                    if (word_index_q == length_q - 9'd1) begin
                        state_d = HUNT;
                        last_word = 1'b1;
                    end
                end
            end

            CFG_GLOBAL: begin
                if (take && is_sync) begin
                    state_d = HEADER;
                    discard = 1'b1;
                end else if (take) begin
                    state_d = CFG_CARRIER;
                end
            end

            CFG_CARRIER: begin
                if (take && is_sync) begin
                    state_d = HEADER;
                    discard = 1'b1;
                end else if (take) begin
                    state_d = CFG_CHECK;
                end
            end

            CFG_CHECK: begin
                if (take && is_sync) begin
                    state_d = HEADER;
                    discard = 1'b1;
                end else if (take) begin
                    state_d = HUNT;
                    commit = check_ok;
                    discard = !check_ok;
                end
            end

            default: begin
                state_d = HUNT;
            end
        endcase
    end

    // A sync word inside the payload ends the fill as well, so the buffer is
    // free again without its toggle flipping.
    assign fill_active_d = (fill_active_q || claim) && !last_word && !(state_q == PAYLOAD && take && is_sync);

    // PARSER REGISTERS

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= HUNT;
            ready_q <= 1'b1;
            fill_active_q <= 1'b0;
            fill_buf_q <= 2'd0;
        end else begin
            state_q <= state_d;
            ready_q <= !(state_d == PAYLOAD && !fill_active_d && !any_free);
            fill_active_q <= fill_active_d;
            if (claim) begin
                fill_buf_q <= free_pick;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_q <= 8'd0;
            carrier_q <= 4'd0;
            length_q <= 9'd0;
            header_discards_q <= 8'd0;
            discards_q <= 8'd0;
        end else begin
            if (burst_start) begin
                tag_q <= smp_data[29:22];
                carrier_q <= smp_data[21:18];
                length_q <= header_length;
                header_discards_q <= discards_q;
                discards_q <= 8'd0;
            end else if (discard && discards_q != 8'hFF) begin
                discards_q <= discards_q + 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index_q <= 9'd0;
        end else if (burst_start) begin
            word_index_q <= 9'd0;
        end else if (write_word) begin
            word_index_q <= word_index_q + 9'd1;
        end
    end

    // CONFIGURATION PACKET

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_carrier_q <= 4'd0;
            cfg_global_q <= 11'd0;
            cfg_settings_q <= 17'd0;
            cfg_bad_q <= 1'b0;
            cfg_crc_q <= 8'd0;
        end else begin
            if (config_start) begin
                cfg_carrier_q <= smp_data[29:26];
            end
            if (state_q == CFG_GLOBAL && take && !is_sync) begin
                cfg_global_q <= smp_data[10:0];
                cfg_bad_q <= global_bad;
                cfg_crc_q <= crc_value;
            end
            if (state_q == CFG_CARRIER && take && !is_sync) begin
                cfg_settings_q <= smp_data[16:0];
                cfg_bad_q <= cfg_bad_q || carrier_bad;
                cfg_crc_q <= crc_value;
            end
        end
    end

    // CONFIGURATION TABLE

    // Every clock gate here also opens while its reset is asserted. A
    // simulator applies an asynchronous reset only on its falling edge, so a
    // gated register whose reset starts low would never take its reset value.
    logic global_clk;

    tsync_cg u_cg_global (
        .clk     (clk),
        .enable  (commit || !rst_n),
        .test_en (scan_en),
        .gclk    (global_clk)
    );

    always_ff @(posedge global_clk or negedge rst_n) begin
        if (!rst_n) begin
            global_q <= GLOBAL_RESET;
        end else begin
            global_q <= cfg_global_q;
        end
    end

    for (genvar carrier = 0; carrier < 16; carrier++) begin : g_settings
        logic        entry_clk;
        logic [16:0] settings_q;

        tsync_cg u_cg (
            .clk     (clk),
            .enable  ((commit && cfg_carrier_q == 4'(carrier)) || !rst_n),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                settings_q <= SETTINGS_RESET;
            end else begin
                settings_q <= cfg_settings_q;
            end
        end

        assign settings_data[carrier] = settings_q;
    end

    // BUFFER WRITE PORT

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wen_q <= 4'd0;
            waddr_q <= 9'd0;
            wdata_q <= 32'd0;
        end else begin
            wen_q <= write_word ? 4'(1 << current_buf) : 4'd0;
            if (write_word) begin
                waddr_q <= word_index_q;
                wdata_q <= smp_data;
            end
        end
    end

    assign sbuf_wen = wen_q;
    assign sbuf_waddr = waddr_q;
    assign sbuf_wdata = wdata_q;

    // FILL ORDER

    // Kept bursts are handed over oldest first, because the core takes flips
    // seen in one cycle by buffer index. Only the head may flip, and it is
    // popped the cycle after its flag clears, so flips come three chan_clk
    // cycles apart. Two would not cover two core_clk periods plus the skew
    // that the crossing constraint allows.
    logic [1:0] order_q [4];
    logic [1:0] order_write_q;
    logic [1:0] order_read_q;
    logic [1:0] order_head;
    logic       order_pop;

    assign order_head = order_q[order_read_q];

    // equal pointers with a flag set mean four entries
    assign order_pop = (order_write_q != order_read_q || full_q != 4'd0) && !full_q[order_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                order_q[index] <= 2'd0;
            end
            order_write_q <= 2'd0;
            order_read_q <= 2'd0;
        end else begin
            if (last_word) begin
                order_q[order_write_q] <= current_buf;
                order_write_q <= order_write_q + 2'd1;
            end
            if (order_pop) begin
                order_read_q <= order_read_q + 2'd1;
            end
        end
    end

    // SIDECARS AND FILL TOGGLES

    // full_q is set with the last payload word, and the toggle flips in the
    // next cycle together with the last SRAM write, unless an older kept
    // burst waits. The flag clears only once the toggle shows the buffer as
    // the core's, and core_rst_n leaves it alone, so a burst that ends in
    // that reset, or whose flip the reset wipes, is handed over when the
    // reset ends.
    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_sidecar
        logic        finish;
        logic        handed;
        logic        side_clk;
        logic [7:0]  side_tag_q;
        logic [3:0]  side_carrier_q;
        logic [8:0]  side_length_q;
        logic [7:0]  side_discards_q;
        logic [10:0] side_global_q;
        logic [16:0] side_settings_q;

        assign finish = last_word && current_buf == 2'(buffer);
        assign handed = fill_toggle_q[buffer] != release_seen[buffer];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                full_q[buffer] <= 1'b0;
            end else begin
                full_q[buffer] <= (full_q[buffer] || finish) && !handed;
            end
        end

        always_ff @(posedge clk or negedge own_rst_n) begin
            if (!own_rst_n) begin
                fill_toggle_q[buffer] <= 1'b0;
            end else if (full_q[buffer] && !handed && order_head == 2'(buffer)) begin
                fill_toggle_q[buffer] <= !fill_toggle_q[buffer];
            end
        end

        // The sidecar has no reset, so that core_rst_n cannot clear a kept
        // burst. It loads the parser's registers while the ownership reset
        // holds and the buffer is not full, which leaves it known.
        tsync_cg u_cg (
            .clk     (clk),
            .enable  (finish || (!own_rst_n && !full_q[buffer])),
            .test_en (scan_en),
            .gclk    (side_clk)
        );

        always_ff @(posedge side_clk) begin
            side_tag_q <= tag_q;
            side_carrier_q <= carrier_q;
            side_length_q <= length_q;
            side_discards_q <= header_discards_q;
            side_global_q <= global_q;
            side_settings_q <= settings_data[carrier_q];
        end

        assign side_tag[buffer] = side_tag_q;
        assign side_carrier[buffer] = side_carrier_q;
        assign side_length[buffer] = side_length_q;
        assign side_discards[buffer] = side_discards_q;
        assign side_global[buffer] = side_global_q;
        assign side_settings[buffer] = side_settings_q;
    end

    assign fill_toggle = fill_toggle_q;

endmodule
