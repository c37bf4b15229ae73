// Unit testbench of the burst writer handing kept bursts over between two core resets.
`timescale 1ns / 1ps
module tb_writer;

    localparam int BURSTS = 4;
    localparam int BURST_WORDS = 42;        // sync, header and 40 payload words
    localparam int FIRST_EDGE = 3;          // hand-over edges after core_rst_n rises
    localparam int SPACING = 3;
    localparam int WATCH_EDGES = 16;

    logic chan_clk = 1'b0;
    logic chan_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    always #5.208 chan_clk = ~chan_clk;

    // DUT SIGNALS

    logic             chan_rst_sync_n;
    logic             own_rst_sync_n;
    logic [31:0]      smp_data = '0;
    logic             smp_valid = 1'b0;
    logic             smp_ready;
    logic [3:0]       sbuf_wen;
    logic [8:0]       sbuf_waddr;
    logic [31:0]      sbuf_wdata;
    logic [3:0]       fill_toggle;
    logic [3:0][7:0]  side_tag;
    logic [3:0][3:0]  side_carrier;
    logic [3:0][8:0]  side_length;
    logic [3:0][7:0]  side_discards;
    logic [3:0][10:0] side_global;
    logic [3:0][16:0] side_settings;

    logic [31:0] stream [BURSTS * BURST_WORDS];
    int          errors = 0;
    int          cases = 0;

    tsync_rst_sync u_chan_rst (
        .clk       (chan_clk),
        .rst_in_n  (chan_rst_n),
        .test_mode (1'b0),
        .rst_out_n (chan_rst_sync_n)
    );

    tsync_rst_sync u_own_rst (
        .clk       (chan_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (own_rst_sync_n)
    );

    // The core stays in reset, so no buffer is ever released.
    tsync_writer dut (
        .clk            (chan_clk),
        .rst_n          (chan_rst_sync_n),
        .own_rst_n      (own_rst_sync_n),
        .scan_en        (1'b0),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .sbuf_wen       (sbuf_wen),
        .sbuf_waddr     (sbuf_waddr),
        .sbuf_wdata     (sbuf_wdata),
        .fill_toggle    (fill_toggle),
        .release_toggle (4'd0),
        .side_tag       (side_tag),
        .side_carrier   (side_carrier),
        .side_length    (side_length),
        .side_discards  (side_discards),
        .side_global    (side_global),
        .side_settings  (side_settings)
    );

    task automatic error(input string message);
        $display("ERROR %s", message);
        errors++;
    endtask

    // STIMULUS

    task automatic send_bursts();
        int index = 0;
        while (index < BURSTS * BURST_WORDS) begin
            @(negedge chan_clk);
            smp_data = stream[index];
            smp_valid = 1'b1;
            if (smp_ready)
                index++;
        end
        @(negedge chan_clk);
        smp_valid = 1'b0;
    endtask

    // Edges, counted from the rise, at which one more toggle has flipped.
    // core_rst_n rises 2 ns after an edge, and falls 5 ns after edge
    // fall_edge when fall_edge is above zero.
    task automatic watch_rise(input int fall_edge, output int flips [$]);
        logic [3:0] previous;
        @(posedge chan_clk);
        #2;
        core_rst_n = 1'b1;
        previous = fill_toggle;
        flips = {};
        for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
            @(posedge chan_clk);
            #1;
            if ($countones(fill_toggle & ~previous) > 1)
                error($sformatf("edge %0d: toggles %b after %b, more than one flip", edge_index, fill_toggle, previous));
            if (fill_toggle & ~previous)
                flips.push_back(edge_index);
            previous = fill_toggle;
            if (edge_index == fall_edge) begin
                #4;
                core_rst_n = 1'b0;
            end
        end
    endtask

    // CASES

    // Each case keeps four bursts through a core reset, lets core_rst_n
    // rise and fall again after fall_edge edges, and counts the bursts that
    // a third rise hands over.
    task automatic run_case(input int fall_edge);
        int first [$];
        int second [$];
        int handed;

        core_rst_n = 1'b0;
        chan_rst_n = 1'b0;
        repeat (5) @(posedge chan_clk);
        chan_rst_n = 1'b1;
        repeat (5) @(posedge chan_clk);
        send_bursts();
        repeat (5) @(posedge chan_clk);
        if (fill_toggle != 4'd0)
            error($sformatf("fall after %0d: toggles %b before the rise", fall_edge, fill_toggle));

        watch_rise(fall_edge, first);
        handed = 0;
        for (int turn = 0; turn < BURSTS; turn++) begin
            if (FIRST_EDGE + SPACING * turn <= fall_edge + 1)
                handed++;
        end
        if (first.size() != handed)
            error($sformatf("fall after %0d: %0d bursts handed over, expected %0d", fall_edge, first.size(), handed));
        foreach (first[turn]) begin
            if (first[turn] != FIRST_EDGE + SPACING * turn)
                error($sformatf("fall after %0d: hand-over %0d at edge %0d, expected %0d", fall_edge, turn,
                                first[turn], FIRST_EDGE + SPACING * turn));
        end

        repeat (10) @(posedge chan_clk);
        if (fill_toggle != 4'd0)
            error($sformatf("fall after %0d: toggles %b in the second reset", fall_edge, fill_toggle));

        watch_rise(0, second);
        if (second.size() != BURSTS - handed)
            error($sformatf("fall after %0d: %0d bursts kept again, expected %0d", fall_edge, second.size(),
                            BURSTS - handed));
        foreach (second[turn]) begin
            if (second[turn] != FIRST_EDGE + SPACING * turn)
                error($sformatf("fall after %0d: second hand-over %0d at edge %0d, expected %0d", fall_edge, turn,
                                second[turn], FIRST_EDGE + SPACING * turn));
        end
        cases++;
    endtask

    initial begin
        string path;
        if (!$value$plusargs("stream=%s", path))
            $fatal(1, "no +stream file");
        $readmemh(path, stream);
        for (int fall_edge = 1; fall_edge <= 12; fall_edge++) begin
            run_case(fall_edge);
        end
        $display("%0d cases, %0d errors", cases, errors);
        if (errors == 0 && cases == 12)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
