module tb_ring_agent
  import tb_astoria_tae_pkg::*;
#(
  parameter logic [5:0] NODE = 6'd1,
  parameter int TRAFFIC_PERCENT = 25
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        error_window,
  input  logic        error_certain,
  output logic [47:0] ring_in,
  input  logic [47:0] ring_out
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULTS = 64;
  localparam int ANSWER_CYCLES = 8;
  localparam int RESET_ANSWER_CYCLES = 16;
  localparam int RELEASE_CYCLES = 7;

  // requests waiting for a slot, one a cycle
  logic [47:0] queued_flits [$];
  int          queued_ids [$];
  int          next_id = 0;

  // flit taken by the node at the last rising edge
  logic [47:0] last_flit = '0;
  int          last_id = -1;

  // the node's pending request as seen from the ring
  bit          pending = 0;
  int          pending_id;
  logic [47:0] pending_flit;
  int          pending_cycles;
  bit          pending_window;

  bit          alive = 0;
  int          reset_cycles = 0;
  int          release_cycles = 0;
  int          accepted_since_reset = 0;
  int          passed_flits = 0;

  bit          result_done [RESULTS];
  int          result_status [RESULTS];
  logic [31:0] result_data [RESULTS];
  bit          result_immediate [RESULTS];
  bit          result_window [RESULTS];
  realtime     result_taken [RESULTS];
  event        completed;
  event        request_taken;

  initial
    ring_in = '0;

  function automatic logic [47:0] foreign_flit();
    logic [1:0] command;
    logic [5:0] node;
    command = 2'($urandom_range(3));
    node = 6'($urandom_range(63));
    if (command != COMMAND_RESPONSE && node == NODE)
      node = NODE + 6'd1;
    return {command, node, 8'($urandom), 32'($urandom)};
  endfunction

  task automatic complete(int id, int status, logic [31:0] data, bit immediate, bit window);
    result_window[id % RESULTS] = window;
    result_status[id % RESULTS] = status;
    result_data[id % RESULTS] = data;
    result_immediate[id % RESULTS] = immediate;
    result_done[id % RESULTS] = 1;
    -> completed;
  endtask

  // the node's own request, registered one cycle ago
  task automatic own_request(logic [47:0] out, logic [47:0] request, int id);
    logic [1:0] status;
    if (out === '0) begin
      if (pending)
        fail($sformatf("ring: request %h consumed while request %h is pending", request, pending_flit));
      pending = 1;
      pending_id = id;
      pending_flit = request;
      pending_cycles = 0;
      pending_window = error_window;
      accepted_since_reset++;
      return;
    end
    if (out[47:46] !== COMMAND_RESPONSE || out[45:40] !== NODE || out[37:32] !== request[37:32])
      fail($sformatf("ring: slot of request %h left as %h", request, out));
    status = out[39:38];
    if (out[31:0] !== 32'd0)
      fail($sformatf("ring: immediate answer %h to %h carries data", out, request));
    if (status == STATUS_RETRY) begin
      if (!pending)
        fail($sformatf("ring: retry %h with no request pending", out));
      if (error_certain)
        fail($sformatf("ring: retry %h while the node must see a core reset", out));
    end else if (status == STATUS_ERROR) begin
      if (!error_window)
        fail($sformatf("ring: immediate error %h outside a core reset", out));
    end else begin
      fail($sformatf("ring: request %h answered %h in its own slot", request, out));
    end
    complete(id, status, 32'd0, 1, error_window);
  endtask

  // an idle flit passes unchanged unless the node's response replaces it
  task automatic idle_slot(logic [47:0] out, logic [47:0] idle);
    logic [1:0] status;
    if (out === idle) begin
      if (pending && pending_cycles >= (pending_window ? RESET_ANSWER_CYCLES : ANSWER_CYCLES))
        fail($sformatf("ring: response to %h not sent %0d cycles after the request", pending_flit, pending_cycles));
      return;
    end
    if (out[47:46] !== COMMAND_RESPONSE || out[45:40] !== NODE)
      fail($sformatf("ring: idle slot left as %h", out));
    if (!pending)
      fail($sformatf("ring: response %h with no request pending", out));
    status = out[39:38];
    if (out[37:32] !== pending_flit[37:32])
      fail($sformatf("ring: response %h does not match request %h", out, pending_flit));
    if (status == STATUS_RETRY || status == 2'b11)
      fail($sformatf("ring: pending request %h answered with status %b", pending_flit, status));
    if ((status != STATUS_OK || pending_flit[47:46] == COMMAND_WRITE) && out[31:0] !== 32'd0)
      fail($sformatf("ring: response %h to %h carries data", out, pending_flit));
    complete(pending_id, status, out[31:0], 0, pending_window);
    pending = 0;
  endtask

  task automatic observe();
    logic [47:0] out;
    out = ring_out;

    // ring reset: pending work is gone and the output must go quiet
    if (!reset_n) begin
      reset_cycles++;
      release_cycles = 0;
      alive = 0;
      accepted_since_reset = 0;
      if (pending)
        complete(pending_id, RESULT_LOST, 32'd0, 0, 0);
      pending = 0;
      if (last_id >= 0)
        complete(last_id, RESULT_LOST, 32'd0, 0, 0);
      if (reset_cycles >= 3 && out !== '0)
        fail($sformatf("ring: ring_out %h during a ring reset", out));
      return;
    end
    reset_cycles = 0;

    // after the release the output stays quiet until the probe passes
    if (!alive) begin
      release_cycles++;
      if (out === '0) begin
        if (last_id >= 0)
          complete(last_id, RESULT_LOST, 32'd0, 0, 0);
        if (release_cycles > RELEASE_CYCLES)
          fail("ring: node still quiet after its reset was released");
        return;
      end
      if (out !== last_flit || last_id >= 0)
        fail($sformatf("ring: first flit %h after the reset does not pass %h", out, last_flit));
      alive = 1;
      passed_flits++;
      return;
    end

    if ($isunknown(out))
      fail($sformatf("ring: ring_out %h unknown", out));
    if (pending) begin
      pending_cycles++;
      pending_window |= error_window;
      if (pending_cycles > 4 * RESET_ANSWER_CYCLES)
        fail($sformatf("ring: request %h not answered", pending_flit));
    end

    case (last_flit[47:46])
      COMMAND_IDLE:
        idle_slot(out, last_flit);
      COMMAND_RESPONSE: begin
        if (out !== last_flit)
          fail($sformatf("ring: response %h passed as %h", last_flit, out));
        passed_flits++;
      end
      default:
        if (last_flit[45:40] == NODE) begin
          own_request(out, last_flit, last_id);
        end else begin
          if (out !== last_flit)
            fail($sformatf("ring: request %h passed as %h", last_flit, out));
          passed_flits++;
        end
    endcase
  endtask

  task automatic drive();
    logic [47:0] flit;
    int id;
    flit = '0;
    id = -1;
    if (queued_flits.size() > 0 && alive && reset_n) begin
      flit = queued_flits.pop_front();
      id = queued_ids.pop_front();
      result_taken[id % RESULTS] = $realtime;
      -> request_taken;
    end else if (!alive || $urandom_range(99) < TRAFFIC_PERCENT) begin
      flit = foreign_flit();
    end
    ring_in = flit;
    last_flit = flit;
    last_id = id;
  endtask

  always @(negedge clock) begin
    observe();
    drive();
  end

  function automatic int submit(logic [1:0] command, logic [7:0] address, logic [31:0] data);
    int id;
    id = next_id;
    next_id++;
    result_done[id % RESULTS] = 0;
    queued_flits.push_back({command, NODE, address, data});
    queued_ids.push_back(id);
    return id;
  endfunction

  task automatic await(input int id, output int status, output logic [31:0] read_data);
    while (!result_done[id % RESULTS])
      @(completed);
    status = result_status[id % RESULTS];
    read_data = result_data[id % RESULTS];
  endtask

  // one access; requests submitted together go out in consecutive slots
  task automatic transact(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data);
    int id;
    id = submit(command, address, data);
    await(id, status, read_data);
  endtask

  task automatic wait_alive();
    while (!alive || !reset_n)
      @(negedge clock);
  endtask
endmodule
