module correlator_tb;

  localparam int MAX_CASES = 16;
  localparam int WORDS = 1024;
  localparam logic [2:0] SCRATCH = 3'd4;
  localparam logic [2:0] ESTIMATE = 3'd5;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = !clock;

  // device
  logic start = 1'b0;
  logic phase_pass = 1'b0;
  logic half = 1'b0;
  logic antenna = 1'b0;
  logic signed [1:0] shift = '0;
  logic [7:0] slot_number = '0;
  logic [3:0] symbol_index = '0;
  logic [9:0] sequence_id = '0;
  logic accumulate = 1'b0;
  logic done;
  logic [16:0] output_or;
  logic signed [47:0] phase_sum_re;
  logic signed [47:0] phase_sum_im;
  logic [3:0] read_request;
  logic [11:0] read_buffer;
  logic [31:0] read_address;
  logic [3:0] write_request;
  logic [11:0] write_buffer;
  logic [31:0] write_address;
  logic [511:0] write_data;
  logic [511:0] read_data;
  logic [3:0] read_valid;

  tae_correlator u_correlator (
    .clock                    (clock),
    .reset                    (reset),
    .start                    (start),
    .phase_pass               (phase_pass),
    .half                     (half),
    .antenna                  (antenna),
    .shift                    (shift),
    .slot_number              (slot_number),
    .symbol_index             (symbol_index),
    .sequence_id              (sequence_id),
    .accumulate               (accumulate),
    .done                     (done),
    .output_or                (output_or),
    .phase_sum_re             (phase_sum_re),
    .phase_sum_im             (phase_sum_im),
    .correlator_read_request  (read_request),
    .correlator_read_buffer   (read_buffer),
    .correlator_read_address  (read_address),
    .correlator_write_request (write_request),
    .correlator_write_buffer  (write_buffer),
    .correlator_write_address (write_address),
    .correlator_write_data    (write_data),
    .read_data                (read_data),
    .read_valid               (read_valid)
  );

  // buffers: by word, with the bank maps of the specification
  logic [127:0] capture_memory [4][WORDS];
  logic [127:0] scratch_memory [WORDS];
  logic [127:0] estimate_memory [WORDS];

  function automatic int word_of(input logic [2:0] buffer, input int lane, input logic [7:0] address);
    logic [1:0] sum;
    if (buffer == ESTIMATE)
      return int'({address, 2'(lane)});
    sum = address[7:6] + address[5:4] + address[3:2] + address[1:0];
    return int'({address, 2'(lane) - sum});
  endfunction

  logic [3:0] pin_read = '0;
  logic [3:0][2:0] pin_read_buffer;
  logic [3:0][7:0] pin_read_address;
  logic [3:0] pin_write = '0;
  logic [3:0][2:0] pin_write_buffer;
  logic [3:0][7:0] pin_write_address;
  logic [3:0][127:0] pin_write_data;
  logic [3:0][127:0] macro_out;
  logic [3:0][127:0] mouth;
  logic [2:0][3:0] valid_delay = '0;
  int port_errors = 0;

  always @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      int read_word;
      int write_word;
      read_word = word_of(pin_read_buffer[b], b, pin_read_address[b]);
      write_word = word_of(pin_write_buffer[b], b, pin_write_address[b]);
      mouth[b] <= macro_out[b];
      if (pin_read[b])
        case (pin_read_buffer[b])
          3'd0, 3'd1, 3'd2, 3'd3: macro_out[b] <= capture_memory[pin_read_buffer[b][1:0]][read_word];
          SCRATCH: macro_out[b] <= scratch_memory[read_word];
          ESTIMATE: macro_out[b] <= estimate_memory[read_word];
          default: begin
            $display("lane %0d: read of buffer %0d", b, pin_read_buffer[b]);
            port_errors++;
          end
        endcase
      if (pin_write[b])
        case (pin_write_buffer[b])
          SCRATCH: scratch_memory[write_word] <= pin_write_data[b];
          ESTIMATE: estimate_memory[write_word] <= pin_write_data[b];
          default: begin
            $display("lane %0d: write to buffer %0d", b, pin_write_buffer[b]);
            port_errors++;
          end
        endcase
      if (pin_read[b] && pin_write[b] && pin_read_buffer[b] == pin_write_buffer[b]) begin
        $display("lane %0d: macro of buffer %0d read and written at one edge", b, pin_read_buffer[b]);
        port_errors++;
      end
      pin_read[b] <= read_request[b];
      pin_read_buffer[b] <= read_buffer[3 * b +: 3];
      pin_read_address[b] <= read_address[8 * b +: 8];
      pin_write[b] <= write_request[b];
      pin_write_buffer[b] <= write_buffer[3 * b +: 3];
      pin_write_address[b] <= write_address[8 * b +: 8];
      pin_write_data[b] <= write_data[128 * b +: 128];
      if (!read_request[b] && (read_buffer[3 * b +: 3] != '0 || read_address[8 * b +: 8] != '0)
          || !write_request[b] && (write_buffer[3 * b +: 3] != '0 || write_address[8 * b +: 8] != '0
                                   || write_data[128 * b +: 128] != '0)) begin
        $display("lane %0d: idle lane not at zero", b);
        port_errors++;
      end
    end
    valid_delay <= {valid_delay[1:0], read_request};
  end

  always_comb
    for (int b = 0; b < 4; b++)
      read_data[128 * b +: 128] = mouth[b];

  assign read_valid = valid_delay[2];

  // vectors
  logic [31:0] parameters [MAX_CASES];
  logic [127:0] capture_vectors [MAX_CASES * WORDS];
  logic [127:0] scratch_initial [MAX_CASES * WORDS];
  logic [127:0] scratch_expected [MAX_CASES * WORDS];
  logic [127:0] estimate_initial [MAX_CASES * WORDS];
  logic [127:0] estimate_expected [MAX_CASES * WORDS];
  logic [127:0] results [MAX_CASES];
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // inputs change at the falling edge
  task automatic run_pass(input bit phase, output int cycles);
    @(negedge clock);
    start = 1'b1;
    phase_pass = phase;
    @(negedge clock);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 5000) begin
      @(posedge clock);
      cycles++;
    end
  endtask

  initial begin
    string folder;
    int cases;
    int cycles;
    int mismatches;

    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("cases=%d", cases))
      $fatal(1, "usage: +vectors=FOLDER +cases=N");
    $readmemh({folder, "/parameters.hex"}, parameters);
    $readmemh({folder, "/capture.hex"}, capture_vectors);
    $readmemh({folder, "/scratch_initial.hex"}, scratch_initial);
    $readmemh({folder, "/scratch_expected.hex"}, scratch_expected);
    $readmemh({folder, "/estimate_initial.hex"}, estimate_initial);
    $readmemh({folder, "/estimate_expected.hex"}, estimate_expected);
    $readmemh({folder, "/results.hex"}, results);

    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);

    for (int k = 0; k < cases; k++) begin
      logic [31:0] p;
      p = parameters[k];
      slot_number = p[7:0];
      symbol_index = p[11:8];
      sequence_id = p[21:12];
      shift = p[23:22];
      half = p[24];
      antenna = p[25];
      accumulate = p[26];
      for (int w = 0; w < WORDS; w++) begin
        capture_memory[{p[24], p[25]}][w] = capture_vectors[k * WORDS + w];
        scratch_memory[w] = scratch_initial[k * WORDS + w];
        estimate_memory[w] = estimate_initial[k * WORDS + w];
      end

      // hypothesis pass
      run_pass(1'b0, cycles);
      check(done, $sformatf("case %0d: hypothesis pass done", k));
      $display("case %0d: hypothesis pass %0d cycles", k, cycles);
      repeat (4) @(posedge clock);
      mismatches = 0;
      for (int w = 0; w < WORDS; w++)
        if (scratch_memory[w] !== scratch_expected[k * WORDS + w]) begin
          if (mismatches < 4)
            $display("case %0d: scratch word %0d is %h, expected %h", k, w, scratch_memory[w],
                     scratch_expected[k * WORDS + w]);
          mismatches++;
        end
      check(mismatches == 0, $sformatf("case %0d: scratch, %0d words differ", k, mismatches));
      check(output_or === results[k][16:0],
            $sformatf("case %0d: output or %h, expected %h", k, output_or, results[k][16:0]));

      // phase pass at the same shift
      run_pass(1'b1, cycles);
      check(done, $sformatf("case %0d: phase pass done", k));
      $display("case %0d: phase pass %0d cycles", k, cycles);
      repeat (4) @(posedge clock);
      mismatches = 0;
      for (int w = 0; w < WORDS; w++)
        if (estimate_memory[w] !== estimate_expected[k * WORDS + w]) begin
          if (mismatches < 4)
            $display("case %0d: estimate word %0d is %h, expected %h", k, w, estimate_memory[w],
                     estimate_expected[k * WORDS + w]);
          mismatches++;
        end
      check(mismatches == 0, $sformatf("case %0d: estimate, %0d words differ", k, mismatches));
      check(phase_sum_re === results[k][79:32],
            $sformatf("case %0d: phase sum re %h, expected %h", k, phase_sum_re, results[k][79:32]));
      check(phase_sum_im === results[k][127:80],
            $sformatf("case %0d: phase sum im %h, expected %h", k, phase_sum_im, results[k][127:80]));
    end

    check(port_errors == 0, $sformatf("%0d lane errors", port_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "correlator_tb failed");
    $finish;
  end

endmodule
