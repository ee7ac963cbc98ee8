`timescale 1ns / 1ps

`ifndef FFT_UNITS
`define FFT_UNITS 2
`endif

module fft_tb;

  localparam int UNITS = `FFT_UNITS;
  localparam int WORDS = 1024;
  localparam int TIMEOUT = 20000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #0.5 clock = ~clock;

  // transform controls
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        half = 1'b0;
  logic        antenna = 1'b0;
  logic [16:0] input_or = '0;
  logic        done;
  logic [4:0]  exponent;

  // capture port
  logic         capture_write = 1'b0;
  logic         capture_write_half = 1'b0;
  logic [9:0]   capture_write_word = '0;
  logic [127:0] capture_write_data0 = '0;
  logic [127:0] capture_write_data1 = '0;

  // lanes
  logic [3:0]   fft_read_request;
  logic [11:0]  fft_read_buffer;
  logic [31:0]  fft_read_address;
  logic [3:0]   fft_write_request;
  logic [11:0]  fft_write_buffer;
  logic [31:0]  fft_write_address;
  logic [511:0] fft_write_data;
  logic [3:0]   loader_write_request = '0;
  logic [11:0]  loader_write_buffer = '0;
  logic [31:0]  loader_write_address = '0;
  logic [511:0] loader_write_data = '0;
  logic [3:0]   reader_read_request = '0;
  logic [11:0]  reader_read_buffer = '0;
  logic [31:0]  reader_read_address = '0;
  logic [511:0] read_data;
  logic [3:0]   read_valid;

  tae_fft #(
    .BUTTERFLY_UNITS(UNITS)
  ) u_fft (
    .clock             (clock),
    .reset             (reset),
    .start             (start),
    .inverse           (inverse),
    .half              (half),
    .antenna           (antenna),
    .input_or          (input_or),
    .done              (done),
    .exponent          (exponent),
    .fft_read_request  (fft_read_request),
    .fft_read_buffer   (fft_read_buffer),
    .fft_read_address  (fft_read_address),
    .fft_write_request (fft_write_request),
    .fft_write_buffer  (fft_write_buffer),
    .fft_write_address (fft_write_address),
    .fft_write_data    (fft_write_data),
    .read_data         (read_data),
    .read_valid        (read_valid)
  );

  // the correlator port loads the scratch and the detector port reads results back
  tae_buffers u_buffers (
    .clock                    (clock),
    .reset                    (reset),
    .capture_write            (capture_write),
    .capture_write_half       (capture_write_half),
    .capture_write_word       (capture_write_word),
    .capture_write_data0      (capture_write_data0),
    .capture_write_data1      (capture_write_data1),
    .fft_read_request         (fft_read_request),
    .fft_read_buffer          (fft_read_buffer),
    .fft_read_address         (fft_read_address),
    .fft_write_request        (fft_write_request),
    .fft_write_buffer         (fft_write_buffer),
    .fft_write_address        (fft_write_address),
    .fft_write_data           (fft_write_data),
    .correlator_read_request  (4'd0),
    .correlator_read_buffer   (12'd0),
    .correlator_read_address  (32'd0),
    .correlator_write_request (loader_write_request),
    .correlator_write_buffer  (loader_write_buffer),
    .correlator_write_address (loader_write_address),
    .correlator_write_data    (loader_write_data),
    .detector_read_request    (reader_read_request),
    .detector_read_buffer     (reader_read_buffer),
    .detector_read_address    (reader_read_address),
    .detector_write_request   (4'd0),
    .detector_write_buffer    (12'd0),
    .detector_write_address   (32'd0),
    .detector_write_data      (512'd0),
    .read_data                (read_data),
    .read_valid               (read_valid),
    .fill_half                (capture_write_half),
    .scan_enable              (1'b0)
  );

  // vectors
  string       folder;
  int          rounds;
  logic [127:0] capture0 [WORDS];
  logic [127:0] capture1 [WORDS];
  logic [127:0] scratch [WORDS];
  logic [127:0] expected [WORDS];
  logic [31:0]  meta [6];
  int           passed = 0;
  int           failed = 0;

  function automatic logic [1:0] bank(input logic [9:0] word);
    return word[9:8] + word[7:6] + word[5:4] + word[3:2] + word[1:0];
  endfunction

  // capture holds a word's fields for at least the cycle after its write
  task automatic load_capture(input logic target_half);
    for (int w = 0; w < WORDS; w++) begin
      capture_write = 1'b1;
      capture_write_half = target_half;
      capture_write_word = 10'(w);
      capture_write_data0 = capture0[w];
      capture_write_data1 = capture1[w];
      @(negedge clock);
      capture_write = 1'b0;
      @(negedge clock);
    end
    capture_write = 1'b0;
    capture_write_word = '0;
    capture_write_data0 = '0;
    capture_write_data1 = '0;
    @(negedge clock);
  endtask

  task automatic load_scratch();
    for (int w = 0; w < WORDS; w++) begin
      logic [1:0] lane;
      lane = bank(10'(w));
      loader_write_request = 4'd1 << lane;
      loader_write_buffer = 12'd4 << (3 * lane);
      loader_write_address = 32'(w >> 2) << (8 * lane);
      loader_write_data = 512'(scratch[w]) << (128 * lane);
      @(negedge clock);
    end
    loader_write_request = '0;
    loader_write_buffer = '0;
    loader_write_address = '0;
    loader_write_data = '0;
    @(negedge clock);
  endtask

  // one word a cycle; the mouth register holds a word three cycles after its request
  task automatic compare_buffer(input logic [2:0] buffer, input string name);
    int errors;
    logic [1:0] lanes [WORDS];
    errors = 0;
    for (int w = 0; w < WORDS + 3; w++) begin
      if (w >= 3) begin
        logic [127:0] value;
        value = read_data[128 * lanes[w-3] +: 128];
        if (!read_valid[lanes[w-3]] || value !== expected[w-3]) begin
          if (errors < 4) begin
            $display("MISMATCH %s word %0d: got %h, expected %h", name, w - 3, value, expected[w-3]);
          end
          errors++;
        end
      end
      if (w < WORDS) begin
        logic [1:0] lane;
        lane = bank(10'(w));
        lanes[w] = lane;
        reader_read_request = 4'd1 << lane;
        reader_read_buffer = 12'(buffer) << (3 * lane);
        reader_read_address = 32'(w >> 2) << (8 * lane);
      end else begin
        reader_read_request = '0;
        reader_read_buffer = '0;
        reader_read_address = '0;
      end
      @(negedge clock);
    end
    if (errors == 0) begin
      passed++;
    end else begin
      $display("FAIL %s: %0d words differ", name, errors);
      failed++;
    end
  endtask

  task automatic run_transform(input logic transform_inverse, input logic transform_half,
                               input logic transform_antenna, input logic [16:0] transform_or,
                               input logic [4:0] expected_exponent, input string name);
    int cycles;
    start = 1'b1;
    inverse = transform_inverse;
    half = transform_half;
    antenna = transform_antenna;
    input_or = transform_or;
    @(negedge clock);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clock);
      cycles++;
    end
    if (!done) begin
      $display("FAIL %s: no done after %0d cycles", name, cycles);
      failed++;
    end else if (exponent !== expected_exponent) begin
      $display("FAIL %s: exponent %0d, expected %0d", name, exponent, expected_exponent);
      failed++;
    end else begin
      passed++;
    end
    $display("CYCLES %s %0d", transform_inverse ? "ifft" : "fft", cycles);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 4;
    end
    $display("units %0d, %0d rounds", UNITS, rounds);
    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);

    for (int round = 0; round < rounds; round++) begin
      logic round_half;
      round_half = round[0];
      $readmemh($sformatf("%s/round%0d_capture0.hex", folder, round), capture0);
      $readmemh($sformatf("%s/round%0d_capture1.hex", folder, round), capture1);
      $readmemh($sformatf("%s/round%0d_scratch.hex", folder, round), scratch);
      $readmemh($sformatf("%s/round%0d_meta.hex", folder, round), meta);
      if ($isunknown(capture0[WORDS-1]) || $isunknown(meta[5])) begin
        $fatal(1, "vectors of round %0d missing in %s", round, folder);
      end

      // forward transform of each antenna
      load_capture(round_half);
      for (int a = 0; a < 2; a++) begin
        $readmemh($sformatf("%s/round%0d_fft%0d.hex", folder, round, a), expected);
        run_transform(1'b0, round_half, 1'(a), meta[2*a][16:0], meta[2*a+1][4:0],
                      $sformatf("round %0d fft antenna %0d", round, a));
        compare_buffer(3'(2 * round_half + a), $sformatf("round %0d fft antenna %0d", round, a));
      end

      // inverse transform in the scratch
      load_scratch();
      $readmemh($sformatf("%s/round%0d_ifft.hex", folder, round), expected);
      run_transform(1'b1, 1'b0, 1'b0, meta[4][16:0], meta[5][4:0], $sformatf("round %0d ifft", round));
      compare_buffer(3'd4, $sformatf("round %0d ifft", round));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("FFT UNIT PASS");
    end else begin
      $error("transform unit test failed");
    end
    $finish;
  end

endmodule
