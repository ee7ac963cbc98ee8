module tb_sram_clock;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 24;
  localparam int RESET_LATENCY = 2;
  localparam int IDLE = 64;
  localparam string NAMES [MACROS] = '{
    "u_capture_p0_a0_b0", "u_capture_p0_a0_b1", "u_capture_p0_a0_b2", "u_capture_p0_a0_b3",
    "u_capture_p0_a1_b0", "u_capture_p0_a1_b1", "u_capture_p0_a1_b2", "u_capture_p0_a1_b3",
    "u_capture_p1_a0_b0", "u_capture_p1_a0_b1", "u_capture_p1_a0_b2", "u_capture_p1_a0_b3",
    "u_capture_p1_a1_b0", "u_capture_p1_a1_b1", "u_capture_p1_a1_b2", "u_capture_p1_a1_b3",
    "u_scratch_b0", "u_scratch_b1", "u_scratch_b2", "u_scratch_b3",
    "u_estimate_0", "u_estimate_1", "u_estimate_2", "u_estimate_3"
  };

  tb_astoria_tae bench ();

  unit_count_check units (
    .design_units(bench.dut.BUTTERFLY_UNITS),
    .case_units  (bench.case_config[4]),
    .case_path   (bench.case_path)
  );

  // scenarios the run must contain besides the traffic ones
  string expected = "";
  bit    want_switch = 0;
  bit    want_reset = 0;
  int    bad_items = 0;

  initial begin
    string item;
    int start;
    if ($value$plusargs("sram_clock_expect=%s", expected)) begin
      start = 0;
      for (int k = 0; k <= expected.len(); k++) begin
        if (k == expected.len() || expected[k] == ",") begin
          item = expected.substr(start, k - 1);
          if (item == "switch")
            want_switch = 1;
          else if (item == "reset")
            want_reset = 1;
          else begin
            $display("SRAM CLOCK FAIL at 0.000 ns: unknown scenario '%s' in +sram_clock_expect=%s", item, expected);
            bad_items++;
          end
          start = k + 1;
        end
      end
    end
  end

  // pins
  logic               core_clock;
  logic               scan_enable;
  logic               core_reset_n;
  logic [MACROS-1:0]  pin_enable;
  logic [MACROS-1:0]  pin_write;
  logic [MACROS-1:0]  macro_clock;
  logic [MACROS-1:0]  macro_enable;
  logic [127:0]       macro_read [MACROS];
  logic [MACROS-1:0]  recent;

  assign core_clock = bench.dut.u_buffers.clock;
  assign scan_enable = bench.dut.scan_enable;
  assign core_reset_n = bench.dut.core_reset_n;
  assign pin_enable = bench.dut.u_buffers.pin_enable;
  assign pin_write = bench.dut.u_buffers.pin_write;

