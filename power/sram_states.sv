// Count of each SRAM port's enable state at the rising edges of its clock pin, beside tsync_tb.
`timescale 1ns/1ps

module sram_port_states #(
    parameter string INSTANCE = "",
    parameter string PORT = ""
) (
    input wire clk,
    input wire men,
    input wire wen,
    input wire ren
);

    longint count [8];                 // by {MEN, WEN, REN}
    longint unknown = 0;               // edges with an X or Z on the clock or an enable

    initial foreach (count[state]) count[state] = 0;

    // The enables are taken as they stood before the edge's time step, as the
    // macro latches them, so that flops on the same clock cannot race the count.
    always @(posedge clk) begin
        if ($sampled(clk) === 1'b0 && clk === 1'b1
            && !$isunknown({$sampled(men), $sampled(wen), $sampled(ren)}))
            count[{$sampled(men), $sampled(wen), $sampled(ren)}]++;
        else
            unknown++;
    end

    final begin
        foreach (count[state])
            $display("SRAM_STATE %s %s %0d %0d %0d %0d", INSTANCE, PORT, state[2], state[1], state[0], count[state]);
        $display("SRAM_UNKNOWN %s %s %0d", INSTANCE, PORT, unknown);
    end

endmodule

module sram_states;

    // SAMPLE BUFFERS
    sram_port_states #(.INSTANCE("u_sbuf0.u_ram"), .PORT("A")) u_sbuf0_a (
        .clk (tsync_tb.dut.u_sbuf0.u_ram.A_CLK),
        .men (tsync_tb.dut.u_sbuf0.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_sbuf0.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_sbuf0.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf0.u_ram"), .PORT("B")) u_sbuf0_b (
        .clk (tsync_tb.dut.u_sbuf0.u_ram.B_CLK),
        .men (tsync_tb.dut.u_sbuf0.u_ram.B_MEN),
        .wen (tsync_tb.dut.u_sbuf0.u_ram.B_WEN),
        .ren (tsync_tb.dut.u_sbuf0.u_ram.B_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf1.u_ram"), .PORT("A")) u_sbuf1_a (
        .clk (tsync_tb.dut.u_sbuf1.u_ram.A_CLK),
        .men (tsync_tb.dut.u_sbuf1.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_sbuf1.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_sbuf1.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf1.u_ram"), .PORT("B")) u_sbuf1_b (
        .clk (tsync_tb.dut.u_sbuf1.u_ram.B_CLK),
        .men (tsync_tb.dut.u_sbuf1.u_ram.B_MEN),
        .wen (tsync_tb.dut.u_sbuf1.u_ram.B_WEN),
        .ren (tsync_tb.dut.u_sbuf1.u_ram.B_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf2.u_ram"), .PORT("A")) u_sbuf2_a (
        .clk (tsync_tb.dut.u_sbuf2.u_ram.A_CLK),
        .men (tsync_tb.dut.u_sbuf2.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_sbuf2.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_sbuf2.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf2.u_ram"), .PORT("B")) u_sbuf2_b (
        .clk (tsync_tb.dut.u_sbuf2.u_ram.B_CLK),
        .men (tsync_tb.dut.u_sbuf2.u_ram.B_MEN),
        .wen (tsync_tb.dut.u_sbuf2.u_ram.B_WEN),
        .ren (tsync_tb.dut.u_sbuf2.u_ram.B_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf3.u_ram"), .PORT("A")) u_sbuf3_a (
        .clk (tsync_tb.dut.u_sbuf3.u_ram.A_CLK),
        .men (tsync_tb.dut.u_sbuf3.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_sbuf3.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_sbuf3.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_sbuf3.u_ram"), .PORT("B")) u_sbuf3_b (
        .clk (tsync_tb.dut.u_sbuf3.u_ram.B_CLK),
        .men (tsync_tb.dut.u_sbuf3.u_ram.B_MEN),
        .wen (tsync_tb.dut.u_sbuf3.u_ram.B_WEN),
        .ren (tsync_tb.dut.u_sbuf3.u_ram.B_REN)
    );

    // SOFT-SYMBOL BUFFERS
    sram_port_states #(.INSTANCE("u_softbuf0.u_ram"), .PORT("A")) u_softbuf0_a (
        .clk (tsync_tb.dut.u_softbuf0.u_ram.A_CLK),
        .men (tsync_tb.dut.u_softbuf0.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_softbuf0.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_softbuf0.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_softbuf1.u_ram"), .PORT("A")) u_softbuf1_a (
        .clk (tsync_tb.dut.u_softbuf1.u_ram.A_CLK),
        .men (tsync_tb.dut.u_softbuf1.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_softbuf1.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_softbuf1.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_softbuf2.u_ram"), .PORT("A")) u_softbuf2_a (
        .clk (tsync_tb.dut.u_softbuf2.u_ram.A_CLK),
        .men (tsync_tb.dut.u_softbuf2.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_softbuf2.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_softbuf2.u_ram.A_REN)
    );
    sram_port_states #(.INSTANCE("u_softbuf3.u_ram"), .PORT("A")) u_softbuf3_a (
        .clk (tsync_tb.dut.u_softbuf3.u_ram.A_CLK),
        .men (tsync_tb.dut.u_softbuf3.u_ram.A_MEN),
        .wen (tsync_tb.dut.u_softbuf3.u_ram.A_WEN),
        .ren (tsync_tb.dut.u_softbuf3.u_ram.A_REN)
    );

    // WINDOW
    // The sign-off's power window is the whole run, from time zero to the
    // bench's $finish.
    final $display("SRAM_WINDOW %.3f %.3f", 0.0, $realtime);

endmodule
