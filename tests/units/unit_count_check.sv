// Stops a run whose case assumes another number of butterfly units than the design was built with
// (config.hex line 4). The cases at one and two units differ only in timing and in the bursts, so
// most runs at the wrong count would still pass.
module unit_count_check (
  input int          design_units,
  input logic [31:0] case_units,
  input var string   case_path
);
  timeunit 1ns;
  timeprecision 1ps;

  bit checked = 0;
  bit matched = 0;

  initial begin
    wait (!$isunknown(case_units));
    checked = 1;
    matched = case_units == design_units;
    if (matched) begin
      $display("unit count: design %0d, case %0d", design_units, case_units);
    end else begin
      $display("unit count: design %0d, case %0d (%s), UNIT COUNT FAIL", design_units, case_units, case_path);
      $error("the case assumes %0d butterfly units, the design has %0d", case_units, design_units);
      $finish;
    end
  end

  final
    if (!checked)
      $display("unit count: the case gave no unit count, UNIT COUNT FAIL");
endmodule
