// the top-level testbench as it stands, with the unit count check beside it
module tb_units;
  timeunit 1ns;
  timeprecision 1ps;

  tb_astoria_tae bench ();

  unit_count_check units (
    .design_units(bench.dut.BUTTERFLY_UNITS),
    .case_units  (bench.case_config[4]),
    .case_path   (bench.case_path)
  );
endmodule
