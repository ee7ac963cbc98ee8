module tae_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic reset_n,
  input  logic select,
  output logic core_clock,
  output logic select_active
);

  logic select_high;
  logic low_enable_high;
  logic select_low;
  logic high_enable_low;
  logic high_enable_reg;
  logic low_enable_reg;
  logic high_clock;
  logic low_clock;
  logic function_clock;

  // clk_hi side
  tae_sync #(
    .WIDTH(2)
  ) u_high_sync (
    .clock(clk_hi),
    .d    ({select, low_enable_reg}),
    .q    ({select_high, low_enable_high})
  );

  // A reset sets the clk_hi enable and clears the clk_lo enable at once. At the release both
  // registers already hold the value that their inputs give, so the release cannot upset them.
  always_ff @(posedge clk_hi or negedge reset_n) begin
    if (!reset_n)
      high_enable_reg <= 1'b1;
    else
      high_enable_reg <= !select_high && !low_enable_high;
  end

  tae_clock_gate u_high_gate (
    .clock      (clk_hi),
    .enable     (high_enable_reg),
    .test_enable(1'b0),
    .gated_clock(high_clock)
  );

  // clk_lo side
  tae_sync #(
    .WIDTH(2)
  ) u_low_sync (
    .clock(clk_lo),
    .d    ({select, high_enable_reg}),
    .q    ({select_low, high_enable_low})
  );

  always_ff @(posedge clk_lo or negedge reset_n) begin
    if (!reset_n)
      low_enable_reg <= 1'b0;
    else
      low_enable_reg <= select_low && !high_enable_low;
  end

  tae_clock_gate u_low_gate (
    .clock      (clk_lo),
    .enable     (low_enable_reg),
    .test_enable(1'b0),
    .gated_clock(low_clock)
  );

  // root
  OR2x2_ASAP7_75t_L u_clock_or (
    .A(high_clock),
    .B(low_clock),
    .Y(function_clock)
  );

  tae_test_clock_mux u_test_select (
    .clock    (function_clock),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clock_out(core_clock)
  );

  assign select_active = low_enable_reg;

endmodule
