// Four-state run of the top from an unknown start, with both resets at their minimum length.
`timescale 1ns/1ps

module xreset_tb;

    parameter int IDLE_CYCLES = 300;
    parameter int RUN_CYCLES = 6000;     // core_clk cycles after the resets, watchdog included
    parameter int CHECK_FROM = 3;        // rising edges after a reset port falls
    parameter bit APPLY_RESETS = 1;      // 0 for the check's own failing run

    localparam real CORE_HALF = 4.1665;
    localparam real CHAN_HALF = 5.208;
    localparam real CHAN_RESET_NS = 41.7;    // 4 chan_clk cycles, the specification's minimum
    localparam real CORE_RESET_NS = 83.3;    // 8 chan_clk cycles
    localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
    localparam int LENGTH = 32;
    localparam logic [7:0] TAG = 8'd77;
    localparam logic [3:0] CARRIER = 4'd5;

    logic core_clk = 1'b0;
    logic chan_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic chan_rst_n = 1'b1;

    initial begin
        #1.3;
        forever #CHAN_HALF chan_clk = ~chan_clk;
    end

    always #CORE_HALF core_clk = ~core_clk;

    // TOP

    logic [31:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [47:0] desc_data = '0;
    logic        desc_valid = 1'b0;
    logic        desc_ready;
    logic [31:0] sym_data;
    logic        sym_last;
    logic        sym_valid;
    logic        sym_ready = 1'b1;
    logic [31:0] llr_data = '0;
    logic        llr_last = 1'b0;
    logic        llr_valid = 1'b0;
    logic        llr_credit;
    logic [31:0] est_data;
    logic        est_valid;
    logic        est_ready = 1'b1;
    logic [7:0]  scan_out;

    tsync dut (
        .core_clk, .chan_clk, .core_rst_n, .chan_rst_n,
        .smp_data, .smp_valid, .smp_ready,
        .desc_data, .desc_valid, .desc_ready,
        .sym_data, .sym_last, .sym_valid, .sym_ready,
        .llr_data, .llr_last, .llr_valid, .llr_credit,
        .est_data, .est_valid, .est_ready,
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out
    );

    // UNKNOWN OUTPUTS
    // Each output is sampled at every rising edge of its clock, from the
    // CHECK_FROM-th edge after its reset port falls to the end of the run.

    int core_edges = -1;
    int chan_edges = -1;
    int unknown = 0;
    int core_checked = 0;
    int chan_checked = 0;

    always @(negedge core_rst_n) core_edges = 0;
    always @(negedge chan_rst_n) chan_edges = 0;

    always @(posedge core_clk) begin
        if (core_edges >= 0) begin
            core_edges++;
        end
        if (core_edges >= CHECK_FROM) begin
            core_checked++;
            if ($isunknown({desc_ready, sym_valid, sym_last, llr_credit, est_valid})) begin
                unknown++;
                if (unknown <= 10) begin
                    $error("core edge %0d: desc_ready %b sym_valid %b sym_last %b llr_credit %b est_valid %b",
                           core_edges, desc_ready, sym_valid, sym_last, llr_credit, est_valid);
                end
            end

            // flag bits of an offered symbol, the final-pass bit included
            if (sym_valid === 1'b1 && $isunknown(sym_data[31:24])) begin
                unknown++;
                if (unknown <= 10) begin
                    $error("core edge %0d: sym_data %h offered with unknown flag bits", core_edges, sym_data);
                end
            end
        end
    end

    always @(posedge chan_clk) begin
        if (chan_edges >= 0) begin
            chan_edges++;
        end
        if (chan_edges >= CHECK_FROM) begin
            chan_checked++;
            if ($isunknown(smp_ready)) begin
                unknown++;
                if (unknown <= 10) begin
                    $error("chan edge %0d: smp_ready %b", chan_edges, smp_ready);
                end
            end
        end
    end

    // TRAFFIC

    function automatic logic [7:0] crc8(input logic [23:0] bits);
        logic [7:0] crc;
        crc = '0;
        for (int i = 23; i >= 0; i--) begin
            crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    task automatic send_word(input logic [31:0] word);
        @(negedge chan_clk);
        smp_data = word;
        smp_valid = 1'b1;
        do @(posedge chan_clk); while (!smp_ready);
        @(negedge chan_clk);
        smp_valid = 1'b0;
    endtask

    task automatic send_burst();
        logic [23:0] fields;
        fields = {2'b00, TAG, CARRIER, 9'(LENGTH), 1'b0};
        send_word(SYNC_WORD);
        send_word({fields, crc8(fields)});
        for (int k = 0; k < LENGTH; k++) begin
            send_word($urandom);
        end
    endtask

    task automatic send_descriptor();
        @(negedge core_clk);
        desc_data = {1'b0, 12'd300, 14'sd100, 9'(LENGTH), CARRIER, TAG};
        desc_valid = 1'b1;
        do @(posedge core_clk); while (!desc_ready);
        @(negedge core_clk);
        desc_valid = 1'b0;
    endtask

    // Decoder stand-in: one beat for each symbol, against credits, a few
    // cycles after each pass's last symbol.
    int credits = 0;
    int symbols_taken = 0;
    int pending = 0;
    int estimate_words = 0;

    always @(posedge core_clk) begin
        if (llr_credit === 1'b1) begin
            credits <= credits + 1;
        end
        if (sym_valid === 1'b1 && sym_ready) begin
            symbols_taken <= symbols_taken + 1;
            if (sym_last === 1'b1) begin
                pending <= pending + 1;
            end
        end
        if (est_valid === 1'b1 && est_ready) begin
            estimate_words <= estimate_words + 1;
        end
    end

    task automatic return_passes();
        forever begin
            wait (pending > 0);
            repeat (10) @(negedge core_clk);
            for (int k = 0; k < LENGTH; k++) begin
                while (credits == 0) @(negedge core_clk);
                llr_valid = 1'b1;
                llr_data = $urandom;
                llr_last = (k == LENGTH - 1);
                credits--;
                @(negedge core_clk);
                llr_valid = 1'b0;
            end
            pending--;
        end
    endtask

    // SEQUENCE

    initial begin
        repeat (5) @(posedge core_clk);
        if (APPLY_RESETS) begin
            #2.0;
            core_rst_n = 1'b0;
            chan_rst_n = 1'b0;
            #CHAN_RESET_NS chan_rst_n = 1'b1;
            #(CORE_RESET_NS - CHAN_RESET_NS) core_rst_n = 1'b1;
        end else begin
            core_edges = 0;
            chan_edges = 0;
        end

        repeat (IDLE_CYCLES) @(posedge core_clk);
        fork
            send_burst();
            send_descriptor();
            return_passes();
        join_none

        for (int cycle = 0; cycle < RUN_CYCLES && estimate_words < 3; cycle++) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);

        $display("checked %0d core_clk and %0d chan_clk edges, %0d unknown samples", core_checked, chan_checked,
                 unknown);
        $display("traffic: %0d symbols taken, %0d estimate words", symbols_taken, estimate_words);
        if (symbols_taken == 0 || estimate_words != 3) begin
            $error("the burst did not reach its estimate");
        end
        if (unknown == 0 && symbols_taken > 0 && estimate_words == 3) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
