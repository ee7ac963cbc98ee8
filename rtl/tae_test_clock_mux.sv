module tae_test_clock_mux (
  input  logic clock,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clock_out
);

  logic function_mode;

  assign function_mode = !scan_mode;

  // kept as an instance so that synthesis leaves the clock path alone
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clock),
    .A2(function_mode),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y (clock_out)
  );

endmodule
