`timescale 1ps/1ps
`include "tb_gray.sv"

module tb_fifo_reset;

  localparam int CORE_HALF = 339;
  localparam int DFE_HALF = 4069;
  localparam int RESET_PULSE = 4070;

  // fall of the second core reset after the first, in ps
  localparam int SPACING_FIRST = 20000;
  localparam int SPACING_LAST = 120000;
  localparam int SPACING_STEP = 500;

  // first fall after a dfe_clk edge, and the time watched after the second release
  localparam int FIRST_FALL = 1000;
  localparam int WATCH = 500000;

  logic        clk_hi = 1'b0;
  logic        dfe_clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        dfe_reset_n = 1'b0;
  logic        core_reset;
  logic        dfe_reset;
  logic [63:0] sample_data = '0;
  logic        sample_valid = 1'b0;

  // the core clock is clk_hi, as the clock mux gives it in mode A
  tae_reset_sync u_core_reset_sync (
    .clock    (clk_hi),
    .reset_n  (core_reset_n),
    .scan_mode(1'b0),
    .reset    (core_reset)
  );

  tae_reset_sync u_dfe_reset_sync (
    .clock    (dfe_clk),
    .reset_n  (dfe_reset_n),
    .scan_mode(1'b0),
    .reset    (dfe_reset)
  );

  tae_capture u_capture (
    .dfe_clock          (dfe_clk),
    .dfe_reset          (dfe_reset),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .sample_symbol_start(1'b0),
    .clock              (clk_hi),
    .reset              (core_reset),
    .enable             (1'b0),
    .reference_mask     (14'h000C),
    .prefix_lengths     ({{13{9'd288}}, 9'd352}),
    .slot_start         (1'b0),
    .slot_number        (8'd0),
    .capture_write      (),
    .capture_write_half (),
    .capture_write_word (),
    .capture_write_data0(),
    .capture_write_data1(),
    .symbol_ready       (),
    .symbol_half        (),
    .symbol_slot        (),
    .symbol_index       (),
    .symbol_or0         (),
    .symbol_or1         (),
    .reference_decided  (),
    .decided_kept       (),
    .decided_last       (),
    .decided_slot       (),
    .decided_index      (),
    .half_release       (1'b0),
    .half_release_index (1'b0),
    .mux_select         (1'b0),
    .half_stale         (),
    .half_prefix        (),
    .skipped_count      ()
  );

  gray_crossing_monitor write_pointer (
    .source_clock(u_capture.dfe_clock),
    .source_hold (u_capture.dfe_hold),
    .source_code (u_capture.u_write_pointer_sync.d),
    .dest_clock  (u_capture.clock),
    .dest_hold   (u_capture.hold),
    .dest_code   (u_capture.u_write_pointer_sync.q)
  );

  gray_crossing_monitor read_pointer (
    .source_clock(u_capture.clock),
    .source_hold (u_capture.hold),
    .source_code (u_capture.u_read_pointer_sync.d),
    .dest_clock  (u_capture.dfe_clock),
    .dest_hold   (u_capture.dfe_hold),
    .dest_code   (u_capture.u_read_pointer_sync.q)
  );

  // samples, a counter that runs on across the spacings
  logic [31:0] count = 32'd1;
  logic [31:0] captured = '0;

  always @(negedge dfe_clk) begin
    sample_data <= {32'd0, count};
    count <= count + 32'd1;
  end

  always @(posedge dfe_clk)
    captured = sample_data[31:0];

  // entries written and read after the second release
  bit          watching = 1'b0;
  int          spacing;
  logic [31:0] release_count;
  logic [31:0] last_read;
  int          writes;
  int          reads;
  int          read_errors;

  always @(posedge dfe_clk)
    if (watching && u_capture.fifo_write)
      writes++;

  always @(negedge clk_hi) begin
    if (watching && u_capture.read_valid) begin
      if (u_capture.read_word[31:0] <= release_count) begin
        if (read_errors < 3)
          $display("FAIL at %0t: spacing %.1f ns: read %0d, captured before the second release (last %0d)",
                   $time, spacing / 1000.0, u_capture.read_word[31:0], release_count);
        read_errors++;
      end else if (reads > 0 && u_capture.read_word[31:0] <= last_read) begin
        if (read_errors < 3)
          $display("FAIL at %0t: spacing %.1f ns: read %0d after %0d", $time, spacing / 1000.0,
                   u_capture.read_word[31:0], last_read);
        read_errors++;
      end
      last_read = u_capture.read_word[31:0];
      reads++;
    end
  end

  // Every spacing starts the clocks again at the same phase, with both resets as at power-up, so
  // that it runs as a fresh simulation would.
  task automatic restart();
    disable clocks;
    core_reset_n = 1'b0;
    dfe_reset_n = 1'b0;
    sample_valid = 1'b0;
    #1000;
    clk_hi = 1'b0;
    dfe_clk = 1'b0;
    #1000;
    fork : clocks
      forever #CORE_HALF clk_hi = !clk_hi;
      forever #DFE_HALF dfe_clk = !dfe_clk;
    join_none
    repeat (8) @(posedge dfe_clk);
    core_reset_n = 1'b1;
    dfe_reset_n = 1'b1;
    sample_valid = 1'b1;
    repeat (40) @(posedge dfe_clk);
  endtask

  int points = 0;
  int failed = 0;
  int failed_first = -1;
  int failed_last = -1;

  initial begin
    int  gray_before;
    bit  point_failed;

    for (spacing = SPACING_FIRST; spacing <= SPACING_LAST; spacing += SPACING_STEP) begin
      restart();
      gray_before = write_pointer.errors + read_pointer.errors;

      // two core resets
      #FIRST_FALL;
      core_reset_n = 1'b0;
      #RESET_PULSE;
      core_reset_n = 1'b1;
      #(spacing - RESET_PULSE);
      core_reset_n = 1'b0;
      #RESET_PULSE;
      core_reset_n = 1'b1;

      release_count = captured;
      writes = 0;
      reads = 0;
      read_errors = 0;
      watching = 1'b1;
      #WATCH;
      watching = 1'b0;

      points++;
      point_failed = read_errors != 0;
      if (read_errors != 0)
        $display("FAIL: spacing %.1f ns: %0d entries out of order or from before the second release",
                 spacing / 1000.0, read_errors);
      if (reads > writes) begin
        $display("FAIL: spacing %.1f ns: %0d entries read after the second release, %0d written",
                 spacing / 1000.0, reads, writes);
        point_failed = 1'b1;
      end
      // the core reads within a dfe cycle of the front end, so a stalled FIFO shows here
      if (reads == 0 || last_read + 32'd2 < captured) begin
        $display("FAIL: spacing %.1f ns: last entry read %0d, last sample captured %0d",
                 spacing / 1000.0, reads == 0 ? 0 : last_read, captured);
        point_failed = 1'b1;
      end
      if (write_pointer.errors + read_pointer.errors != gray_before) begin
        $display("FAIL: spacing %.1f ns: Gray pointer monitor errors", spacing / 1000.0);
        point_failed = 1'b1;
      end
      if (point_failed) begin
        failed++;
        if (failed_first < 0)
          failed_first = spacing;
        failed_last = spacing;
      end
    end

    $display("gray: write pointer: %0d one-bit steps, %0d restarts under hold, %0d errors",
             write_pointer.steps, write_pointer.restarts, write_pointer.errors);
    $display("gray: read pointer: %0d one-bit steps, %0d restarts under hold, %0d errors",
             read_pointer.steps, read_pointer.restarts, read_pointer.errors);
    $display("fifo_reset: %0d spacings from %.1f to %.1f ns, %0d failed", points, SPACING_FIRST / 1000.0,
             SPACING_LAST / 1000.0, failed);
    if (points == 0)
      $display("FIFO RESET FAIL: no spacing ran");
    else if (failed != 0)
      $display("FIFO RESET FAIL: %0d of %0d spacings, from %.1f to %.1f ns", failed, points,
               failed_first / 1000.0, failed_last / 1000.0);
    else if (write_pointer.steps == 0 || read_pointer.steps == 0 || write_pointer.restarts == 0
             || read_pointer.restarts == 0)
      $display("FIFO RESET FAIL: a pointer never moved or never restarted");
    else
      $display("FIFO RESET PASS");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL: watchdog expired");
    $finish;
  end

endmodule
