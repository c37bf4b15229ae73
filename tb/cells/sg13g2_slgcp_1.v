// Behavioural clock gate for local simulation only; the sign-off runs bring the kit's own models.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = enable_latch & CLK;

endmodule
