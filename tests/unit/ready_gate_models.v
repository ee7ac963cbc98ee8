// Stand-ins for the two kit cells that the timing word's ready gates instantiate, as the unit tests
// read no cell library.
module AO21x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  assign Y = (A1 & A2) | B;

endmodule

module AOI21x1_ASAP7_75t_R (
  input  wire A1,
  input  wire A2,
  input  wire B,
  output wire Y
);

  assign Y = ~((A1 & A2) | B);

endmodule
