--- a/tb/tb_astoria_tae.sv
+++ b/tb/tb_astoria_tae.sv
@@ -3,9 +3,10 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int LINES = 1 << 17;
+  localparam int LINES = 1 << 18;
   localparam int WORDS = 64;
   localparam int STROBES = 64;
+  localparam int EVENTS = 64;
   localparam logic [5:0] NODE = 6'd1;
   localparam int STROBE_WINDOW = 144;
   localparam int BODY = 4096;
@@ -13,8 +14,9 @@
   localparam realtime DFE_HALF = 4.069;
   localparam realtime RING_HALF = 10.0;
   localparam realtime CORE_RESET_WIDTH = 4.068;
-  localparam realtime DFE_RESET_WIDTH = 24.414;
   localparam realtime RING_RESET_WIDTH = 60.0;
+  localparam logic [7:0] EVENT_WRITE = 8'd1;
+  localparam logic [7:0] EVENT_DFE_RESET = 8'd2;
 
   typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_policy_t;
 
@@ -96,9 +98,11 @@
   logic [31:0] strobe_lines [STROBES];
   logic [63:0] expected_words [WORDS];
   logic [31:0] status_pairs [64];
+  logic [79:0] event_lines [EVENTS];
   int          line_count;
   int          word_count;
   int          strobe_count;
+  int          event_count;
   int          lines_per_sample;
 
   // register model
@@ -112,6 +116,11 @@
   int          line_taken = -1;
   int          strobe_next = 0;
 
+  // case events and ring use
+  bit          events_done = 0;
+  bit          events_on_ring = 0;
+  bit          scenario_on_ring = 0;
+
   // symbol numbering, for the latency figure
   int          sample_count = 0;
   int          symbol_start = -1;
@@ -139,9 +148,9 @@
   logic [63:0]   held_word;
   logic [63:0]   last_loaded = '0;
   bit            held_clock;
-  int            held_switches_before;
   bit            core_in_reset = 0;
   int            reset_cycles = 0;
+  int            reset_clear_cycles = 3;
 
   // words
   int          words_received = 0;
@@ -151,10 +160,6 @@
   logic [63:0] chain_word;
   longint      latency_max = -1;
   longint      latency_last = -1;
-  bit          switch_words = 0;
-  int          switches_at_word = 0;
-  logic [23:0] frequency_start;
-  logic [23:0] frequency_last;
   bit          scenario_done = 0;
 
   // status adjustments by scenario
@@ -224,10 +229,11 @@
 
   function automatic string case_for_test(string name);
     case (name)
-      "workload", "core_reset", "dfe_reset", "ready_low": return "mode_a";
-      "ring_reset", "ring_collision": return "no_reference";
-      "mode_b", "clock_switch": return "mode_b";
-      "offset_bin", "symbol0", "strobe_late", "early_path": return name;
+      "workload", "core_reset", "ready_low": return "mode_a";
+      "ring_reset": return "no_reference";
+      "ring_collision": return "register_writes";
+      "mode_b": return "mode_b";
+      "offset_bin", "symbol0", "strobe_late", "early_path", "dfe_reset", "clock_switch": return name;
       "burst": return "burst_1unit";
       default: return "";
     endcase
@@ -236,7 +242,7 @@
   task automatic load_case();
     string root;
     if (!$value$plusargs("cases=%s", root))
-      root = "tests/cases";
+      root = "build/eco/src/tests/cases";
     if (!$value$plusargs("case=%s", case_name))
       case_name = case_for_test(test_name);
     if (case_name == "")
@@ -253,8 +259,10 @@
     line_count = int'(case_config[1]);
     word_count = int'(case_config[2]);
     strobe_count = int'(case_config[3]);
+    event_count = int'(case_config[5]);
     lines_per_sample = case_config[0][0] ? 2 : 1;
-    if (line_count < 1 || line_count > LINES || word_count > WORDS || strobe_count < 1 || strobe_count > STROBES)
+    if (line_count < 1 || line_count > LINES || word_count > WORDS || strobe_count < 1 || strobe_count > STROBES
+        || event_count > EVENTS)
       fail($sformatf("case %s: sizes out of range", case_name));
 
     $readmemh({case_path, "/samples.hex"}, sample_lines, 0, line_count - 1);
