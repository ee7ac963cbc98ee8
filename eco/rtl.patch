diff -ru a/rtl/astoria_tae.sv b/rtl/astoria_tae.sv
--- a/rtl/astoria_tae.sv
+++ b/rtl/astoria_tae.sv
@@ -86,6 +86,7 @@
   // capture
   logic              slot_start;
   logic              half_release;
+  logic [1:0]        half_stale;
   logic              half_release_index;
   logic              capture_write;
   logic              capture_write_half;
@@ -263,6 +264,8 @@
     .decided_index      (decided_index),
     .half_release       (half_release),
     .half_release_index (half_release_index),
+    .mux_select         (mux_select),
+    .half_stale         (half_stale),
     .skipped_count      (skipped_count)
   );
 
@@ -418,6 +421,7 @@
     .half_release           (half_release),
     .half_release_index     (half_release_index),
     .symbol_ready           (symbol_ready),
+    .half_stale             (half_stale),
     .symbol_half            (symbol_half),
     .symbol_slot            (symbol_slot),
     .symbol_index           (symbol_index),
diff -ru a/rtl/tae_capture.sv b/rtl/tae_capture.sv
--- a/rtl/tae_capture.sv
+++ b/rtl/tae_capture.sv
@@ -36,6 +36,9 @@
   input  logic             half_release,
   input  logic             half_release_index,
 
+  input  logic             mux_select,
+  output logic [1:0]       half_stale,
+
   output logic [15:0]      skipped_count
 );
 
@@ -79,6 +82,7 @@
   logic [63:0]      index_word;
   logic             index_valid;
   logic             index_start;
+  logic             symbol_start;
   logic             symbol_active;
   logic [12:0]      sample_index;
   logic [3:0]       current_index;
@@ -92,6 +96,8 @@
   logic             prefix_valid;
   logic             prefix_start;
   logic             prefix_end;
+  logic             prefix_armed;
+  logic             prefix_armed_next;
   logic [8:0]       prefix_length;
   logic             reference_symbol;
   logic [3:0]       highest_set;
@@ -130,6 +136,8 @@
   logic [15:0]      or_antenna1;
   logic             fill_done;
 
+  logic             select_seen;
+
   function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
     logic [4:0] binary;
     binary[4] = gray[4];
@@ -264,11 +272,15 @@
     index_valid <= read_valid && !hold;
   end
 
+  // A dfe hold keeps the symbol's start and count, which go on with the samples read after it. A
+  // start read in the first cycle of a hold is dropped, as it is for the index.
+  assign symbol_start = read_valid && read_start && !hold;
+
   always_ff @(posedge clock) begin
-    if (hold) begin
+    if (reset_local) begin
       symbol_active <= 1'b0;
       sample_index <= '0;
-    end else if (read_valid && read_start) begin
+    end else if (symbol_start) begin
       symbol_active <= 1'b1;
       sample_index <= '0;
     end else if (read_valid && symbol_active && !(&sample_index)) begin
@@ -282,7 +294,7 @@
     if (reset_local) begin
       current_index <= 4'd13;
       current_slot <= '0;
-    end else if (read_valid && read_start && !hold) begin
+    end else if (symbol_start) begin
       current_slot <= slot_number;
       if (new_slot)
         current_index <= 4'd0;
@@ -294,11 +306,12 @@
     end
   end
 
+  // The window survives a dfe hold too, and counts only the samples read.
   always_ff @(posedge clock) begin
-    if (hold) begin
+    if (reset_local) begin
       window_open <= 1'b0;
       window_count <= '0;
-    end else if (read_valid && read_start && new_slot) begin
+    end else if (symbol_start && new_slot) begin
       window_open <= 1'b0;
     end else if (slot_start_delayed && !symbol_early) begin
       window_open <= 1'b1;
@@ -327,7 +340,7 @@
 
   always_ff @(posedge clock) begin
     prefix_length <= selected_prefix;
-    reference_symbol <= enable && selected_reference;
+    reference_symbol <= enable && selected_reference && prefix_armed_next;
     highest_reference <= highest_set;
     last_reference <= current_index == highest_reference;
   end
@@ -339,6 +352,22 @@
     prefix_end <= symbol_active && sample_index == {4'd0, prefix_length};
   end
 
+  // One decision per symbol, at its prefix end. The flag drops as that sample passes, decided or
+  // not, so a lengthened PREFIX or a late enable decides nothing, and a symbol that lost samples to
+  // a dfe hold is never decided. It reaches the decision through reference_symbol.
+  always_comb begin
+    prefix_armed_next = prefix_armed;
+    if (hold)
+      prefix_armed_next = 1'b0;
+    else if (symbol_start)
+      prefix_armed_next = 1'b1;
+    else if (prefix_valid && prefix_end)
+      prefix_armed_next = 1'b0;
+  end
+
+  always_ff @(posedge clock)
+    prefix_armed <= prefix_armed_next;
+
   // drop decision and fill
   assign decide = prefix_valid && prefix_end && reference_symbol && !hold;
   assign chosen_half = half_held[0];
@@ -374,6 +403,21 @@
     end
   end
 
+  // A symbol kept before a clock switch sets no channel estimate
+  always_ff @(posedge clock)
+    select_seen <= mux_select;
+
+  always_ff @(posedge clock) begin
+    if (reset_local) begin
+      half_stale <= '0;
+    end else begin
+      if (select_seen != mux_select)
+        half_stale <= 2'b11;
+      if (keep)
+        half_stale[chosen_half] <= 1'b0;
+    end
+  end
+
   // halves held by the engine
   always_ff @(posedge clock) begin
     if (reset_local) begin
diff -ru a/rtl/tae_sequencer.sv b/rtl/tae_sequencer.sv
--- a/rtl/tae_sequencer.sv
+++ b/rtl/tae_sequencer.sv
@@ -35,6 +35,7 @@
   output logic                half_release,
   output logic                half_release_index,
   input  logic                symbol_ready,
+  input  logic [1:0]          half_stale,
   input  logic                symbol_half,
   input  logic [7:0]          symbol_slot,
   input  logic [3:0]          symbol_index,
@@ -402,7 +403,7 @@
   always_ff @(posedge clock)
     if (reset_local || switching)
       estimate_valid <= '0;
-    else if (state == PHASE && waiting && correlator_done)
+    else if (state == PHASE && waiting && correlator_done && !half_stale[queue_half[0]])
       estimate_valid[antenna] <= 1'b1;
 
   always_ff @(posedge clock)
