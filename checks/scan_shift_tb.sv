// Scan shift through every chain of the stitched netlist, in shift mode.
`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS = 8;
    parameter int WINDOW = 96;           // pattern bits that must come out in order

    localparam real HALF = 20.0;         // 25 MHz on both clocks

    logic core_clk = 1'b0;
    logic chan_clk = 1'b0;

    always #HALF core_clk = ~core_clk;
    always #HALF chan_clk = ~chan_clk;

    // TOP

    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        smp_ready;
    logic        desc_ready;
    logic [31:0] sym_data;
    logic        sym_last;
    logic        sym_valid;
    logic        llr_credit;
    logic [31:0] est_data;
    logic        est_valid;

    tsync dut (
        .core_clk, .chan_clk, .core_rst_n(1'b1), .chan_rst_n(1'b1),
        .smp_data(32'd0), .smp_valid(1'b0), .smp_ready,
        .desc_data(48'd0), .desc_valid(1'b0), .desc_ready,
        .sym_data, .sym_last, .sym_valid, .sym_ready(1'b0),
        .llr_data(32'd0), .llr_last(1'b0), .llr_valid(1'b0), .llr_credit,
        .est_data, .est_valid, .est_ready(1'b0),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in, .scan_out
    );

    // CHAIN LENGTHS

    int expected [CHAINS];
    int longest = 0;
    int errors = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
                $error("no length for chain %0d", chain);
                $display("BENCH FAIL");
                $finish;
            end
            longest = (expected[chain] > longest) ? expected[chain] : longest;
        end
    end

    // SHIFT
    // scan_in changes and scan_out is sampled at the falling edge, so a bit
    // driven in shift k comes out in sample k + length.

    logic pattern [CHAINS][];
    logic seen [CHAINS][];
    int   shifts;

    initial begin
        #1;
        shifts = longest + WINDOW + 8;
        for (int chain = 0; chain < CHAINS; chain++) begin
            pattern[chain] = new[shifts];
            seen[chain] = new[shifts];
            for (int k = 0; k < shifts; k++) begin
                pattern[chain][k] = 1'($urandom);
            end
        end

        for (int k = 0; k < shifts; k++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][k] = scan_out[chain];
                scan_in[chain] = pattern[chain][k];
            end
        end

        // DELAY PER CHAIN
        // The chains start unknown, so no delay shorter than the chain can
        // match the whole window.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found;
            found = -1;
            for (int delay = 1; delay + WINDOW <= shifts && found < 0; delay++) begin
                bit match;
                match = 1'b1;
                for (int j = 0; j < WINDOW && match; j++) begin
                    match = (seen[chain][delay + j] === pattern[chain][j]);
                end
                if (match) begin
                    found = delay;
                end
            end
            if (found < 0) begin
                $error("chain %0d: the pattern never comes out of scan_out[%0d]", chain, chain);
                errors++;
            end else if (found != expected[chain]) begin
                $error("chain %0d: the pattern comes out after %0d shifts, the chain lists %0d flops", chain,
                       found, expected[chain]);
                errors++;
            end else begin
                $display("chain %0d: %0d shifts, as listed", chain, found);
            end
        end

        $display("%0d shifts on each chain", shifts);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d chains", errors);
        end
        $finish;
    end

endmodule
