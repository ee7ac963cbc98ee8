module tb_astoria_tae;
  import tb_astoria_tae_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 1 << 18;
  localparam int WORDS = 64;
  localparam int STROBES = 64;
  localparam int EVENTS = 64;
  localparam logic [5:0] NODE = 6'd1;
  localparam int STROBE_WINDOW = 144;
  localparam int BODY = 4096;
  localparam int SWITCH_CYCLES = 8;
  localparam realtime DFE_HALF = 4.069;
  localparam realtime RING_HALF = 10.0;
  localparam realtime CORE_RESET_WIDTH = 4.068;
  localparam realtime RING_RESET_WIDTH = 60.0;
  localparam realtime RESET_PAIR_SPACING = 34.0;
  localparam realtime RESET_PAIR_LEAD = 15.4;
  localparam int RESET_PAIR_START = 130;
  localparam logic [7:0] EVENT_WRITE = 8'd1;
  localparam logic [7:0] EVENT_DFE_RESET = 8'd2;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_policy_t;

  // ports
  logic        clk_hi = 0;
  logic        clk_lo = 0;
  logic        dfe_clk = 0;
  logic        ring_clk = 0;
  logic        scan_clk = 0;
  logic        core_reset_n = 0;
  logic        dfe_reset_n = 0;
  logic        ring_reset_n = 0;
  logic        scan_mode = 0;
  logic        scan_enable = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] sample_data = '0;
  logic        sample_valid = 0;
  logic        sample_symbol_start = 0;
  logic [63:0] timing_word;
  logic        timing_valid;
  logic        timing_ready = 0;
  logic        slot_strobe = 0;
  logic [47:0] ring_in;
  logic [47:0] ring_out;

  astoria_tae dut (
    .clk_hi              (clk_hi),
    .clk_lo              (clk_lo),
    .dfe_clk             (dfe_clk),
    .ring_clk            (ring_clk),
    .scan_clk            (scan_clk),
    .core_reset_n        (core_reset_n),
    .dfe_reset_n         (dfe_reset_n),
    .ring_reset_n        (ring_reset_n),
    .scan_mode           (scan_mode),
    .scan_enable         (scan_enable),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .sample_symbol_start (sample_symbol_start),
    .timing_word         (timing_word),
    .timing_valid        (timing_valid),
    .timing_ready        (timing_ready),
    .slot_strobe         (slot_strobe),
    .ring_in             (ring_in),
    .ring_out            (ring_out)
  );

  // ring edges in which a core reset may be seen by the node, and in which it must be
  logic   ring_error_window = 1;
  logic   ring_error_certain = 0;
  bit     core_reset_late = 0;
  longint ring_edges = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = -1;

  tb_ring_agent #(.NODE(NODE)) ring (
    .clock         (ring_clk),
    .reset_n       (ring_reset_n),
    .error_window  (ring_error_window),
    .error_certain (ring_error_certain),
    .ring_in       (ring_in),
    .ring_out      (ring_out)
  );

  // run settings
  string   test_name;
  string   case_name;
  string   case_path;
  realtime hi_half = 0.339;
  longint  hi_half_ps = 339;
  realtime lo_delay = 0.0;
  bit      lo_skip = 0;

  // case contents
  logic [31:0] case_config [64];
  logic [79:0] sample_lines [LINES];
  logic [31:0] strobe_lines [STROBES];
  logic [63:0] expected_words [WORDS];
  logic [31:0] status_pairs [64];
  logic [79:0] event_lines [EVENTS];
  int          line_count;
  int          word_count;
  int          strobe_count;
  int          event_count;
  int          lines_per_sample;

  // register model
  logic [31:0] shadow [64];
  bit          select_requested = 0;

  // west side
  bit          stream_running = 0;
  bit          stream_done = 0;
  int          next_line = 0;
  int          line_taken = -1;
  int          strobe_next = 0;

  // case events and ring use
  bit          events_done = 0;
  bit          events_on_ring = 0;
  bit          scenario_on_ring = 0;

  // symbol numbering, for the latency figure
  int          sample_count = 0;
  int          symbol_start = -1;
  int          symbol_index = SYMBOLS - 1;
  int          strobe_age = -1;
  bit          reference_end_seen = 0;
  longint      reference_end_cycle;

  // east side
  bit            east_on_lo = 0;
  bit            east_checking = 0;
  longint        east_cycle = 0;
  longint        strobe_set_ps;
  int            strobes_taken = 0;
  ready_policy_t ready_policy = READY_RANDOM;
  bit            in_gap = 0;
  int            gap_cycles = 0;
  bit            gap_probe = 0;
  bit            gap_strobe = 0;
  longint        gap_start_ps;
  int            switches = 0;
  int            held_switches = 0;
  longint        switch_cycle = -1000;
  bit            held = 0;
  logic [63:0]   held_word;
  logic [63:0]   last_loaded = '0;
  bit            held_clock;
  bit            core_in_reset = 0;
  int            reset_cycles = 0;
  int            reset_clear_cycles = 3;

  // words
  int          words_received = 0;
  int          expected_order [$];
  bit          chain_valid = 0;
  int          chain_index;
  logic [63:0] chain_word;
  string       word_check [int];
  longint      latency_max = -1;
  longint      latency_last = -1;
  bit          scenario_done = 0;

  // status adjustments by scenario
  int          status_processed_drop = 0;
  int          status_replaced_add = 0;

  // clocks

  // clk_lo toggles on clk_hi rising edges, as the divider does; a skipped edge moves its phase by one clk_hi
  // period. Without a phase offset clk_lo toggles in the same process as clk_hi, which saves the simulator a
  // wake-up every cycle.
  task automatic run_clk_hi();
    forever begin
      #(hi_half);
      clk_hi = ~clk_hi;
      if (clk_hi && lo_delay == 0.0) begin
        if (lo_skip)
          lo_skip = 0;
        else
          clk_lo = ~clk_lo;
      end
    end
  endtask

  task automatic run_clk_lo_delayed();
    forever begin
      @(posedge clk_hi);
      if (lo_skip) begin
        lo_skip = 0;
      end else begin
        #(lo_delay);
        clk_lo = ~clk_lo;
      end
    end
  endtask

  task automatic run_dfe_clk();
    #2.0;
    forever begin
      dfe_clk = 1;
      #(DFE_HALF);
      dfe_clk = 0;
      #(DFE_HALF);
    end
  endtask

  task automatic run_scan_clk();
    #3.0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  endtask

  task automatic run_ring_clk();
    #5.0;
    forever begin
      ring_clk = 1;
      #(RING_HALF);
      ring_clk = 0;
      #(RING_HALF);
    end
  endtask

  // case files

  function automatic void require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
  endfunction

  function automatic string case_for_test(string name);
    case (name)
      "workload", "core_reset", "ready_low": return "mode_a";
      "ring_reset": return "no_reference";
      "ring_collision": return "register_writes";
      "mode_b": return "mode_b";
      "offset_bin", "symbol0", "strobe_late", "early_path", "dfe_reset", "clock_switch": return name;
      "burst": return "burst_1unit";
      default: return "";
    endcase
  endfunction

  task automatic load_case();
    string root;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = case_for_test(test_name);
    if (case_name == "")
      fail($sformatf("unknown test %s", test_name));
    case_path = {root, "/", case_name};

    require_file({case_path, "/config.hex"});
    require_file({case_path, "/samples.hex"});
    require_file({case_path, "/strobes.hex"});
    require_file({case_path, "/expected.hex"});
    require_file({case_path, "/status.hex"});

    $readmemh({case_path, "/config.hex"}, case_config);
    line_count = int'(case_config[1]);
    word_count = int'(case_config[2]);
    strobe_count = int'(case_config[3]);
    event_count = int'(case_config[5]);
    lines_per_sample = case_config[0][0] ? 2 : 1;
    if (line_count < 1 || line_count > LINES || word_count > WORDS || strobe_count < 1 || strobe_count > STROBES
        || event_count > EVENTS)
      fail($sformatf("case %s: sizes out of range", case_name));

    $readmemh({case_path, "/samples.hex"}, sample_lines, 0, line_count - 1);
    $readmemh({case_path, "/strobes.hex"}, strobe_lines, 0, strobe_count - 1);
    if (word_count > 0)
      $readmemh({case_path, "/expected.hex"}, expected_words, 0, word_count - 1);
    $readmemh({case_path, "/status.hex"}, status_pairs);
    if (event_count > 0) begin
      require_file({case_path, "/events.hex"});
      $readmemh({case_path, "/events.hex"}, event_lines, 0, event_count - 1);
    end
    for (int k = 0; k < word_count; k++)
      expected_order.push_back(k);

    $display("test %s: case %s, mode %s, %0d lines, %0d strobes, %0d events, %0d words, %0d butterfly units assumed",
             test_name, case_name, case_config[0][0] ? "B" : "A", line_count, strobe_count, event_count, word_count,
             case_config[4]);
  endtask

  // ring accesses

  // an error is for a bad address, or for a request that met a core reset
  function automatic void judge_answer(int id, logic [7:0] address, int status);
    bit window;
    bit immediate;
    window = ring.result_window[id % 64];
    immediate = ring.result_immediate[id % 64];
    if (status != STATUS_ERROR || window)
      return;
    if (register_mapped(address))
      fail($sformatf("access to %s answered error outside a core reset", register_name(address)));
    if (immediate)
      fail($sformatf("error for address %02h answered at once, not through the core", address));
  endfunction

  task automatic access(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                        output int status, output logic [31:0] read_data);
    int id;
    id = ring.submit(command, address, data);
    ring.await(id, status, read_data);
    judge_answer(id, address, status);
  endtask

  // an access to a register that must succeed
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    access(COMMAND_WRITE, address, data, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("write %s = %h answered %s", register_name(address), data, status_name(status)));
    note_write(address, data);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int status;
    access(COMMAND_READ, address, 32'd0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read %s answered %s", register_name(address), status_name(status)));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, logic [31:0] mask, string when);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %s reads %h, expected %h (mask %h)", when, register_name(address), data, value, mask));
  endtask

  function automatic void note_write(logic [7:0] address, logic [31:0] data);
    shadow[address[5:0]] = register_written_value(address, data);
    if (address == CONTROL)
      select_requested = data[1];
  endfunction

  function automatic void reset_shadow();
    for (int a = 0; a < 64; a++)
      shadow[a] = register_reset_value(8'(a));
    select_requested = 0;
  endfunction

  // every register that only the ring changes, and the frame length
  task automatic check_configuration(string when);
    for (int a = 0; a < 64; a++) begin
      if (register_static(8'(a)))
        expect_register(8'(a), shadow[a], 32'hFFFF_FFFF, when);
    end
    expect_register(SLOT, shadow[SLOT], 32'h0000_FF00, when);
  endtask

  task automatic check_reset_values(string when);
    for (int a = 0; a < 64; a++) begin
      if (register_mapped(8'(a)))
        expect_register(8'(a), register_reset_value(8'(a)), 32'hFFFF_FFFF, when);
    end
  endtask

  task automatic apply_configuration();
    for (int k = 16; k < 64; k += 2) begin
      if (case_config[k] == 32'hFFFF_FFFF)
        break;
      write_register(case_config[k][7:0], case_config[k + 1]);
    end
  endtask

  // a pattern of its own in every writable register, and then its complement, each read back once all are
  // written; enable stays clear so that no symbol is taken, and the values read before are restored after
  function automatic logic [31:0] sweep_pattern(logic [7:0] address, int phase);
    logic [31:0] pattern;
    pattern = {address ^ 8'h3C, 8'h96, 16'hB6E2 ^ (16'(address) << 3)};
    if (phase != 0)
      pattern = ~pattern;
    if (address == CONTROL)
      pattern[0] = 1'b0;
    return pattern;
  endfunction

  task automatic register_sweep();
    logic [31:0] saved [64];
    for (int a = 0; a < 64; a++)
      if (register_writable(8'(a)))
        read_register(8'(a), saved[a]);
    for (int phase = 0; phase < 2; phase++) begin
      for (int a = 0; a < 64; a++)
        if (register_writable(8'(a)))
          write_register(8'(a), sweep_pattern(8'(a), phase));
      for (int a = 0; a < 64; a++)
        if (register_writable(8'(a)))
          expect_register(8'(a), shadow[a], 32'hFFFF_FFFF, $sformatf("register sweep %0d", phase));
    end
    for (int a = 0; a < 64; a++)
      if (register_writable(8'(a)))
        write_register(8'(a), saved[a]);
  endtask

  // resets

  // all three resets fall together at time 0; the node can only take note of the core reset once it has
  // left its own, so the window is counted from there
  task automatic power_up();
    logic [31:0] identity;
    #100.5;
    ring_reset_n = 1;
    #0.8;
    dfe_reset_n = 1;
    #0.8;
    core_reset_n = 1;
    reset_shadow();
    repeat (4)
      @(negedge clk_hi);
    east_checking = 1;
    ring.wait_alive();
    core_rise_edge = ring_edges;
    access_after_reset(COMMAND_READ, IDENTITY, 32'd0, identity);
  endtask

  function automatic void core_reset_assert();
    core_reset_n = 0;
    core_in_reset = 1;
    reset_cycles = 0;
    // Leaving clk_lo, the core root can stay high for up to a clk_hi cycle while the clk_lo gate
    // drains its high phase, so the second core edge may come a clk_hi cycle later.
    reset_clear_cycles = east_on_lo ? 4 : 3;
    core_reset_late = ring_error_window;
    ring_error_window = 1;
    core_fall_edge = ring_edges;
    core_rise_edge = -1;
    east_on_lo = 0;
    held = 0;
    in_gap = 0;
    chain_valid = 0;
    last_loaded = '0;
    reset_shadow();
  endfunction

  function automatic void core_reset_release();
    core_reset_n = 1;
    core_in_reset = 0;
    core_rise_edge = ring_edges;
    ring_error_certain = 0;
  endfunction

  // the node sees a core reset from the fifth ring edge after the fall and may go on seeing it until ten
  // edges after the fall and five after the rise, or from the ninth and until thirteen after the fall where
  // the reset falls while the previous one's window is open; one edge more is allowed each way
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_error_window && !core_reset_n && ring_edges - core_fall_edge >= (core_reset_late ? 10 : 6))
      ring_error_certain = 1;
    if (ring_error_window && core_rise_edge >= 0 && ring_edges - core_fall_edge >= (core_reset_late ? 14 : 11)
        && ring_edges - core_rise_edge >= 6)
      ring_error_window = 0;
  end

  // repeat an access until the core answers it, after a core reset
  task automatic access_after_reset(input logic [1:0] command, input logic [7:0] address,
                                    input logic [31:0] data, output logic [31:0] read_data);
    int status;
    for (int attempt = 0; attempt < 64; attempt++) begin
      access(command, address, data, status, read_data);
      if (status == STATUS_OK) begin
        if (command == COMMAND_WRITE)
          note_write(address, data);
        return;
      end
      if (status != STATUS_ERROR && status != STATUS_RETRY)
        fail($sformatf("access to %s after a core reset answered %s", register_name(address), status_name(status)));
      repeat (2)
        @(negedge ring_clk);
    end
    fail("ring accesses still refused long after a core reset");
  endtask

  // west side: samples and slot strobes

  always @(negedge dfe_clk) begin
    if (stream_running && next_line < line_count) begin
      {sample_symbol_start, sample_valid, sample_data} = sample_lines[next_line][65:0];
      next_line++;
    end else begin
      sample_symbol_start = 0;
      sample_valid = 0;
      sample_data = '0;
      if (stream_running && next_line == line_count)
        stream_done = 1;
    end
  end

  always @(posedge dfe_clk) begin
    if (stream_running && !stream_done && next_line > line_taken + 1) begin
      line_taken = next_line - 1;
      while (strobe_next < strobe_count && int'(strobe_lines[strobe_next]) == line_taken) begin
        issue_strobe();
        strobe_next++;
      end
      if (sample_valid)
        count_sample(sample_symbol_start);
    end
  end

  // the strobe is taken by the first core edge after this dfe edge
  function automatic void issue_strobe();
    if (slot_strobe)
      fail("slot strobe issued while the previous one is still waiting for a core edge");
    if (in_gap || east_cycle - switch_cycle < 4 * SWITCH_CYCLES)
      fail("bench: slot strobe inside a clock switch gap");
    slot_strobe = 1;
    strobe_set_ps = now_ps();

    if (symbol_start >= 0 && sample_count - symbol_start <= STROBE_WINDOW) begin
      symbol_index = 0;
      strobe_age = -1;
    end else begin
      strobe_age = 0;
    end
  endfunction

  function automatic int last_reference_index();
    for (int l = SYMBOLS - 1; l >= 0; l--)
      if (shadow[REFERENCE][l])
        return l;
    return -1;
  endfunction

  function automatic void count_sample(bit start);
    int last_sample;
    if (start) begin
      if (strobe_age >= 0 && strobe_age < STROBE_WINDOW) begin
        symbol_index = 0;
        strobe_age = -1;
      end else if (symbol_index < SYMBOLS - 1) begin
        symbol_index++;
      end
      symbol_start = sample_count;
    end
    if (strobe_age >= 0) begin
      strobe_age++;
      if (strobe_age >= STROBE_WINDOW)
        strobe_age = -1;
    end
    if (symbol_start >= 0 && shadow[CONTROL][0] && symbol_index == last_reference_index()) begin
      last_sample = symbol_start + int'(shadow[PREFIX + symbol_index]) + BODY - 1;
      if (sample_count == last_sample) begin
        reference_end_seen = 1;
        reference_end_cycle = east_cycle;
      end
    end
    sample_count++;
  endfunction

  task automatic wait_line(int line);
    while (line_taken < line && !stream_done)
      @(posedge dfe_clk);
  endtask

  // case events

  task automatic play_events();
    for (int k = 0; k < event_count; k++)
      play_event(int'(event_lines[k][79:48]), event_lines[k][47:40], event_lines[k][39:32], event_lines[k][31:0]);
    events_done = 1;
  endtask

  // An event starts at the dfe_clk edge that takes its line. next_line changes only on the falling edge,
  // so at a rising edge it names the line being taken.
  task automatic play_event(int line, logic [7:0] kind, logic [7:0] address, logic [31:0] data);
    while (next_line - 1 < line && !stream_done)
      @(posedge dfe_clk);
    if (next_line - 1 != line)
      fail($sformatf("bench: event at line %0d started at line %0d", line, next_line - 1));
    case (kind)
      EVENT_WRITE: begin
        if (scenario_on_ring)
          fail($sformatf("bench: write of %s at line %0d meets the scenario's ring accesses", register_name(address),
                         line));
        events_on_ring = 1;
        write_register(address, data);
        events_on_ring = 0;
      end
      EVENT_DFE_RESET: begin
        #1.0;
        dfe_reset_n = 0;
        #(real'(data) * 2.0 * DFE_HALF);
        dfe_reset_n = 1;
      end
      default:
        fail($sformatf("case %s: event kind %0d at line %0d", case_name, kind, line));
    endcase
  endtask

  // a scenario's ring accesses wait for a case event's write, and a later event's write must not meet them
  task automatic claim_ring();
    while (events_on_ring)
      @(negedge ring_clk);
    scenario_on_ring = 1;
  endtask

  // east side: timing words, acting on the falling edge of the core clock in use

  always @(negedge clk_hi)
    if (!east_on_lo)
      east_step(hi_half_ps);

  always @(negedge clk_lo)
    if (east_on_lo)
      east_step(2 * hi_half_ps);

  function automatic bit ready_choice();
    case (ready_policy)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      default: return $urandom_range(3) != 0;
    endcase
  endfunction

  // times as whole picoseconds, since clk_lo edges can fall on clk_hi edges; the simulator truncates
  // $realtime to whole nanoseconds inside an expression, so it is copied to a variable first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  function automatic void east_step(longint half_ps);
    bit valid;
    logic [63:0] word;
    bit ready;
    bit switching;
    east_cycle++;
    valid = timing_valid;
    word = timing_word;

    if (core_in_reset) begin
      reset_cycles++;
      timing_ready = 0;
      if (reset_cycles >= reset_clear_cycles && (valid !== 1'b0 || word !== '0))
        fail($sformatf("timing port not cleared by a core reset: valid %b word %h", valid, word));
      return;
    end
    if (!east_checking)
      return;
    if ($isunknown(valid) || $isunknown(word))
      fail($sformatf("timing port unknown: valid %b word %h", valid, word));

    // strobe taken at the last rising edge; a new select reaches the mux at the next one
    switching = 0;
    if (slot_strobe && !gap_strobe && now_ps() - half_ps > strobe_set_ps) begin
      slot_strobe = 0;
      strobes_taken++;
      switching = select_requested != east_on_lo;
    end

    if (in_gap && now_ps() <= gap_start_ps) begin
      timing_ready = 0;
      return;
    end
    if (in_gap) begin
      gap_cycles++;
      if (valid && gap_cycles <= SWITCH_CYCLES)
        fail($sformatf("timing_valid high %0d cycles after a clock switch", gap_cycles));
      if (gap_strobe) begin
        slot_strobe = 0;
        gap_strobe = 0;
      end
      if (!valid && (held || gap_cycles <= SWITCH_CYCLES)) begin
        if (word !== last_loaded)
          fail($sformatf("timing_word changed from %h to %h in a clock switch gap", last_loaded, word));
        timing_ready = gap_probe;
        return;
      end
      if (valid)
        $display("clock switch %0d: word presented %0d cycles after the switch", switches, gap_cycles);
      in_gap = 0;
    end

    if (held) begin
      if (!valid)
        fail($sformatf("timing_valid fell before word %h was taken", held_word));
      if (word !== held_word)
        fail($sformatf("timing_word changed from %h to %h while waiting", held_word, word));
    end else if (valid) begin
      held_clock = east_on_lo;
      last_loaded = word;
      latency_last = -1;
      if (reference_end_seen && word[58]) begin
        latency_last = east_cycle - reference_end_cycle;
        if (latency_last > latency_max)
          latency_max = latency_last;
        reference_end_seen = 0;
      end
    end else if (word !== last_loaded) begin
      fail($sformatf("timing_word changed from %h to %h with timing_valid low", last_loaded, word));
    end

    ready = ready_choice();
    timing_ready = ready;
    if (valid && ready) begin
      receive_word(word, held_clock);
      held = 0;
    end else if (valid) begin
      held = 1;
      held_word = word;
    end

    // the east ports follow the new clock after this edge; with gap_probe set, a strobe from edge S+1
    // until the first new-clock cycle and a high timing_ready in the gap must both be ignored
    if (switching) begin
      if (gap_probe) begin
        slot_strobe = 1;
        gap_strobe = 1;
      end
      east_on_lo = select_requested;
      in_gap = 1;
      gap_cycles = 0;
      gap_start_ps = now_ps() + half_ps;
      switches++;
      switch_cycle = east_cycle;
      if (held)
        held_switches++;
    end
  endfunction

  function automatic void receive_word(logic [63:0] word, bit clock);
    logic [63:0] expected;
    int index;
    if (words_received >= expected_order.size())
      fail($sformatf("unexpected timing word %h after %0d words", word, words_received));
    index = expected_order[words_received];
    expected = expected_words[index];

    if (word[63:61] != 3'd0)
      fail($sformatf("timing word %h: bits 63:61 set", word));
    if (word[57:56] == 2'b10 || (!word[58] && word[59:56] != 4'd0))
      fail($sformatf("timing word %h: hypothesis or pair bits inconsistent", word));
    if (word[60] != clock)
      fail($sformatf("timing word %h: bit 60 says %s, core clock was %s", word,
                     word[60] ? "clk_lo" : "clk_hi", clock ? "clk_lo" : "clk_hi"));
    if (word[55:48] != expected[55:48])
      fail($sformatf("timing word for slot %0d received where the word for slot %0d was expected%s", word[55:48],
                     expected[55:48], word_note(index)));
    if (word !== expected)
      fail($sformatf("timing word %0d is %h (%s), expected %h (%s)%s", index, word, word_fields(word), expected,
                     word_fields(expected), word_note(index)));

    // loop rules that hold whatever the case
    if (chain_valid && chain_index == index - 1) begin
      if (!word[58] && word[47:0] !== chain_word[47:0])
        fail($sformatf("timing word %h changed TA or FO with no symbol processed", word));
      if (!word[59] && word[57:56] == 2'b00 && word[47:24] !== chain_word[47:24])
        fail($sformatf("timing word %h stepped FO with hypothesis 0 and no phase pair", word));
    end
    chain_word = word;
    chain_index = index;
    chain_valid = 1;

    $display("timing word %0d: %h at core cycle %0d", index, word, east_cycle);
    words_received++;
  endfunction

  function automatic string word_note(int index);
    return word_check.exists(index) ? {"; word ", $sformatf("%0d", index), " checks ", word_check[index]} : "";
  endfunction

  function automatic string word_fields(logic [63:0] word);
    return $sformatf("slot %0d, TA %0d, FO %0d, hypothesis %b, processed %b, pair %b, clock %b", word[55:48],
                     $signed(word[23:0]), $signed(word[47:24]), word[57:56], word[58], word[59], word[60]);
  endfunction

  // the next expected word is never presented
  function automatic void drop_expected_word();
    expected_order.delete(words_received);
  endfunction

  // end of run

  task automatic wait_words();
    longint limit;
    string missing;
    limit = now_ps() + 200_000_000;
    while (words_received < expected_order.size()) begin
      if (now_ps() > limit) begin
        missing = "";
        for (int k = words_received; k < expected_order.size(); k++)
          missing = {missing, $sformatf(" %0d", expected_words[expected_order[k]][55:48])};
        fail($sformatf("%0d of %0d timing words received, none for slots%s", words_received,
                       expected_order.size(), missing));
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic check_status();
    logic [31:0] value;
    for (int k = 0; k < 62; k += 2) begin
      if (status_pairs[k] == 32'hFFFF_FFFF)
        break;
      value = status_pairs[k + 1];
      if (status_pairs[k][7:0] == STATUS) begin
        value[23:16] = value[23:16] - 8'(status_processed_drop);
        value[31:24] = value[31:24] + 8'(status_replaced_add);
      end
      expect_register(status_pairs[k][7:0], value, 32'hFFFF_FFFF, "final status");
    end
  endtask

  task automatic finish_run();
    logic [31:0] cycles;
    while (!stream_done)
      @(posedge dfe_clk);
    wait_words();
    while (!scenario_done || !events_done)
      @(negedge ring_clk);
    if (strobes_taken != strobe_count)
      fail($sformatf("%0d of %0d slot strobes taken", strobes_taken, strobe_count));
    check_status();
    check_configuration("end of run");
    // the last symbol's half is taken after its last sample and released before its word
    read_register(CYCLES, cycles);
    if (cycles[31:16] != 16'd0 || (latency_last >= 0 && (cycles == 32'd0 || cycles > latency_last)))
      fail($sformatf("CYCLES reads %0d, outside 1 to %0d", cycles, latency_last));
    $display("CYCLES %0d, largest latency %0d core cycles, %0d ring flits passed", cycles[15:0], latency_max,
             ring.passed_flits);
    if (test_name == "workload" || test_name == "burst") begin
      if (latency_max < 0)
        fail("no latency measured");
      $display("FIGURE symbol_cycles %0d", cycles[15:0]);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // scenarios

  // the strobe that starts slot k of the case, as a line
  function automatic int strobe_line(int k);
    return int'(strobe_lines[k]);
  endfunction

  task automatic scenario_generic();
    wait_line(strobe_line(strobe_count > 1 ? 1 : 0) + 1000 * lines_per_sample);
    check_configuration("mid-traffic");
  endtask

  // A to B at the first strobe, back to A at the second, to B again at the third with clk_lo a clk_hi
  // period later, each select written by the case; a word waits across the last switch
  task automatic scenario_clock_switch();
    if (strobe_count < 3 || !shadow[CONTROL][1])
      fail("clock_switch needs a case that selects clk_lo, with three strobes");

    wait_line(strobe_line(0) + 2000 * lines_per_sample);
    if (switches != 1 || !east_on_lo)
      fail("no switch to clk_lo at the first strobe");
    claim_ring();
    check_configuration("after the switch to clk_lo");
    scenario_on_ring = 0;

    wait_line(strobe_line(1) + 100 * lines_per_sample);
    if (switches != 2 || east_on_lo)
      fail("no switch back to clk_hi at the second strobe");
    ready_policy = READY_LOW;
    claim_ring();
    check_configuration("after the switch to clk_hi");
    scenario_on_ring = 0;
    lo_skip = 1;
    gap_probe = 1;
    wait_line(strobe_line(2) + 200 * lines_per_sample);
    if (switches != 3 || !east_on_lo)
      fail("no second switch to clk_lo at the third strobe");
    if (held_switches != 1)
      fail("no timing word waited across the third switch");
    gap_probe = 0;
    ready_policy = READY_RANDOM;
    wait_line(strobe_line(2) + 2000 * lines_per_sample);
    claim_ring();
    check_configuration("after the second switch to clk_lo");
    scenario_on_ring = 0;
  endtask

  // a core reset while a read waits, the pulse ending less than a ring cycle before the next request
  task automatic core_reset_with_pending(logic [1:0] command, logic [7:0] address, logic [31:0] data,
                                         logic [7:0] follow_address, logic [31:0] follow_data);
    int status;
    int follow_status;
    logic [31:0] read_data;
    fork
      begin
        access(command, address, data, status, read_data);
      end
      begin
        @(ring.request_taken);
        @(posedge ring_clk);
        #0.2;
        core_reset_assert();
        #(CORE_RESET_WIDTH);
        core_reset_release();
        access(COMMAND_WRITE, follow_address, follow_data, follow_status, read_data);
      end
    join
    if (status != STATUS_ERROR)
      fail($sformatf("request pending at a core reset answered %s", status_name(status)));
    if (follow_status == STATUS_OK)
      fail("request in the first ring cycle after a core reset accepted while the core was still in reset");
    if (follow_status != STATUS_ERROR && follow_status != STATUS_RETRY)
      fail($sformatf("request in the first ring cycle after a core reset answered %s", status_name(follow_status)));
  endtask

  task automatic scenario_core_reset();
    int lost;
    int current_slot;
    logic [31:0] read_data;
    logic [63:0] state;
    if (strobe_count < 3 || word_count < 3)
      fail("core_reset needs a case with three slots");

    // the reset falls in the last symbol of slot 1, after its word's symbols are taken
    wait_line(strobe_line(2) - 2000 * lines_per_sample);
    lost = words_received;
    if (lost != strobes_taken - 1)
      fail($sformatf("core_reset: %0d words before the reset, %0d strobes", lost, strobes_taken));
    write_register(PREFIX + 13, 32'h0C5);
    core_reset_with_pending(COMMAND_READ, PREFIX + 13, 32'd0, PREFIX + 12, 32'h0A5);
    access_after_reset(COMMAND_READ, IDENTITY, 32'd0, read_data);

    // a write caught by a reset is never performed, whichever state the request toggle is in
    for (int parity = 0; parity < 2; parity++) begin
      if (ring.accepted_since_reset % 2 != parity)
        read_register(IDENTITY, read_data);
      core_reset_with_pending(COMMAND_WRITE, PREFIX + 11, 32'h155, PREFIX + 12, 32'h0A6);
      access_after_reset(COMMAND_READ, IDENTITY, 32'd0, read_data);
      repeat (8)
        @(negedge ring_clk);
      expect_register(PREFIX + 11, register_reset_value(PREFIX + 11), 32'hFFFF_FFFF, "after a write cut by a core reset");
    end
    check_reset_values("after a core reset");

    // restart from the loop state that the lost word would have carried
    state = expected_words[lost];
    drop_expected_word();
    apply_configuration();
    current_slot = (int'(state[55:48]) + int'(shadow[SLOT][15:8]) - 1) % int'(shadow[SLOT][15:8]);
    write_register(SLOT, {16'd0, shadow[SLOT][15:8], 8'(current_slot)});
    write_register(TIMING, {8'd0, state[23:0]});
    write_register(FREQUENCY, {8'd0, state[47:24]});
    check_configuration("after reconfiguration");
    if (line_taken >= strobe_line(2))
      fail("core_reset: reconfiguration not finished before the next strobe");
    status_processed_drop = $countones(shadow[REFERENCE][13:0]) * (lost + 1);
    core_reset_pair(2, state);
  endtask

  // Two minimum core resets RESET_PAIR_SPACING apart, the second released RESET_PAIR_LEAD (eight core
  // cycles and 10 ns) ahead of the dfe edge that gives the strobe, with the strobe moved to
  // RESET_PAIR_START samples ahead of symbol 0. A FIFO whose write side restarts late reads stale entries
  // after the strobe, so the start is counted outside the window, the slot stays at index 13 and its
  // word is lost. The configuration and loop state are written again after the strobe, and the slot
  // number before symbol 1.
  task automatic core_reset_pair(int strobe, logic [63:0] state);
    int start_line;
    int frame;
    logic [31:0] read_data;
    start_line = strobe_line(strobe);
    while (start_line < line_count && !sample_lines[start_line][65])
      start_line++;
    strobe_lines[strobe] = 32'(start_line - RESET_PAIR_START * lines_per_sample);
    if (start_line >= line_count || line_taken >= strobe_line(strobe) - 10)
      fail($sformatf("core reset pair: no start after strobe %0d, or too late to move the strobe", strobe));

    do begin
      @(posedge dfe_clk);
      #0.1;
    end while (line_taken < strobe_line(strobe) - 10);
    claim_ring();
    #(20.0 * DFE_HALF - 0.1 - RESET_PAIR_LEAD - CORE_RESET_WIDTH - RESET_PAIR_SPACING);
    core_reset_assert();
    #(CORE_RESET_WIDTH);
    core_reset_release();
    #(RESET_PAIR_SPACING - CORE_RESET_WIDTH);
    core_reset_assert();
    #(CORE_RESET_WIDTH);
    core_reset_release();

    access_after_reset(COMMAND_READ, IDENTITY, 32'd0, read_data);
    apply_configuration();
    frame = int'(shadow[SLOT][15:8]);
    write_register(SLOT, {16'd0, 8'(frame), 8'(int'(state[55:48]) % frame)});
    write_register(TIMING, {8'd0, state[23:0]});
    write_register(FREQUENCY, {8'd0, state[47:24]});
    if (line_taken >= start_line + (int'(shadow[PREFIX]) + BODY) * lines_per_sample)
      fail("core reset pair: reconfiguration not finished before symbol 1");
    scenario_on_ring = 0;
  endtask

  // the case's dfe resets, and then the configuration, which they must leave alone
  task automatic scenario_dfe_reset();
    if (event_count == 0)
      fail("dfe_reset needs a case with dfe resets");
    if (case_name == "dfe_reset")
      word_check[3] = "slot 4, which processed nothing, after slot 3 processed symbol 1 and formed no word";
    while (!events_done)
      @(posedge dfe_clk);
    wait_line(line_taken + 200 * lines_per_sample);
    claim_ring();
    check_configuration("after the dfe resets");
    scenario_on_ring = 0;
  endtask

  // A minimum core reset whose drop window holds the start of the symbol after a strobe, with the strobe
  // moved to 20 lines after that start. The dropped start leaves the strobe without a symbol 0, so the slot
  // stays at index 13, and no symbol is decided although symbol 0 is made a reference symbol at once. A FIFO
  // side that did not restart would pass the start on, and the symbol would be taken. The fall comes lead
  // ns after the dfe edge that takes the line before the start.
  task automatic core_reset_at_symbol_start(realtime lead, int strobe);
    int start_line;
    logic [31:0] read_data;
    start_line = strobe_line(strobe);
    while (start_line < line_count && !sample_lines[start_line][65])
      start_line++;
    if (start_line >= line_count || line_taken >= strobe_line(strobe) - 4)
      fail($sformatf("core reset at a symbol start: no start after strobe %0d, or too late to move the strobe",
                     strobe));
    if (case_config[7] != 0 && int'(case_config[7]) != start_line)
      fail($sformatf("case %s: the model drops the start at line %0d, the reset falls at line %0d", case_name,
                     case_config[7], start_line));
    strobe_lines[strobe] = 32'(start_line + 20 * lines_per_sample);

    do begin
      @(posedge dfe_clk);
      #0.1;
    end while (line_taken < start_line - lines_per_sample);
    claim_ring();
    #(lead - 0.1);
    core_reset_assert();
    #(CORE_RESET_WIDTH);
    core_reset_release();

    access_after_reset(COMMAND_READ, IDENTITY, 32'd0, read_data);
    write_register(REFERENCE, 32'h1);
    for (int k = 16; k < 64; k += 2) begin
      if (case_config[k] == 32'hFFFF_FFFF)
        break;
      if (case_config[k][7:0] != SLOT && case_config[k][7:0] != REFERENCE)
        write_register(case_config[k][7:0], case_config[k + 1]);
    end
    if (line_taken >= start_line + int'(shadow[PREFIX]) * lines_per_sample)
      fail("core reset at a symbol start: reconfiguration not finished before the symbol's decision");
  endtask

  // the reset catches a request after the node took it; the next request goes in the first cycle after
  task automatic ring_reset_with_pending(logic [1:0] command, logic [7:0] address, logic [31:0] data, int parity,
                                         logic [7:0] follow_address);
    int status;
    int follow_status;
    logic [31:0] read_data;
    logic [31:0] follow_data;
    logic [31:0] value;
    if (ring.accepted_since_reset % 2 != parity)
      read_register(IDENTITY, read_data);
    fork
      begin
        access(command, address, data, status, read_data);
      end
      begin
        @(ring.request_taken);
        @(posedge ring_clk);
        #0.2;
        ring_reset_n = 0;
        #(RING_RESET_WIDTH);
        ring_reset_n = 1;
        access(COMMAND_READ, follow_address, 32'd0, follow_status, follow_data);
      end
    join
    if (status != RESULT_LOST)
      fail($sformatf("request cut by a ring reset answered %s", status_name(status)));
    if (follow_status != STATUS_OK || follow_data !== shadow[follow_address[5:0]])
      fail($sformatf("first read after a ring reset answered %s with %h, expected %h", status_name(follow_status),
                     follow_data, shadow[follow_address[5:0]]));

    // the cut write took effect once or not at all
    if (command == COMMAND_WRITE) begin
      read_register(address, value);
      if (value !== shadow[address[5:0]] && value !== register_written_value(address, data))
        fail($sformatf("%s reads %h after a write cut by a ring reset", register_name(address), value));
      shadow[address[5:0]] = value;
    end
  endtask

  task automatic scenario_ring_reset();
    core_reset_at_symbol_start(2.0 * DFE_HALF - 0.3, 1);
    wait_line(strobe_line(1) + 500 * lines_per_sample);
    write_register(PREFIX + 10, 32'h101);
    write_register(PREFIX + 11, 32'h0B2);
    write_register(PREFIX + 12, 32'h0C3);
    write_register(PREFIX + 13, 32'h0D4);
    for (int parity = 0; parity < 2; parity++) begin
      ring_reset_with_pending(COMMAND_WRITE, PREFIX + 13, 32'h1E0 + parity, parity, PREFIX + 12);
      write_register(PREFIX + 13, 32'h0F0 + parity);
      expect_register(PREFIX + 13, 32'h0F0 + parity, 32'hFFFF_FFFF, "after a ring reset");
      ring_reset_with_pending(COMMAND_READ, PREFIX + 11, 32'd0, parity, PREFIX + 10);
    end
    check_configuration("after ring resets");
    wait_line(strobe_line(1) + 3000 * lines_per_sample);
    check_configuration("well after ring resets");
    scenario_on_ring = 0;
  endtask

  task automatic collide(logic [1:0] first_command, logic [7:0] first_address, logic [31:0] first_data,
                         logic [1:0] second_command, logic [7:0] second_address, logic [31:0] second_data);
    int first_id;
    int second_id;
    int first_status;
    int second_status;
    logic [31:0] first_read;
    logic [31:0] second_read;
    first_id = ring.submit(first_command, first_address, first_data);
    second_id = ring.submit(second_command, second_address, second_data);
    ring.await(first_id, first_status, first_read);
    ring.await(second_id, second_status, second_read);
    judge_answer(first_id, first_address, first_status);
    judge_answer(second_id, second_address, second_status);
    if (first_status != STATUS_OK)
      fail($sformatf("first of two requests answered %s", status_name(first_status)));
    if (second_status != STATUS_RETRY)
      fail($sformatf("request during a pending one answered %s", status_name(second_status)));
    if (first_command == COMMAND_WRITE)
      note_write(first_address, first_data);
    else if (first_read !== shadow[first_address[5:0]])
      fail($sformatf("read %s gave %h, expected %h", register_name(first_address), first_read,
                     shadow[first_address[5:0]]));
  endtask

  task automatic expect_error(logic [1:0] command, logic [7:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    access(command, address, data, status, read_data);
    if (status != STATUS_ERROR || read_data !== 32'd0)
      fail($sformatf("access to %s answered %s with %h, expected an error", register_name(address),
                     status_name(status), read_data));
  endtask

  task automatic write_read_only(logic [7:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    access(COMMAND_WRITE, address, data, status, read_data);
    if (status != STATUS_OK)
      fail($sformatf("write to read-only %s answered %s", register_name(address), status_name(status)));
  endtask

  // The core reset at the first strobe's symbol, and then collisions, errors and the register sweep, ahead
  // of the first write of the case that follows the reset. The sweep clears enable and moves the slot
  // number and the loop state for a while, so it must not meet a decision, a strobe or a word. The
  // collisions leave PREFIX_8 to PREFIX_11 at odd values, which no symbol of the case uses.
  task automatic scenario_ring_collision();
    core_reset_at_symbol_start(0.3, 0);
    scenario_on_ring = 0;
    name_ring_collision_words();
    wait_line(strobe_line(0) + 600 * lines_per_sample);
    claim_ring();
    write_register(PREFIX + 8, 32'h111);
    write_register(PREFIX + 9, 32'h122);
    collide(COMMAND_READ, PREFIX + 8, 32'd0, COMMAND_READ, PREFIX + 9, 32'd0);
    collide(COMMAND_WRITE, PREFIX + 10, 32'h133, COMMAND_WRITE, PREFIX + 11, 32'h144);
    collide(COMMAND_WRITE, PREFIX + 9, 32'h155, COMMAND_READ, PREFIX + 10, 32'd0);
    collide(COMMAND_READ, IDENTITY, 32'd0, COMMAND_WRITE, PREFIX + 8, 32'h166);

    // unmapped addresses and the upper address bits
    expect_error(COMMAND_READ, 8'h0D, 32'd0);
    expect_error(COMMAND_WRITE, 8'h1E, 32'h1FF);
    expect_error(COMMAND_READ, 8'h3F, 32'd0);
    expect_error(COMMAND_READ, 8'h40, 32'd0);
    expect_error(COMMAND_WRITE, 8'hC1, 32'h0);
    expect_error(COMMAND_WRITE, 8'h90, 32'h1AA);

    // writes to read-only registers are answered and do nothing
    write_read_only(IDENTITY, 32'h0);
    write_read_only(STATUS, 32'hFFFF_FFFF);
    write_read_only(LAST_DELAY, 32'h00AB_CDEF);
    write_read_only(CYCLES, 32'h0000_FFFF);
    expect_register(IDENTITY, IDENTITY_VALUE, 32'hFFFF_FFFF, "after a write to IDENTITY");
    check_configuration("after collisions");
    register_sweep();
    check_configuration("after the register sweep");
    scenario_on_ring = 0;
  endtask

  // what each word of the case register_writes checks, printed when it differs
  function automatic void name_ring_collision_words();
    if (case_name != "register_writes")
      return;
    word_check[0] = "slot 1's first index-13 symbol, PREFIX_13 lengthened before its settle point (A)";
    word_check[1] = "slot 1's second index-13 symbol, PREFIX_13 shortened below the count before its prefix end (B)";
    word_check[2] = "slot 1's third index-13 symbol, skipped with both halves held";
    word_check[3] = "slot 2's symbol 0, PREFIX_0 shortened before its settle point (A)";
    word_check[4] = {"slot 3's symbol 0 alone, renumbered by a late strobe, PREFIX_0 lengthened after slot 2's symbol 0 (D), ",
                     "with slot 2's paired symbol 1 left without a word"};
    word_check[5] = "slot 3's symbol 1, PREFIX_1 shortened after its decision (C), and REFERENCE bit 2 set late";
    word_check[6] = "slot 3's symbol 4, PREFIX_4 lengthened after its decision (C), and enable set late";
    word_check[7] = "slot 3's symbol 7, PREFIX_7 lengthened for mode B after its settle point (B)";
    word_check[8] = "slot 4's symbol 0 in mode B, PREFIX_0 shortened after slot 3's symbol 0 (D)";
  endfunction

  // after the case: requests during a core reset are refused, and nothing they asked for is done
  task automatic core_reset_refusals();
    int status;
    logic [31:0] read_data;
    @(negedge ring_clk);
    core_reset_assert();
    while (!ring_error_certain)
      @(negedge ring_clk);
    access(COMMAND_READ, IDENTITY, 32'd0, status, read_data);
    if (status != STATUS_ERROR || !ring.result_immediate[(ring.next_id - 1) % 64])
      fail($sformatf("read during a core reset answered %s, not error at once", status_name(status)));
    access(COMMAND_WRITE, SEQUENCE, 32'h2AA, status, read_data);
    if (status != STATUS_ERROR || !ring.result_immediate[(ring.next_id - 1) % 64])
      fail($sformatf("write during a core reset answered %s, not error at once", status_name(status)));
    core_reset_release();
    access_after_reset(COMMAND_READ, IDENTITY, 32'd0, read_data);
    check_reset_values("after a core reset");
  endtask

  // the first word stays, the second waits, the third replaces the second
  task automatic scenario_ready_low();
    logic [31:0] status;
    if (word_count < 3)
      fail("ready_low needs three words");
    ready_policy = READY_LOW;
    while (!held)
      @(posedge dfe_clk);
    forever begin
      repeat (500)
        @(posedge dfe_clk);
      read_register(STATUS, status);
      if (status[31:24] != 8'd0)
        break;
    end
    if (words_received != 0 || held_word !== expected_words[0])
      fail("ready_low: the first word did not stay");
    if (status[31:24] != 8'd1)
      fail($sformatf("ready_low: STATUS counts %0d replaced words", status[31:24]));
    expected_order.delete(1);
    status_replaced_add = 1;
    ready_policy = READY_HIGH;
  endtask

  task automatic run_scenario();
    case (test_name)
      "clock_switch": scenario_clock_switch();
      "core_reset": scenario_core_reset();
      "dfe_reset": scenario_dfe_reset();
      "ring_reset": scenario_ring_reset();
      "ring_collision": scenario_ring_collision();
      "ready_low": scenario_ready_low();
      default: scenario_generic();
    endcase
    scenario_done = 1;
  endtask

  // run

  initial begin : main
    realtime period;
    int phase;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      hi_half = period / 2.0;
    hi_half_ps = $rtoi(hi_half * 1000.0 + 0.5);
    if (!$value$plusargs("lo_phase_ps=%d", phase))
      phase = 0;

    // clk_lo edges stay on odd picoseconds, clear of the dfe and ring edges
    lo_skip = phase >= 678;
    lo_delay = real'(((phase % 678) / 2) * 2) / 1000.0;
    load_case();

    fork
      watchdog();
      run_clk_hi();
      run_dfe_clk();
      run_ring_clk();
    join_none
    if (lo_delay > 0.0)
      fork
        run_clk_lo_delayed();
      join_none

    // scan_clk only matters in shift; one run applies its period for the clock check
    if (test_name == "workload")
      fork
        run_scan_clk();
      join_none

    power_up();
    check_reset_values("after power-up");
    apply_configuration();
    check_configuration("after configuration");
    stream_running = 1;

    fork
      run_scenario();
      play_events();
    join_none
    finish_run();
    if (test_name == "ring_collision")
      core_reset_refusals();
    $display("BENCH PASS");
    $finish;
  end

  task automatic watchdog();
    #(real'(line_count) * 2.0 * DFE_HALF + 800_000.0);
    fail("watchdog: run did not finish");
  endtask
endmodule
