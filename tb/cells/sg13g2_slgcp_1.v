// Scan clock gate cell model
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire GATE,
  input wire CLK,
  input wire SCE
);

  reg enable;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
