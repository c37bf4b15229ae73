module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    logic en;
    always_latch if (!CLK) en = GATE | SCE;
    assign GCLK = CLK & en;
endmodule
