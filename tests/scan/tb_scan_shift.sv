`timescale 1ns/1ps

module tb_scan_shift;

  `include "chains.svh"

  localparam int EXTRA_CYCLES = 64;
  localparam int CYCLES = LONGEST_CHAIN + EXTRA_CYCLES;
  localparam int REPORT_LIMIT = 20;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] timing_word;
  logic        timing_valid;
  logic [47:0] ring_out;

  astoria_tae dut (
    .sample_data        ('0),
    .sample_valid       (1'b0),
    .sample_symbol_start(1'b0),
    .timing_word        (timing_word),
    .timing_valid       (timing_valid),
    .timing_ready       (1'b0),
    .slot_strobe        (1'b0),
    .ring_in            ('0),
    .ring_out           (ring_out),
    .clk_hi             (1'b0),
    .clk_lo             (1'b0),
    .dfe_clk            (1'b0),
    .ring_clk           (1'b0),
    .scan_clk           (scan_clk),
    .core_reset_n       (1'b1),
    .dfe_reset_n        (1'b1),
    .ring_reset_n       (1'b1),
    .scan_mode          (1'b1),
    .scan_enable        (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #5 scan_clk = !scan_clk;

  // pattern of each chain: a 16-bit LFSR with a seed of its own
  logic [15:0] lfsr [CHAIN_COUNT];
  logic [15:0] sent [CYCLES + 1];

  int errors = 0;
  int checked = 0;

  initial begin
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      lfsr[c] = 16'hace1 ^ 16'(c * 16'h1357);
    end

    // bits go in while the clock is low; the bit sent before rising edge t has passed a chain of
    // length L after edge t + L - 1
    for (int t = 1; t <= CYCLES; t++) begin
      @(negedge scan_clk);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (t - 1 >= CHAIN_LENGTH[c]) begin
          logic expected;
          expected = sent[t - CHAIN_LENGTH[c]][c] ^ CHAIN_INVERSION[c];
          checked++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("scan_out[%0d] after edge %0d: %b, expected %b", c, t - 1, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
      sent[t] = scan_in;
    end

    $display("%0d bits checked over %0d chains, %0d wrong", checked, CHAIN_COUNT, errors);
    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