@@ -262,11 +270,15 @@
     if (word_count > 0)
       $readmemh({case_path, "/expected.hex"}, expected_words, 0, word_count - 1);
     $readmemh({case_path, "/status.hex"}, status_pairs);
+    if (event_count > 0) begin
+      require_file({case_path, "/events.hex"});
+      $readmemh({case_path, "/events.hex"}, event_lines, 0, event_count - 1);
+    end
     for (int k = 0; k < word_count; k++)
       expected_order.push_back(k);
 
-    $display("test %s: case %s, mode %s, %0d lines, %0d strobes, %0d words, %0d butterfly units assumed",
-             test_name, case_name, case_config[0][0] ? "B" : "A", line_count, strobe_count, word_count,
+    $display("test %s: case %s, mode %s, %0d lines, %0d strobes, %0d events, %0d words, %0d butterfly units assumed",
+             test_name, case_name, case_config[0][0] ? "B" : "A", line_count, strobe_count, event_count, word_count,
              case_config[4]);
   endtask
 
@@ -409,6 +421,9 @@
     core_reset_n = 0;
     core_in_reset = 1;
     reset_cycles = 0;
+    // Leaving clk_lo, the core root can stay high for up to a clk_hi cycle while the clk_lo gate
+    // drains its high phase, so the second core edge may come a clk_hi cycle later.
+    reset_clear_cycles = east_on_lo ? 4 : 3;
     ring_error_window = 1;
     core_fall_edge = ring_edges;
     core_rise_edge = -1;
@@ -539,9 +554,47 @@
       @(posedge dfe_clk);
   endtask
 
-  function automatic bit symbol_is_reference();
-    return shadow[REFERENCE][symbol_index];
-  endfunction
+  // case events
+
+  task automatic play_events();
+    for (int k = 0; k < event_count; k++)
+      play_event(int'(event_lines[k][79:48]), event_lines[k][47:40], event_lines[k][39:32], event_lines[k][31:0]);
+    events_done = 1;
+  endtask
+
+  // An event starts at the dfe_clk edge that takes its line. next_line changes only on the falling edge,
+  // so at a rising edge it names the line being taken.
+  task automatic play_event(int line, logic [7:0] kind, logic [7:0] address, logic [31:0] data);
+    while (next_line - 1 < line && !stream_done)
+      @(posedge dfe_clk);
+    if (next_line - 1 != line)
+      fail($sformatf("bench: event at line %0d started at line %0d", line, next_line - 1));
+    case (kind)
+      EVENT_WRITE: begin
+        if (scenario_on_ring)
+          fail($sformatf("bench: write of %s at line %0d meets the scenario's ring accesses", register_name(address),
+                         line));
+        events_on_ring = 1;
+        write_register(address, data);
+        events_on_ring = 0;
+      end
+      EVENT_DFE_RESET: begin
+        #1.0;
+        dfe_reset_n = 0;
+        #(real'(data) * 2.0 * DFE_HALF);
+        dfe_reset_n = 1;
+      end
+      default:
+        fail($sformatf("case %s: event kind %0d at line %0d", case_name, kind, line));
+    endcase
+  endtask
+
+  // a scenario's ring accesses wait for a case event's write, and a later event's write must not meet them
+  task automatic claim_ring();
+    while (events_on_ring)
+      @(negedge ring_clk);
+    scenario_on_ring = 1;
+  endtask
 
   // east side: timing words, acting on the falling edge of the core clock in use
 
@@ -581,7 +634,7 @@
     if (core_in_reset) begin
       reset_cycles++;
       timing_ready = 0;
-      if (reset_cycles >= 3 && (valid !== 1'b0 || word !== '0))
+      if (reset_cycles >= reset_clear_cycles && (valid !== 1'b0 || word !== '0))
         fail($sformatf("timing port not cleared by a core reset: valid %b word %h", valid, word));
       return;
     end
@@ -628,7 +681,6 @@
         fail($sformatf("timing_word changed from %h to %h while waiting", held_word, word));
     end else if (valid) begin
       held_clock = east_on_lo;
-      held_switches_before = switches;
       last_loaded = word;
       latency_last = -1;
       if (reference_end_seen && word[58]) begin
@@ -671,13 +723,11 @@
 
   function automatic void receive_word(logic [63:0] word, bit clock);
     logic [63:0] expected;
-    logic [63:0] mask;
     int index;
     if (words_received >= expected_order.size())
       fail($sformatf("unexpected timing word %h after %0d words", word, words_received));
     index = expected_order[words_received];
     expected = expected_words[index];
-    mask = switch_words ? ~(64'd1 << 60 | 64'd1 << 59 | 64'hFF_FFFF << 24) : '1;
 
     if (word[63:61] != 3'd0)
       fail($sformatf("timing word %h: bits 63:61 set", word));
@@ -686,10 +736,12 @@
     if (word[60] != clock)
       fail($sformatf("timing word %h: bit 60 says %s, core clock was %s", word,
                      word[60] ? "clk_lo" : "clk_hi", clock ? "clk_lo" : "clk_hi"));
-    if ((word & mask) !== (expected & mask))
-      fail($sformatf("timing word %0d is %h, expected %h", index, word, expected));
-    if (switch_words)
-      check_frequency_step(word, index);
+    if (word[55:48] != expected[55:48])
+      fail($sformatf("timing word for slot %0d received where the word for slot %0d was expected", word[55:48],
+                     expected[55:48]));
+    if (word !== expected)
+      fail($sformatf("timing word %0d is %h (%s), expected %h (%s)", index, word, word_fields(word), expected,
+                     word_fields(expected)));
 
     // loop rules that hold whatever the case
     if (chain_valid && chain_index == index - 1) begin
@@ -706,29 +758,9 @@
     words_received++;
   endfunction
 
-  // A switch clears the stored estimates, so a pair whose second symbol is processed after it is lost. FO
-  // then steps by the whole-bin term alone, and not at all for hypothesis 0. TA, slot and hypothesis
-  // follow the case, and so does a pair that survived.
-  function automatic void check_frequency_step(logic [63:0] word, int index);
-    logic [63:0] expected;
-    logic [23:0] previous_expected;
-    logic signed [23:0] step;
-    logic signed [23:0] expected_step;
-    expected = expected_words[index];
-    previous_expected = index == 0 ? frequency_start : expected_words[index - 1][47:24];
-    if (word[59] && !expected[59])
-      fail($sformatf("timing word %h has a phase pair that the case does not", word));
-    if (!word[59] && expected[59] && held_switches_before == switches_at_word)
-      fail($sformatf("timing word %h lost its phase pair with no clock switch", word));
-    step = word[47:24] - frequency_last;
-    if (word[59])
-      expected_step = expected[47:24] - previous_expected;
-    else
-      expected_step = 24'(($signed({{8{word[57]}}, word[57:56]}) * 32'sd65536) >>> shadow[LOOP][11:8]);
-    if (step !== expected_step)
-      fail($sformatf("timing word %h steps FO by %0d, expected %0d", word, step, expected_step));
-    frequency_last = word[47:24];
-    switches_at_word = held_switches_before;
+  function automatic string word_fields(logic [63:0] word);
+    return $sformatf("slot %0d, TA %0d, FO %0d, hypothesis %b, processed %b, pair %b, clock %b", word[55:48],
+                     $signed(word[23:0]), $signed(word[47:24]), word[57:56], word[58], word[59], word[60]);
   endfunction
 
   // the next expected word is never presented
@@ -740,10 +772,16 @@
 
   task automatic wait_words();
     longint limit;
+    string missing;
     limit = now_ps() + 200_000_000;
     while (words_received < expected_order.size()) begin
-      if (now_ps() > limit)
-        fail($sformatf("%0d of %0d timing words received", words_received, expected_order.size()));
+      if (now_ps() > limit) begin
+        missing = "";
+        for (int k = words_received; k < expected_order.size(); k++)
+          missing = {missing, $sformatf(" %0d", expected_words[expected_order[k]][55:48])};
+        fail($sformatf("%0d of %0d timing words received, none for slots%s", words_received,
+                       expected_order.size(), missing));
+      end
       @(negedge ring_clk);
     end
   endtask
@@ -758,8 +796,6 @@
         value[23:16] = value[23:16] - 8'(status_processed_drop);
         value[31:24] = value[31:24] + 8'(status_replaced_add);
       end
-      if (status_pairs[k][7:0] == FREQUENCY && switch_words)
-        value = {{8{frequency_last[23]}}, frequency_last};
       expect_register(status_pairs[k][7:0], value, 32'hFFFF_FFFF, "final status");
     end
   endtask
@@ -769,7 +805,7 @@
     while (!stream_done)
       @(posedge dfe_clk);
     wait_words();
-    while (!scenario_done)
+    while (!scenario_done || !events_done)
       @(negedge ring_clk);
     if (strobes_taken != strobe_count)
       fail($sformatf("%0d of %0d slot strobes taken", strobes_taken, strobe_count));
@@ -802,28 +838,27 @@
   endtask
 
   // A to B at the first strobe, back to A at the second, to B again at the third with clk_lo a clk_hi
-  // period later; the word of slot 1 waits across the last switch
+  // period later, each select written by the case; a word waits across the last switch
   task automatic scenario_clock_switch();
-    switch_words = 1;
-    frequency_start = shadow[FREQUENCY][23:0];
-    frequency_last = frequency_start;
     if (strobe_count < 3 || !shadow[CONTROL][1])
-      fail("clock_switch needs a mode B case with three strobes");
+      fail("clock_switch needs a case that selects clk_lo, with three strobes");
 
     wait_line(strobe_line(0) + 2000 * lines_per_sample);
     if (switches != 1 || !east_on_lo)
       fail("no switch to clk_lo at the first strobe");
+    claim_ring();
     check_configuration("after the switch to clk_lo");
-    write_register(CONTROL, 32'h1);
+    scenario_on_ring = 0;
 
     wait_line(strobe_line(1) + 100 * lines_per_sample);
     if (switches != 2 || east_on_lo)
       fail("no switch back to clk_hi at the second strobe");
     ready_policy = READY_LOW;
+    claim_ring();
     check_configuration("after the switch to clk_hi");
+    scenario_on_ring = 0;
     lo_skip = 1;
     gap_probe = 1;
-    write_register(CONTROL, 32'h3);
     wait_line(strobe_line(2) + 200 * lines_per_sample);
     if (switches != 3 || !east_on_lo)
       fail("no second switch to clk_lo at the third strobe");
@@ -832,7 +867,9 @@
     gap_probe = 0;
     ready_policy = READY_RANDOM;
     wait_line(strobe_line(2) + 2000 * lines_per_sample);
+    claim_ring();
     check_configuration("after the second switch to clk_lo");
+    scenario_on_ring = 0;
   endtask
 
   // a core reset while a read waits, the pulse ending less than a ring cycle before the next request
@@ -906,38 +943,39 @@
     status_processed_drop = $countones(shadow[REFERENCE][13:0]) * (lost + 1);
   endtask
 
+  // the case's dfe resets, and then the configuration, which they must leave alone
   task automatic scenario_dfe_reset();
-    wait_line(strobe_line(1) + 2000 * lines_per_sample);
-    if (symbol_is_reference())
-      fail("dfe_reset: symbol at the reset is a reference symbol");
-    @(posedge dfe_clk);
-    #1.0;
-    dfe_reset_n = 0;
-    #(DFE_RESET_WIDTH);
-    dfe_reset_n = 1;
-    wait_line(strobe_line(1) + 2200 * lines_per_sample);
-    check_configuration("after a dfe reset");
+    if (event_count == 0)
+      fail("dfe_reset needs a case with dfe resets");
+    while (!events_done)
+      @(posedge dfe_clk);
+    wait_line(line_taken + 200 * lines_per_sample);
+    claim_ring();
+    check_configuration("after the dfe resets");
+    scenario_on_ring = 0;
   endtask
 
-  // A minimum core reset whose drop window holds the start of slot 1's symbol 0, with the slot strobe moved
-  // to 20 lines after that start. The dropped start leaves the strobe without a symbol 0, so the slot stays
-  // at index 13, and no symbol is decided although symbol 0 is made a reference symbol at once. A FIFO side
-  // that did not restart would pass the start on, and the symbol would be taken. The fall comes lead ns
-  // after the dfe edge that takes the line before the start.
-  task automatic core_reset_at_symbol_start(realtime lead);
+  // A minimum core reset whose drop window holds the start of the symbol after a strobe, with the strobe
+  // moved to 20 lines after that start. The dropped start leaves the strobe without a symbol 0, so the slot
+  // stays at index 13, and no symbol is decided although symbol 0 is made a reference symbol at once. A FIFO
+  // side that did not restart would pass the start on, and the symbol would be taken. The fall comes lead
+  // ns after the dfe edge that takes the line before the start.
+  task automatic core_reset_at_symbol_start(realtime lead, int strobe);
     int start_line;
     logic [31:0] read_data;
-    start_line = strobe_line(1);
+    start_line = strobe_line(strobe);
     while (start_line < line_count && !sample_lines[start_line][65])
       start_line++;
-    if (start_line >= line_count || line_taken >= strobe_line(1) - 4)
-      fail("core reset at a symbol start: no start after strobe 1, or too late to move the strobe");
-    strobe_lines[1] = 32'(start_line + 20 * lines_per_sample);
+    if (start_line >= line_count || line_taken >= strobe_line(strobe) - 4)
+      fail($sformatf("core reset at a symbol start: no start after strobe %0d, or too late to move the strobe",
+                     strobe));
+    strobe_lines[strobe] = 32'(start_line + 20 * lines_per_sample);
 
     do begin
       @(posedge dfe_clk);
       #0.1;
     end while (line_taken < start_line - lines_per_sample);
+    claim_ring();
     #(lead - 0.1);
     core_reset_assert();
     #(CORE_RESET_WIDTH);
@@ -995,7 +1033,7 @@
   endtask
 
   task automatic scenario_ring_reset();
-    core_reset_at_symbol_start(2.0 * DFE_HALF - 0.3);
+    core_reset_at_symbol_start(2.0 * DFE_HALF - 0.3, 1);
     wait_line(strobe_line(1) + 500 * lines_per_sample);
     write_register(PREFIX + 10, 32'h101);
     write_register(PREFIX + 11, 32'h0B2);
@@ -1010,6 +1048,7 @@
     check_configuration("after ring resets");
     wait_line(strobe_line(1) + 3000 * lines_per_sample);
     check_configuration("well after ring resets");
+    scenario_on_ring = 0;
   endtask
 
   task automatic collide(logic [1:0] first_command, logic [7:0] first_address, logic [31:0] first_data,
@@ -1054,9 +1093,14 @@
       fail($sformatf("write to read-only %s answered %s", register_name(address), status_name(status)));
   endtask
 
+  // The core reset at the first strobe's symbol, and in the next slot collisions, errors and the register
+  // sweep, ahead of its first decision. The sweep clears enable and moves the slot number and the loop
+  // state for a while, so it must not meet a decision, a strobe or a word.
   task automatic scenario_ring_collision();
-    core_reset_at_symbol_start(0.3);
+    core_reset_at_symbol_start(0.3, 0);
+    scenario_on_ring = 0;
     wait_line(strobe_line(1) + 500 * lines_per_sample);
+    claim_ring();
     write_register(PREFIX + 10, 32'h111);
     write_register(PREFIX + 11, 32'h122);
     collide(COMMAND_READ, PREFIX + 10, 32'd0, COMMAND_READ, PREFIX + 11, 32'd0);
@@ -1081,6 +1125,7 @@
     check_configuration("after collisions");
     register_sweep();
     check_configuration("after the register sweep");
+    scenario_on_ring = 0;
   endtask
 
   // after the case: requests during a core reset are refused, and nothing they asked for is done
@@ -1179,6 +1224,7 @@
 
     fork
       run_scenario();
+      play_events();
     join_none
     finish_run();
     if (test_name == "ring_collision")
