// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v: clock gate model for own simulations
// ----------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
