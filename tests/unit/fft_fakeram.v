// Stand-in for the platform's behavioural macro model, which ORs a write into the stored word.
// This one overwrites the word, as the macro does, and keeps the model's port names and its
// undefined read data when the macro is not enabled.
`timescale 1ns / 1ps

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        $error("macro enabled with an unknown write or address");
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
