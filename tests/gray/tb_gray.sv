// Gray pointer monitor around the top-level testbench. The testbench runs unchanged inside; each of
// the capture FIFO's two pointer crossings is watched at its synchronizer's input, on the sending
// clock, and at its output, on the receiving clock:
//  - the sent code changes at most one bit a sending cycle, except in a cycle after the sending side
//    held its FIFO half, when it must restart at zero;
//  - a change of more than one bit reaches the receiving side only while that side holds its half.
// Each monitor also counts what it saw, and the run fails if a pointer never moved or never
// restarted when the case asks for it (GRAY_RESTARTS), so that a run which never exercises the
// pointers cannot pass.
module tb_gray;
  timeunit 1ns;
  timeprecision 1ps;

  tb_astoria_tae bench ();

  unit_count_check units (
    .design_units(bench.dut.BUTTERFLY_UNITS),
    .case_units  (bench.case_config[4]),
    .case_path   (bench.case_path)
  );

  int restarts_wanted = 0;
  initial begin
    if (!$value$plusargs("gray_restarts=%d", restarts_wanted))
      restarts_wanted = 0;
  end

  gray_crossing_monitor write_pointer (
    .source_clock(bench.dut.u_capture.dfe_clock),
    .source_hold (bench.dut.u_capture.dfe_hold),
    .source_code (bench.dut.u_capture.u_write_pointer_sync.d),
    .dest_clock  (bench.dut.u_capture.clock),
    .dest_hold   (bench.dut.u_capture.hold),
    .dest_code   (bench.dut.u_capture.u_write_pointer_sync.q)
  );

  gray_crossing_monitor read_pointer (
    .source_clock(bench.dut.u_capture.clock),
    .source_hold (bench.dut.u_capture.hold),
    .source_code (bench.dut.u_capture.u_read_pointer_sync.d),
    .dest_clock  (bench.dut.u_capture.dfe_clock),
    .dest_hold   (bench.dut.u_capture.dfe_hold),
    .dest_code   (bench.dut.u_capture.u_read_pointer_sync.q)
  );

  final begin
    int errors;
    errors = write_pointer.errors + read_pointer.errors;
    $display("gray: write pointer: %0d one-bit steps, %0d restarts under hold, %0d wide changes received under hold, %0d errors",
             write_pointer.steps, write_pointer.restarts, write_pointer.wide_received, write_pointer.errors);
    $display("gray: read pointer: %0d one-bit steps, %0d restarts under hold, %0d wide changes received under hold, %0d errors",
             read_pointer.steps, read_pointer.restarts, read_pointer.wide_received, read_pointer.errors);
    if (write_pointer.steps == 0 || read_pointer.steps == 0) begin
      $display("gray: a pointer never moved, so the run shows nothing");
      errors++;
    end
    if (write_pointer.restarts + read_pointer.restarts < restarts_wanted) begin
      $display("gray: %0d restarts seen, the case asks for at least %0d",
               write_pointer.restarts + read_pointer.restarts, restarts_wanted);
      errors++;
    end
    if (errors == 0)
      $display("GRAY PASS");
    else
      $display("GRAY FAIL: %0d errors", errors);
  end
endmodule

// One pointer crossing. Codes are sampled on the falling edge of each clock, when the registers
// that the rising edge wrote have settled; the holds are decoded from registers of the same clock.
module gray_crossing_monitor (
  input logic       source_clock,
  input logic       source_hold,
  input logic [4:0] source_code,
  input logic       dest_clock,
  input logic       dest_hold,
  input logic [4:0] dest_code
);
  int   steps = 0;
  int   restarts = 0;
  int   wide_received = 0;
  int   errors = 0;
  logic [4:0] last_sent = 'x;
  logic       last_hold = 'x;
  logic [4:0] last_received = 'x;

  always @(negedge source_clock) begin
    if (!$isunknown({last_sent, last_hold, source_code})) begin
      if (last_hold) begin
        if (source_code != '0) begin
          $display("GRAY FAIL at %0t: %m sent %b after a held cycle, not zero", $time, source_code);
          errors++;
        end else if (last_sent != '0) begin
          restarts++;
        end
      end else if ($countones(source_code ^ last_sent) > 1) begin
        $display("GRAY FAIL at %0t: %m sent %b after %b, %0d bits in one cycle", $time, source_code,
                 last_sent, $countones(source_code ^ last_sent));
        errors++;
      end else if (source_code != last_sent) begin
        steps++;
      end
    end
    last_sent = source_code;
    last_hold = source_hold;
  end

  always @(negedge dest_clock) begin
    if (!$isunknown({last_received, dest_code}) && $countones(dest_code ^ last_received) > 1) begin
      if (dest_hold === 1'b1) begin
        wide_received++;
      end else begin
        $display("GRAY FAIL at %0t: %m received %b after %b outside the receiving side's hold", $time,
                 dest_code, last_received);
        errors++;
      end
    end
    last_received = dest_code;
  end
endmodule
