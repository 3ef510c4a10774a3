// Simulation model of the kit's integrated clock gate, fastest flavour
// The ECO swaps a gate that misses setup at its enable to this flavour, which
// shares the function of ICGx1_ASAP7_75t_L.

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
