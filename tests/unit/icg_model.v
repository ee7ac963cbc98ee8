// Stand-in for the kit's clock gate in the unit tests, whose model is built from primitives that
// not every simulator takes. The enable passes while the clock is low and is held while it is high.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
