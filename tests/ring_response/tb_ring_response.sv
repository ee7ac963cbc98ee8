`timescale 1ps/1ps

module tb_ring_response;

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [31:0] IDENTITY = 32'h4154_0001;
  localparam int CORE_HALF = 339;
  localparam int RING_HALF = 10000;
  localparam int RESET_PULSE = 4070;

  // fall of the core reset after the read is put on the ring, in ps
  localparam int SWEEP_FIRST = 6000;
  localparam int SWEEP_LAST = 80000;
  localparam int SWEEP_STEP = 250;

  `include "ring_pair.svh"

  bit          watching = 1'b0;
  int          offset;
  time         read_time;
  int          rewrites = 0;
  logic        ack_last = 'x;
  logic [33:0] response_last = 'x;

  // status and data must hold in every core cycle in which the acknowledge toggle holds
  always @(negedge clk_hi) begin
    if (watching && !$isunknown({ack_last, response_last}) && core_ack_toggle === ack_last
        && {core_status, core_read_data} !== response_last) begin
      $display("FAIL at %0t: fall %.2f ns after the read: status %b data %h became %b %h at %.3f ns, acknowledge toggle steady",
               $time, offset / 1000.0, response_last[33:32], response_last[31:0], core_status, core_read_data,
               ($time - CORE_HALF - read_time) / 1000.0);
      rewrites++;
    end
    ack_last = core_ack_toggle;
    response_last = {core_status, core_read_data};
  end

  // flip and load times of one read, from the time the read is put on the ring
  time flip_time;
  time load_time;

  always @(core_ack_toggle)
    if (watching)
      flip_time = $time - read_time;

  always @(posedge u_ring_node.response_ready)
    if (watching)
      load_time = $time - read_time;

  // Every point starts the clocks again at the same phase, so that the sweep moves the reset
  // against fixed clock edges.
  task automatic restart();
    disable clocks;
    watching = 1'b0;
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    ring_in = '0;
    #1000;
    clk_hi = 1'b0;
    ring_clk = 1'b0;
    #1000;
    fork : clocks
      forever #CORE_HALF clk_hi = !clk_hi;
      forever #RING_HALF ring_clk = !ring_clk;
    join_none
    repeat (4) @(posedge ring_clk);
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;
    repeat (16) @(posedge ring_clk);
  endtask

  // one read of IDENTITY, with a core reset falling at fall ps after it unless fall is negative
  task automatic read_identity(input int fall, output logic [47:0] response);
    @(negedge ring_clk);
    ring_in = {COMMAND_READ, NODE, 8'h00, 32'd0};
    read_time = $time;
    flip_time = 0;
    load_time = 0;
    watching = 1'b1;
    response = 'x;
    fork
      begin
        @(negedge ring_clk);
        ring_in = '0;
      end
      if (fall >= 0) begin
        #fall;
        core_reset_n = 1'b0;
        #RESET_PULSE;
        core_reset_n = 1'b1;
      end
      for (int k = 0; k < 40; k++) begin
        @(posedge ring_clk);
        #1;
        if (ring_out[47:46] == COMMAND_RESPONSE && ring_out[45:40] == NODE) begin
          response = ring_out;
          break;
        end
      end
    join
    repeat (8) @(posedge clk_hi);
    watching = 1'b0;
  endtask

  int points = 0;
  int failed = 0;
  bit reference_failed = 1'b0;
  int answered_ok = 0;
  int answered_error = 0;

  initial begin
    logic [47:0] response;
    int          errors_before;
    bit          point_failed;
    time         flip_reference;
    time         load_reference;

    // reference read without a reset, for the times of the flip and of the load
    restart();
    offset = -1;
    read_identity(-1, response);
    flip_reference = flip_time;
    load_reference = load_time;
    $display("reference read: status %b data %h, acknowledge flip %.3f ns and load %.3f ns after the read",
             response[39:38], response[31:0], flip_reference / 1000.0, load_reference / 1000.0);
    if (response[39:38] !== STATUS_OK || response[31:0] !== IDENTITY) begin
      $display("FAIL: the reference read was answered %h", response);
      reference_failed = 1'b1;
    end
    if (flip_reference == 0 || load_reference == 0 || SWEEP_FIRST >= flip_reference
        || SWEEP_LAST <= load_reference) begin
      $display("FAIL: the sweep from %.2f to %.2f ns does not cover the flip and the load",
               SWEEP_FIRST / 1000.0, SWEEP_LAST / 1000.0);
      reference_failed = 1'b1;
    end

    for (offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
      restart();
      errors_before = rewrites;
      read_identity(offset, response);
      points++;
      point_failed = rewrites != errors_before;
      if (response[47:46] !== COMMAND_RESPONSE || response[37:32] !== 6'd0) begin
        $display("FAIL: fall %.2f ns after the read: no response (%h)", offset / 1000.0, response);
        point_failed = 1'b1;
      end else if (response[39:38] === STATUS_OK && response[31:0] === IDENTITY) begin
        answered_ok++;
      end else if (response[39:38] === STATUS_ERROR && response[31:0] === 32'd0) begin
        answered_error++;
      end else begin
        $display("FAIL: fall %.2f ns after the read: response status %b data %h", offset / 1000.0,
                 response[39:38], response[31:0]);
        point_failed = 1'b1;
      end
      if (point_failed)
        failed++;
    end

    $display("ring_response: %0d points from %.2f to %.2f ns, %0d answered OK, %0d answered error, %0d rewrites",
             points, SWEEP_FIRST / 1000.0, SWEEP_LAST / 1000.0, answered_ok, answered_error, rewrites);
    if (points == 0)
      $display("RING RESPONSE FAIL: no sweep point ran");
    else if (failed != 0 || reference_failed)
      $display("RING RESPONSE FAIL: %0d of %0d points", failed, points);
    else
      $display("RING RESPONSE PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: watchdog expired");
    $finish;
  end

endmodule
