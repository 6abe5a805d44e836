// Behavioural clock gate cell for the project's own simulations: the enable is latched while the clock is low.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
