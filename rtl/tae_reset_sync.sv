module tae_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  assign reset = !stage2_reg && !scan_mode;

endmodule