`define SRAM_PINS(index, name) \
  assign macro_clock[index] = bench.dut.u_buffers.name.u_macro.clk; \
  assign macro_enable[index] = bench.dut.u_buffers.name.u_macro.ce_in; \
  assign macro_read[index] = bench.dut.u_buffers.name.u_macro.rd_out;

  `SRAM_PINS(0, u_capture_p0_a0_b0)
  `SRAM_PINS(1, u_capture_p0_a0_b1)
  `SRAM_PINS(2, u_capture_p0_a0_b2)
  `SRAM_PINS(3, u_capture_p0_a0_b3)
  `SRAM_PINS(4, u_capture_p0_a1_b0)
  `SRAM_PINS(5, u_capture_p0_a1_b1)
  `SRAM_PINS(6, u_capture_p0_a1_b2)
  `SRAM_PINS(7, u_capture_p0_a1_b3)
  `SRAM_PINS(8, u_capture_p1_a0_b0)
  `SRAM_PINS(9, u_capture_p1_a0_b1)
  `SRAM_PINS(10, u_capture_p1_a0_b2)
  `SRAM_PINS(11, u_capture_p1_a0_b3)
  `SRAM_PINS(12, u_capture_p1_a1_b0)
  `SRAM_PINS(13, u_capture_p1_a1_b1)
  `SRAM_PINS(14, u_capture_p1_a1_b2)
  `SRAM_PINS(15, u_capture_p1_a1_b3)
  `SRAM_PINS(16, u_scratch_b0)
  `SRAM_PINS(17, u_scratch_b1)
  `SRAM_PINS(18, u_scratch_b2)
  `SRAM_PINS(19, u_scratch_b3)
  `SRAM_PINS(20, u_estimate_0)
  `SRAM_PINS(21, u_estimate_1)
  `SRAM_PINS(22, u_estimate_2)
  `SRAM_PINS(23, u_estimate_3)

`undef SRAM_PINS

  // core reset
  // The reset reaches pin_enable through its synchronizer's asynchronous clear and one register,
  // so a macro may still clock on the first two core edges of a reset and must be stopped after.
  int  reset_edges = 0;
  int  resets = 0;
  int  resets_in_traffic = 0;
  bit  traffic_at_fall = 0;
  bit  stop_checked = 0;
  logic reset_quiet;

  assign reset_quiet = reset_edges > RESET_LATENCY;

  always @(negedge core_reset_n) begin
    resets++;
    traffic_at_fall = |recent;
    stop_checked = 0;
  end

  always @(posedge core_clock) begin
    if (core_reset_n === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
  end

  always @(negedge core_clock) begin
    if (reset_quiet)
      stop_checked = 1;
  end

  always @(posedge core_reset_n) begin
    if (traffic_at_fall && stop_checked)
      resets_in_traffic++;
    traffic_at_fall = 0;
  end

  // core clock switches
  // A switch is a change of more than a quarter in the core clock period, once the new period has
  // held for four cycles.
  realtime last_rise = -1.0;
  realtime candidate = 0.0;
  realtime settled = 0.0;
  int      same_periods = 0;
  int      switches = 0;
  int      switches_in_traffic = 0;

  always @(posedge core_clock) begin
    realtime period;
    if (last_rise >= 0.0) begin
      period = $realtime - last_rise;
      if (period > 0.99 * candidate && period < 1.01 * candidate) begin
        same_periods++;
      end else begin
        candidate = period;
        same_periods = 1;
      end
      if (same_periods == 4) begin
        if (settled > 0.0 && (candidate > 1.25 * settled || candidate < 0.8 * settled)) begin
          switches++;
          if (|recent)
            switches_in_traffic++;
        end
        settled = candidate;
      end
    end
    last_rise = $realtime;
  end

  // macros
  for (genvar i = 0; i < MACROS; i++) begin : g_macros
    sram_clock_monitor #(.NAME(NAMES[i]), .IDLE(IDLE)) monitor (
      .core_clock  (core_clock),
      .scan_enable (scan_enable),
      .reset_quiet (reset_quiet),
      .pin_enable  (pin_enable[i]),
      .pin_write   (pin_write[i]),
      .macro_clock (macro_clock[i]),
      .macro_enable(macro_enable[i]),
      .macro_read  (macro_read[i]),
      .recent      (recent[i])
    );
  end

  // summary
  int edges [MACROS];
  int after_idle [MACROS];
  int back_to_back [MACROS];
  int read_then_idle [MACROS];
  int errors_at [MACROS];
  int armed [MACROS];
  int shift_cycles [MACROS];

  final begin : summary
    int errors;
    int total_edges;
    int total_after_idle;
    int total_back_to_back;
    int total_read_then_idle;
    int total_shift;
    int silent;
    string line;

    // a run that the unit count check stopped at its start has no traffic to count
    if (!units.matched) begin
      $display("SRAM CLOCK FAIL: stopped by the unit count check");
      disable summary;
    end

    collect();

    errors = bad_items;
    total_edges = 0;
    total_after_idle = 0;
    total_back_to_back = 0;
    total_read_then_idle = 0;
    total_shift = 0;
    silent = 0;
    for (int i = 0; i < MACROS; i++) begin
      errors += errors_at[i];
      total_edges += edges[i];
      total_after_idle += after_idle[i];
      total_back_to_back += back_to_back[i];
      total_read_then_idle += read_then_idle[i];
      total_shift += shift_cycles[i];
      if (edges[i] == 0)
        silent++;
    end

    for (int group = 0; group < MACROS / 4; group++) begin
      line = "sram_clock: edges";
      for (int i = 4 * group; i < 4 * group + 4; i++)
        line = {line, $sformatf(" %s %0d", NAMES[i], edges[i])};
      $display("%s", line);
    end
    $display("sram_clock: %0d edges at %0d macros, %0d macros never clocked, %0d shift cycles skipped",
             total_edges, MACROS - silent, silent, total_shift);
    $display("sram_clock: %0d accesses after %0d or more idle cycles, %0d back to back, %0d reads followed by idle cycles",
             total_after_idle, IDLE, total_back_to_back, total_read_then_idle);
    $display("sram_clock: %0d core clock switches, %0d in traffic; %0d core resets, %0d in traffic with the macros stopped",
             switches, switches_in_traffic, resets, resets_in_traffic);
    for (int i = 0; i < MACROS; i++)
      if (errors_at[i] > 0)
        $display("sram_clock: %s: %0d errors", NAMES[i], errors_at[i]);

    if (total_edges == 0) begin
      $display("sram_clock: no macro ever clocked, so the run shows nothing");
      errors++;
    end
    for (int i = 0; i < MACROS; i++) begin
      if (!armed[i]) begin
        $display("sram_clock: %s: pin_enable and the clock pin were never known, so nothing was checked", NAMES[i]);
        errors++;
      end else if (edges[i] == 0 && total_edges > 0) begin
        $display("sram_clock: %s never clocked", NAMES[i]);
        errors++;
      end
    end
    if (total_after_idle == 0) begin
      $display("sram_clock: no access after a long idle");
      errors++;
    end
    if (total_back_to_back == 0) begin
      $display("sram_clock: no back-to-back accesses");
      errors++;
    end
    if (total_read_then_idle == 0) begin
      $display("sram_clock: no read followed by idle cycles");
      errors++;
    end
    if (want_switch && switches_in_traffic == 0) begin
      $display("sram_clock: the run asks for a core clock switch in traffic and has none");
      errors++;
    end
    if (want_reset && resets_in_traffic == 0) begin
      $display("sram_clock: the run asks for a core reset in traffic and has none");
      errors++;
    end

    if (errors == 0)
      $display("SRAM CLOCK PASS");
    else
      $display("SRAM CLOCK FAIL: %0d errors", errors);
  end

  // Generate blocks are named by constant index only, so the counts are copied out one by one.
  function automatic void collect();
