module tae_ready_gate #(
  parameter bit INVERT = 1'b0
) (
  input  logic ready,
  input  logic qualifier,
  input  logic other,
  output logic result
);

  // kept as an instance so that the late port meets one gate
  if (INVERT) begin : g_inverting
    AOI21x1_ASAP7_75t_R u_cell (
      .A1(ready),
      .A2(qualifier),
      .B (other),
      .Y (result)
    );
  end else begin : g_plain
    AO21x1_ASAP7_75t_R u_cell (
      .A1(ready),
      .A2(qualifier),
      .B (other),
      .Y (result)
    );
  end

endmodule
