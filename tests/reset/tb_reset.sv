`timescale 1ps/1ps

module tb_reset;

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] COMMAND_IDLE = 2'b00;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;

  logic        clk_hi = 1'b0;
  logic        clk_lo = 1'b0;
  logic        dfe_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_reset_n;
  logic        dfe_reset_n;
  logic        ring_reset_n;
  logic [63:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_symbol_start = 1'b0;
  logic        timing_ready = 1'b0;
  logic        slot_strobe = 1'b0;
  logic [47:0] ring_in = '0;
  logic [63:0] timing_word;
  logic        timing_valid;
  logic [47:0] ring_out;
  logic [15:0] scan_out;

  bit          checking = 1'b0;
  int          errors = 0;
  int          checks = 0;

  astoria_tae dut (
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .sample_symbol_start(sample_symbol_start),
    .timing_word        (timing_word),
    .timing_valid       (timing_valid),
    .timing_ready       (timing_ready),
    .slot_strobe        (slot_strobe),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .clk_hi             (clk_hi),
    .clk_lo             (clk_lo),
    .dfe_clk            (dfe_clk),
    .ring_clk           (ring_clk),
    .scan_clk           (scan_clk),
    .core_reset_n       (core_reset_n),
    .dfe_reset_n        (dfe_reset_n),
    .ring_reset_n       (ring_reset_n),
    .scan_mode          (1'b0),
    .scan_enable        (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // the resets are asserted before the clocks start, as at power-up
  initial begin
    #1;
    core_reset_n = 1'b0;
    dfe_reset_n = 1'b0;
    ring_reset_n = 1'b0;
  end

  initial begin
    #1000;
    fork
      forever #339 clk_hi = !clk_hi;
      forever #678 clk_lo = !clk_lo;
      forever #4069 dfe_clk = !dfe_clk;
      forever #10000 ring_clk = !ring_clk;
      forever #5000 scan_clk = !scan_clk;
    join
  end

  // control outputs, checked on every edge of their clocks from the time the power-up resets have acted
  always @(posedge clk_hi) begin
    if (checking) begin
      checks++;
      if ($isunknown(timing_valid)) begin
        $error("timing_valid unknown at %0t", $time);
        errors++;
      end
      if ($isunknown(scan_out)) begin
        $error("scan_out unknown at %0t", $time);
        errors++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(ring_out[47:46])) begin
        $error("ring_out command unknown at %0t", $time);
        errors++;
      end
    end
  end

  task automatic settle(input string name);
    repeat (16) @(posedge ring_clk);
    $display("%0t: after %s, timing_valid %b, ring_out command %b, scan_out %h", $time, name, timing_valid, ring_out[47:46], scan_out);
  endtask

  // one ring access; returns the response flit
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] response);
    @(negedge ring_clk);
    ring_in = {command, NODE, address, data};
    @(negedge ring_clk);
    ring_in = '0;
    response = 'x;
    for (int k = 0; k < 40; k++) begin
      @(posedge ring_clk);
      #1;
      if (ring_out[47:46] == COMMAND_RESPONSE && ring_out[45:40] == NODE) begin
        response = ring_out;
        break;
      end
    end
    if ($isunknown(response)) begin
      $error("no response to a ring access at %0t", $time);
      errors++;
    end
  endtask

  task automatic expect_response(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                                 input logic [1:0] status, input logic [31:0] read_data, input string name);
    logic [47:0] response;
    ring_access(command, address, data, response);
    if (response[39:38] !== status || response[31:0] !== read_data) begin
      $error("%s: status %b data %h, expected %b %h", name, response[39:38], response[31:0], status, read_data);
      errors++;
    end else begin
      $display("%0t: %s: status %b data %h", $time, name, response[39:38], response[31:0]);
    end
  endtask

  initial begin
    $display("unit count: design %0d", dut.BUTTERFLY_UNITS);

    // all three together, as at power-up
    #100000;
    checking = 1'b1;
    #100000;
    core_reset_n = 1'b1;
    dfe_reset_n = 1'b1;
    ring_reset_n = 1'b1;
    settle("all resets");
    expect_response(COMMAND_READ, 8'h00, 32'd0, 2'b00, 32'h4154_0001, "identity read");
    expect_response(COMMAND_WRITE, 8'h05, 32'h0000_2A30, 2'b00, 32'd0, "detect write");

    // core alone, at its minimum length
    @(negedge clk_hi);
    core_reset_n = 1'b0;
    #4100;
    core_reset_n = 1'b1;
    settle("core reset");
    expect_response(COMMAND_READ, 8'h05, 32'd0, 2'b00, 32'h0000_4040, "detect read after core reset");

    // dfe alone
    dfe_reset_n = 1'b0;
    #24500;
    dfe_reset_n = 1'b1;
    settle("dfe reset");

    // ring alone; the configuration is kept
    expect_response(COMMAND_WRITE, 8'h05, 32'h0000_2A30, 2'b00, 32'd0, "detect write");
    ring_reset_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    if (ring_out !== '0) begin
      $error("ring_out %h while the ring is in reset", ring_out);
      errors++;
    end
    #1000;
    ring_reset_n = 1'b1;
    settle("ring reset");
    expect_response(COMMAND_READ, 8'h05, 32'd0, 2'b00, 32'h0000_2A30, "detect read after ring reset");

    checking = 1'b0;
    $display("control outputs checked %0d times", checks);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $error("watchdog expired");
    $finish;
  end

endmodule