`define SRAM_COUNTS(index) \
    edges[index] = g_macros[index].monitor.edges; \
    after_idle[index] = g_macros[index].monitor.after_idle; \
    back_to_back[index] = g_macros[index].monitor.back_to_back; \
    read_then_idle[index] = g_macros[index].monitor.read_then_idle; \
    errors_at[index] = g_macros[index].monitor.errors; \
    armed[index] = g_macros[index].monitor.armed; \
    shift_cycles[index] = g_macros[index].monitor.shift_cycles;
    `SRAM_COUNTS(0) `SRAM_COUNTS(1) `SRAM_COUNTS(2) `SRAM_COUNTS(3)
    `SRAM_COUNTS(4) `SRAM_COUNTS(5) `SRAM_COUNTS(6) `SRAM_COUNTS(7)
    `SRAM_COUNTS(8) `SRAM_COUNTS(9) `SRAM_COUNTS(10) `SRAM_COUNTS(11)
    `SRAM_COUNTS(12) `SRAM_COUNTS(13) `SRAM_COUNTS(14) `SRAM_COUNTS(15)
    `SRAM_COUNTS(16) `SRAM_COUNTS(17) `SRAM_COUNTS(18) `SRAM_COUNTS(19)
    `SRAM_COUNTS(20) `SRAM_COUNTS(21) `SRAM_COUNTS(22) `SRAM_COUNTS(23)
`undef SRAM_COUNTS
  endfunction
endmodule

