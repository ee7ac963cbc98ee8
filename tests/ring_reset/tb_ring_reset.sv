`timescale 1ps/1ps

module tb_ring_reset;

  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_RETRY = 2'b10;
  localparam logic [7:0] SEQUENCE = 8'h03;
  localparam int CORE_HALF = 339;
  localparam int RING_HALF = 10000;
  localparam int RESET_PULSE = 4070;

  // fall of the second core reset after the first, in ps
  localparam int SPACING_FIRST = 70000;
  localparam int SPACING_LAST = 120000;
  localparam int SPACING_STEP = 500;

  // First fall after a ring_clk edge, in ps. None is a multiple of the spacing step, so no fall meets
  // a ring edge.
  localparam int FIRST_FALLS = 4;
  localparam int FIRST_FALL [FIRST_FALLS] = '{1100, 6700, 11900, 19300};

  // clk_hi start offsets per spacing, stepped from point to point
  localparam int OFFSETS = 2;
  localparam int OFFSET_STEP = 97;

  // figures of the interface document, in ring edges
  localparam int SEEN_BY = 5;
  localparam int SEEN_BY_LATE = 9;
  localparam int CLEAR_BY = 10;
  localparam int CLEAR_BY_LATE = 13;
  localparam int CLEAR_AFTER_RISE = 5;

  // run lengths, in ring edges
  localparam int WATCH_EDGES = 16;
  localparam int EXTRA_EDGES = 3;
  localparam int ANSWER_EDGES = 16;
  localparam int SETTLE_EDGES = 12;
  localparam int TRACE_EDGES = 128;

  // fault kinds, the first runs of each shown
  localparam int ERROR_EFFECT = 0;
  localparam int UNSEEN = 1;
  localparam int AGAINST_RULE = 2;
  localparam int BEYOND_FIGURES = 3;
  localparam int OTHER = 4;
  localparam int KINDS = 5;
  localparam int SHOWN = 4;

  `include "ring_pair.svh"

  // the node's view of the core reset just before each ring edge of a run
  bit   tracing = 1'b0;
  int   edge_number;
  logic seen [TRACE_EDGES];

  always @(posedge ring_clk)
    if (tracing) begin
      edge_number++;
      if (edge_number < TRACE_EDGES)
        seen[edge_number] = u_ring_node.indication_seen;
    end

  // Every run starts the clocks again at the same phase, so that the spacing and the offset alone
  // move the resets against the clock edges.
  task automatic restart(input int core_offset, output bit settled);
    disable clocks;
    tracing = 1'b0;
    core_reset_n = 1'b0;
    ring_reset_n = 1'b0;
    ring_in = '0;
    #1000;
    clk_hi = 1'b0;
    ring_clk = 1'b0;
    #1000;
    fork : clocks
      begin
        #(core_offset);
        forever #CORE_HALF clk_hi = !clk_hi;
      end
      forever #RING_HALF ring_clk = !ring_clk;
    join_none
    repeat (4) @(posedge ring_clk);
    core_reset_n = 1'b1;
    ring_reset_n = 1'b1;
    settled = 1'b1;
    for (int e = 0; e < SETTLE_EDGES; e++) begin
      if (e >= SETTLE_EDGES - 3 && u_ring_node.indication_seen !== 1'b0)
        settled = 1'b0;
      @(posedge ring_clk);
    end
    #1;
    edge_number = 0;
    tracing = 1'b1;
  endtask

  // the answer to the request consumed at the last edge, in its own slot or in a later one
  task automatic collect(output logic [47:0] response, output bit immediate);
    response = 'x;
    immediate = 1'b0;
    if (ring_out !== '0) begin
      response = ring_out;
      immediate = 1'b1;
      return;
    end
    for (int e = 0; e < ANSWER_EDGES; e++) begin
      @(posedge ring_clk);
      #1;
      if (ring_out !== '0) begin
        response = ring_out;
        return;
      end
    end
  endtask

  // first stretch of edges at which the node sees a core reset after edge from, and the edge that ends it
  function automatic void first_sighting(input int from, input int last, output int start, output int stop);
    start = -1;
    stop = -1;
    for (int e = from + 1; e <= last; e++) begin
      if (start < 0 && seen[e] === 1'b1)
        start = e - from;
      else if (start >= 0 && seen[e] !== 1'b1) begin
        stop = e - from;
        return;
      end
    end
  endfunction

  // the last stretch up to edge last, which must cover the second reset
  function automatic void last_sighting(input int from, input int last, output int start, output int stop);
    start = -1;
    stop = -1;
    for (int e = last; e > from; e--) begin
      if (seen[e] === 1'b1) begin
        if (stop < 0)
          stop = e + 1 - from;
        start = e - from;
      end else if (stop >= 0) begin
        return;
      end
    end
  endfunction

  // results
  int    runs = 0;
  int    points = 0;
  int    failed = 0;
  int    answered_ok = 0;
  int    answered_at_once = 0;
  int    answered_later = 0;
  int    late_runs = 0;
  int    normal_runs = 0;
  int    fault_runs [KINDS] = '{default: 0};
  int    fault_shown [KINDS] = '{default: 0};
  bit    run_kinds [KINDS];
  int    late_start = 0;
  int    late_stop = 0;
  int    normal_start = 0;
  int    normal_stop = 0;
  int    first_start = 0;
  int    first_stop = 0;
  string point_name;
  string run_faults;

  function automatic void fault(input string text, input int kind);
    run_faults = {run_faults, run_faults == "" ? "" : "; ", text};
    run_kinds[kind] = 1'b1;
  endfunction

  // one run: two core resets, then a write of SEQUENCE consumed at edge target after the second fall
  task automatic run(input int first_fall, input int spacing, input int core_offset, input int target,
                     input logic [9:0] value, output int second_stop);
    bit          settled;
    int          first_fall_edge;
    int          first_rise_edge;
    int          second_fall_edge;
    int          second_rise_edge;
    int          last_edge;
    logic [47:0] response;
    logic [47:0] readback;
    bit          immediate;
    bit          read_immediate;
    int          start;
    int          stop;
    int          start_first;
    int          stop_first;
    int          start_limit;
    int          stop_limit;
    bit          late;
    bit          effect;
    string       expected;
    string       answer;

    run_faults = "";
    run_kinds = '{default: 1'b0};
    restart(core_offset, settled);
    if (!settled)
      fault("the node still saw the power-up reset after the restart", OTHER);

    // two core resets of the minimum width
    #(first_fall - 1);
    core_reset_n = 1'b0;
    first_fall_edge = edge_number;
    #RESET_PULSE;
    core_reset_n = 1'b1;
    first_rise_edge = edge_number;
    #(spacing - RESET_PULSE);
    core_reset_n = 1'b0;
    second_fall_edge = edge_number;
    fork
      begin
        #RESET_PULSE;
        core_reset_n = 1'b1;
        second_rise_edge = edge_number;
      end
      begin
        repeat (target - 1)
          @(posedge ring_clk);
        #1;
        ring_in = {COMMAND_WRITE, NODE, SEQUENCE, 22'd0, value};
        @(posedge ring_clk);
        #1;
        ring_in = '0;
        collect(response, immediate);
      end
    join

    // read back once the resets are over
    while (edge_number < second_fall_edge + WATCH_EDGES) begin
      @(posedge ring_clk);
      #1;
    end
    ring_in = {COMMAND_READ, NODE, SEQUENCE, 32'd0};
    @(posedge ring_clk);
    #1;
    ring_in = '0;
    collect(readback, read_immediate);
    last_edge = edge_number;
    tracing = 1'b0;

    // the node's view of both resets
    first_sighting(first_fall_edge, second_fall_edge + WATCH_EDGES, start_first, stop_first);
    last_sighting(second_fall_edge, last_edge, start, stop);
    late = start_first < 0 || stop_first < 0 || second_fall_edge - first_fall_edge <= stop_first;
    second_stop = stop;
    for (int e = 1; e <= last_edge; e++)
      if ($isunknown(seen[e])) begin
        fault($sformatf("the node's view of the core reset unknown at edge %0d", e), OTHER);
        break;
      end

    if (start_first < 0) begin
      fault("the node never saw the first reset", UNSEEN);
    end else if (stop_first < 0) begin
      fault($sformatf("the node still saw the first reset %0d edges after the second fall", WATCH_EDGES),
            BEYOND_FIGURES);
    end else begin
      first_start = start_first > first_start ? start_first : first_start;
      first_stop = stop_first > first_stop ? stop_first : first_stop;
      normal_start = start_first > normal_start ? start_first : normal_start;
      normal_stop = stop_first > normal_stop ? stop_first : normal_stop;
      stop_limit = CLEAR_AFTER_RISE + first_rise_edge - first_fall_edge;
      stop_limit = stop_limit > CLEAR_BY ? stop_limit : CLEAR_BY;
      if (start_first > SEEN_BY || stop_first > stop_limit)
        fault($sformatf("the node saw the first reset from edge %0d to %0d, figures %0d and %0d", start_first,
                        stop_first, SEEN_BY, stop_limit), BEYOND_FIGURES);
    end

    if (start < 0) begin
      fault($sformatf("the node never saw the second reset (no edge from 1 to %0d)", last_edge - second_fall_edge),
            UNSEEN);
    end else begin
      if (late) begin
        late_runs++;
        late_start = start > late_start ? start : late_start;
        late_stop = stop > late_stop ? stop : late_stop;
      end else begin
        normal_runs++;
        normal_start = start > normal_start ? start : normal_start;
        normal_stop = stop > normal_stop ? stop : normal_stop;
      end
      start_limit = late ? SEEN_BY_LATE : SEEN_BY;
      stop_limit = CLEAR_AFTER_RISE + second_rise_edge - second_fall_edge;
      stop_limit = stop_limit > (late ? CLEAR_BY_LATE : CLEAR_BY) ? stop_limit : (late ? CLEAR_BY_LATE : CLEAR_BY);
      if (start > start_limit || stop > stop_limit)
        fault($sformatf("the node saw the second reset (%s case) from edge %0d to %0d, figures %0d and %0d",
                        late ? "late" : "normal", start, stop, start_limit, stop_limit), BEYOND_FIGURES);
    end

    // the readback
    effect = 1'b0;
    if ($isunknown(readback)) begin
      fault($sformatf("readback of SEQUENCE not answered within %0d edges", ANSWER_EDGES), OTHER);
    end else if (readback[47:46] !== COMMAND_RESPONSE || readback[45:40] !== NODE || readback[37:32] !== SEQUENCE[5:0]
        || readback[39:38] !== STATUS_OK || readback[31:10] !== '0) begin
      fault($sformatf("readback of SEQUENCE answered %h", readback), OTHER);
    end else if (readback[9:0] === value) begin
      effect = 1'b1;
    end else if (readback[9:0] !== '0) begin
      fault($sformatf("SEQUENCE read %h, neither the write nor the reset value", readback[9:0]), OTHER);
    end

    // the write's answer against the rule
    answer = "none";
    if ($isunknown(response)) begin
      fault($sformatf("write not answered within %0d edges", ANSWER_EDGES), OTHER);
    end else if (response[47:46] !== COMMAND_RESPONSE || response[45:40] !== NODE || response[37:32] !== SEQUENCE[5:0]
        || response[31:0] !== 32'd0) begin
      fault($sformatf("write answered %h", response), OTHER);
    end else if (response[39:38] === STATUS_RETRY) begin
      fault("write answered retry with no other request on the ring", OTHER);
    end else if (response[39:38] === STATUS_OK && !immediate) begin
      answer = "OK";
      answered_ok++;
    end else if (response[39:38] === STATUS_ERROR) begin
      answer = immediate ? "error at once" : "error later";
      if (immediate)
        answered_at_once++;
      else
        answered_later++;
    end else begin
      fault($sformatf("write answered %h %s", response, immediate ? "in its own slot" : "later"), OTHER);
    end
    if (answer != "none" && answer != "OK" && effect)
      fault($sformatf("write answered %s and took effect", answer), ERROR_EFFECT);
    if (answer == "OK" && !effect)
      fault($sformatf("write answered OK and SEQUENCE read %h", readback[9:0]), OTHER);

    if (start >= 0 && answer != "none") begin
      if (seen[second_fall_edge + target] === 1'b1)
        expected = "error at once";
      else if (target < start)
        expected = "error later";
      else
        expected = "OK";
      if (answer != expected)
        fault($sformatf("write answered %s, the rule gives %s (node saw the reset from edge %0d to %0d)", answer,
                        expected, start, stop), AGAINST_RULE);
    end

    runs++;
    if (run_faults != "") begin
      bit show = 1'b0;
      failed++;
      for (int kind = 0; kind < KINDS; kind++)
        if (run_kinds[kind]) begin
          show |= fault_shown[kind] < SHOWN;
          fault_shown[kind]++;
          fault_runs[kind]++;
        end
      if (show)
        $display("FAIL: %s, write %h at edge %0d: %s", point_name, value, target, run_faults);
    end
  endtask

  initial begin
    int         core_offset;
    int         second_stop;
    int         last_target;
    logic [9:0] value;
    string      faults;
    string      summary;

    value = 10'h155;

    for (int f = 0; f < FIRST_FALLS; f++)
      for (int spacing = SPACING_FIRST; spacing <= SPACING_LAST; spacing += SPACING_STEP)
        for (int o = 0; o < OFFSETS; o++) begin
          core_offset = (points * OFFSET_STEP) % (2 * CORE_HALF);
          point_name = $sformatf("first fall %.1f ns after a ring edge, clk_hi offset %0d ps, spacing %.1f ns",
                                 FIRST_FALL[f] / 1000.0, core_offset, spacing / 1000.0);
          last_target = CLEAR_BY_LATE + EXTRA_EDGES;
          for (int target = 1; target <= last_target; target++) begin
            run(FIRST_FALL[f], spacing, core_offset, target, value, second_stop);
            if (target == 1 && second_stop > 0)
              last_target = second_stop + EXTRA_EDGES;
            value = value % 10'h3FF + 10'd1;
          end
          points++;
        end

    summary = $sformatf("ring_reset: %0d runs at %0d points, %0d answered OK, %0d error at once, %0d error later,",
                        runs, points, answered_ok, answered_at_once, answered_later);
    summary = {summary, $sformatf(" %0d late-case runs; worst start and stop edges late %0d and %0d,", late_runs,
                                  late_start, late_stop)};
    summary = {summary, $sformatf(" normal %0d and %0d (first resets %0d and %0d, %0d normal second resets)",
                                  normal_start, normal_stop, first_start, first_stop, normal_runs)};
    $display("%s", summary);
    faults = "";
    if (fault_runs[ERROR_EFFECT] != 0)
      faults = {faults, $sformatf(", %0d with a write answered error that took effect", fault_runs[ERROR_EFFECT])};
    if (fault_runs[UNSEEN] != 0)
      faults = {faults, $sformatf(", %0d with a core reset the node never saw", fault_runs[UNSEEN])};
    if (fault_runs[AGAINST_RULE] != 0)
      faults = {faults, $sformatf(", %0d with an answer against the rule", fault_runs[AGAINST_RULE])};
    if (fault_runs[BEYOND_FIGURES] != 0)
      faults = {faults, $sformatf(", %0d with a reset seen beyond the figures", fault_runs[BEYOND_FIGURES])};
    if (fault_runs[OTHER] != 0)
      faults = {faults, $sformatf(", %0d with other faults", fault_runs[OTHER])};
    if (runs == 0)
      $display("RING RESET FAIL: no run");
    else if (failed != 0)
      $display("RING RESET FAIL: %0d of %0d runs%s", failed, runs, faults);
    else if (answered_ok == 0 || answered_at_once == 0 || answered_later == 0 || late_runs == 0)
      $display("RING RESET FAIL: a row of the rule or the late case was never reached");
    else
      $display("RING RESET PASS");
    $finish;
  end

  initial begin
    repeat (40) #1_000_000_000;
    $display("FAIL: watchdog expired");
    $finish;
  end

endmodule