// One macro, watched in windows that run from one falling core edge to the next, so each window
// holds one rising core edge and the macro edge it may pass. pin_enable, pin_write and ce_in are
// sampled at the window's start, because the gated edge and their new values share a time step.
module sram_clock_monitor #(
  parameter string NAME = "",
  parameter int    IDLE = 64
) (
  input  logic         core_clock,
  input  logic         scan_enable,
  input  logic         reset_quiet,
  input  logic         pin_enable,
  input  logic         pin_write,
  input  logic         macro_clock,
  input  logic         macro_enable,
  input  logic [127:0] macro_read,
  output logic         recent
);
  localparam int READ_IDLE = 2;
  localparam int PRINTED = 4;

  int edges = 0;
  int after_idle = 0;
  int back_to_back = 0;
  int read_then_idle = 0;
  int shift_cycles = 0;
  int errors = 0;
  bit armed = 0;

  int           window_edges = 0;
  logic         enable_before = 'x;
  logic         write_before = 'x;
  logic         pin_before = 'x;
  logic         shift_before = 'x;
  logic         last_clock = 'x;
  logic         last_enable = 0;
  logic [127:0] read_before;
  int           idle_cycles = 0;
  bit           clocked = 0;
  bit           read_waiting = 0;
  int           read_idle_cycles = 0;

  assign recent = clocked && idle_cycles < IDLE;

  function automatic void report(string what);
    errors++;
    if (errors <= PRINTED)
      $display("SRAM CLOCK FAIL at %0.3f ns: %s %s", $realtime, NAME, what);
  endfunction

  // edges at the pin
  always @(macro_clock) begin
    if (armed && $isunknown(macro_clock)) begin
      report($sformatf("clock pin went to %b", macro_clock));
    end else if (last_clock === 1'b0 && macro_clock === 1'b1) begin
      edges++;
      window_edges++;
      if (armed && shift_before === 1'b0 && scan_enable === 1'b0 && pin_before !== 1'b1)
        report($sformatf("clock edge with ce_in %b", pin_before));
    end
    last_clock = macro_clock;
  end

  // one core cycle
  always @(negedge core_clock) begin
    if (armed) begin
      if ($isunknown({shift_before, scan_enable})) begin
        report("scan_enable unknown");
      end else if (shift_before || scan_enable) begin
        shift_cycles++;
      end else begin
        if ($isunknown({enable_before, write_before})) begin
          report($sformatf("pin_enable %b, pin_write %b", enable_before, write_before));
        end else if (window_edges != int'(enable_before)) begin
          if (window_edges == 0)
            report("no clock edge in a core cycle with pin_enable 1");
          else if (window_edges == 1)
            report("a clock edge in a core cycle with pin_enable 0");
          else
            report($sformatf("%0d clock edges in a core cycle with pin_enable %b", window_edges, enable_before));
        end
        if (pin_before !== enable_before)
          report($sformatf("ce_in %b with pin_enable %b", pin_before, enable_before));
        if (window_edges == 0 && macro_read !== read_before)
          report("rd_out changed without a clock edge");
        if (reset_quiet && window_edges != 0)
          report("clocked under core reset");

        if (enable_before === 1'b1 && window_edges == 1) begin
          if (clocked && idle_cycles >= IDLE)
            after_idle++;
          if (last_enable === 1'b1)
            back_to_back++;
          read_waiting = write_before === 1'b0;
          read_idle_cycles = 0;
        end else if (window_edges == 0 && read_waiting) begin
          read_idle_cycles++;
          if (read_idle_cycles == READ_IDLE) begin
            read_then_idle++;
            read_waiting = 0;
          end
        end
      end
    end

    if (window_edges == 0) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
      if (armed)
        clocked = 1;
    end
    last_enable = armed ? enable_before : 1'b0;

    if (!armed && !$isunknown({pin_enable, macro_enable, macro_clock}))
      armed = 1;
    window_edges = 0;
    enable_before = pin_enable;
    write_before = pin_write;
    pin_before = macro_enable;
    shift_before = scan_enable;
    read_before = macro_read;
  end
endmodule
