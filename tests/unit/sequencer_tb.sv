module sequencer_tb;

  localparam int MAX_EVENTS = 128;
  localparam int MAX_SYMBOLS = 16;
  localparam int MAX_COMMANDS = 512;
  localparam int MAX_ANGLES = 16;
  localparam int MAX_WORDS = 32;
  localparam int FFT_LATENCY = 30;
  localparam int CORRELATOR_LATENCY = 20;
  localparam int DETECTOR_LATENCY = 12;
  localparam int ANGLE_LATENCY = 6;
  localparam int MUX_LATENCY = 20;
  localparam int STROBE = 1;
  localparam int DECIDE = 2;
  localparam int READY = 3;
  localparam int WRITE_SLOT = 4;
  localparam int WRITE_TIMING = 5;
  localparam int WRITE_FREQUENCY = 6;
  localparam int CLOCK_SELECT = 7;
  localparam int TIMING_READY = 8;
  localparam int WRITE_TIMING_AT_RELEASE = 9;
  localparam int END = 15;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = !clock;

  // device
  logic slot_strobe = 1'b0;
  logic timing_ready = 1'b0;
  logic [63:0] timing_word;
  logic timing_valid;
  logic clock_select = 1'b0;
  logic [7:0] slot_number_write_value = '0;
  logic slot_number_write = 1'b0;
  logic [7:0] slots_per_frame;
  logic [3:0] timing_gain;
  logic [3:0] frequency_gain;
  logic [14*9-1:0] prefix_lengths;
  logic [1:0][8:0] half_prefix;
  logic [23:0] timing_write_value = '0;
  logic timing_write = 1'b0;
  logic [23:0] frequency_write_value = '0;
  logic frequency_write = 1'b0;
  logic [7:0] slot_number;
  logic [23:0] timing_state;
  logic [23:0] frequency_state;
  logic [23:0] last_delay;
  logic [23:0] last_error;
  logic [7:0] processed_count;
  logic [7:0] replaced_count;
  logic [15:0] symbol_cycles;
  logic mux_select;
  logic select_active = 1'b0;
  logic slot_start;
  logic half_release;
  logic half_release_index;
  logic symbol_ready = 1'b0;
  logic symbol_half = 1'b0;
  logic [7:0] symbol_slot = '0;
  logic [3:0] symbol_index = '0;
  logic [16:0] symbol_or0 = '0;
  logic [16:0] symbol_or1 = '0;
  logic reference_decided = 1'b0;
  logic decided_kept = 1'b0;
  logic decided_last = 1'b0;
  logic [7:0] decided_slot = '0;
  logic [3:0] decided_index = '0;
  logic decided_first = 1'b0;
  logic symbol_first = 1'b0;
  logic fft_start;
  logic fft_inverse;
  logic fft_half;
  logic fft_antenna;
  logic [16:0] fft_input_or;
  logic fft_done = 1'b0;
  logic [4:0] fft_exponent = '0;
  logic correlator_start;
  logic correlator_phase_pass;
  logic correlator_half;
  logic correlator_antenna;
  logic [1:0] correlator_shift;
  logic [7:0] correlator_slot;
  logic [3:0] correlator_symbol;
  logic correlator_accumulate;
  logic correlator_done = 1'b0;
  logic [16:0] correlator_output_or = '0;
  logic [47:0] correlator_phase_re = '0;
  logic [47:0] correlator_phase_im = '0;
  logic detector_start;
  logic detector_done = 1'b0;
  logic [31:0] peak_power = '0;
  logic [10:0] first_path = '0;
  logic [6:0] fraction = '0;
  logic angle_start;
  logic [48:0] angle_re;
  logic [48:0] angle_im;
  logic angle_done = 1'b0;
  logic [15:0] angle = '0;
  logic fft_clock_enable;
  logic correlator_clock_enable;
  logic detector_clock_enable;

  tae_sequencer u_sequencer (
    .clock                  (clock),
    .reset                  (reset),
    .slot_strobe            (slot_strobe),
    .timing_ready           (timing_ready),
    .scan_enable            (1'b0),
    .timing_word            (timing_word),
    .timing_valid           (timing_valid),
    .enable                 (1'b1),
    .clock_select           (clock_select),
    .slot_number_write_value(slot_number_write_value),
    .slot_number_write      (slot_number_write),
    .slots_per_frame        (slots_per_frame),
    .sequence_id            (10'd0),
    .threshold              (8'd64),
    .window                 (8'd64),
    .timing_gain            (timing_gain),
    .frequency_gain         (frequency_gain),
    .reference_mask         (14'h000C),
    .timing_write_value     (timing_write_value),
    .timing_write           (timing_write),
    .frequency_write_value  (frequency_write_value),
    .frequency_write        (frequency_write),
    .slot_number            (slot_number),
    .timing_state           (timing_state),
    .frequency_state        (frequency_state),
    .last_delay             (last_delay),
    .last_error             (last_error),
    .processed_count        (processed_count),
    .replaced_count         (replaced_count),
    .symbol_cycles          (symbol_cycles),
    .mux_select             (mux_select),
    .select_active          (select_active),
    .slot_start             (slot_start),
    .half_release           (half_release),
    .half_release_index     (half_release_index),
    .symbol_ready           (symbol_ready),
    .half_stale             (2'b00),
    .half_prefix            (half_prefix),
    .symbol_half            (symbol_half),
    .symbol_slot            (symbol_slot),
    .symbol_index           (symbol_index),
    .symbol_or0             (symbol_or0),
    .symbol_or1             (symbol_or1),
    .symbol_first           (symbol_first),
    .reference_decided      (reference_decided),
    .decided_kept           (decided_kept),
    .decided_last           (decided_last),
    .decided_slot           (decided_slot),
    .decided_index          (decided_index),
    .decided_first          (decided_first),
    .fft_start              (fft_start),
    .fft_inverse            (fft_inverse),
    .fft_half               (fft_half),
    .fft_antenna            (fft_antenna),
    .fft_input_or           (fft_input_or),
    .fft_done               (fft_done),
    .fft_exponent           (fft_exponent),
    .correlator_start       (correlator_start),
    .correlator_phase_pass  (correlator_phase_pass),
    .correlator_half        (correlator_half),
    .correlator_antenna     (correlator_antenna),
    .correlator_shift       (correlator_shift),
    .correlator_slot        (correlator_slot),
    .correlator_symbol      (correlator_symbol),
    .correlator_accumulate  (correlator_accumulate),
    .correlator_done        (correlator_done),
    .correlator_output_or   (correlator_output_or),
    .correlator_phase_re    (correlator_phase_re),
    .correlator_phase_im    (correlator_phase_im),
    .detector_start         (detector_start),
    .detector_done          (detector_done),
    .peak_power             (peak_power),
    .peak_index             (11'd0),
    .first_path             (first_path),
    .fraction               (fraction),
    .angle_start            (angle_start),
    .angle_re               (angle_re),
    .angle_im               (angle_im),
    .angle_done             (angle_done),
    .angle                  (angle),
    .fft_clock_enable       (fft_clock_enable),
    .correlator_clock_enable(correlator_clock_enable),
    .detector_clock_enable  (detector_clock_enable)
  );

  // vectors
  logic [103:0] events [MAX_EVENTS];
  logic [95:0] stub [MAX_SYMBOLS * 8];
  logic [63:0] commands [MAX_COMMANDS];
  logic [115:0] angles [MAX_ANGLES];
  logic [63:0] words [MAX_WORDS];
  logic [3:0] releases [MAX_SYMBOLS];
  logic [31:0] status [12];
  logic [127:0] config_words [2];
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clock)
    if (!reset)
      cycle <= cycle + 1;

  // clock mux: reports the new select some cycles after the request
  logic [MUX_LATENCY-1:0] select_delay = '0;

  always @(posedge clock) begin
    select_delay <= {select_delay[MUX_LATENCY-2:0], mux_select};
    select_active <= select_delay[MUX_LATENCY-1];
  end

  // stub units: each answers its start after a fixed time with the values of the vectors
  int command_count = 0;
  int angle_count = 0;
  int symbol_number = -1;
  int hypothesis_row = 0;
  int fft_timer = 0;
  int correlator_timer = 0;
  int detector_timer = 0;
  int angle_timer = 0;
  logic correlator_phase_command = 1'b0;
  logic correlator_antenna_command = 1'b0;
  logic fft_inverse_command = 1'b0;
  logic fft_antenna_command = 1'b0;

  function automatic int row_of(input logic antenna, input logic [1:0] shift);
    return 3 * int'(antenna) + (shift == 2'b11 ? 0 : (shift == 2'b00 ? 1 : 2));
  endfunction

  task automatic expect_command(input logic [63:0] command);
    if (command_count < MAX_COMMANDS)
      check(command === commands[command_count],
            $sformatf("command %0d is %h, expected %h", command_count, command, commands[command_count]));
    command_count++;
  endtask

  always @(posedge clock) begin
    fft_done <= 1'b0;
    correlator_done <= 1'b0;
    detector_done <= 1'b0;
    angle_done <= 1'b0;

    if (fft_start) begin
      if (!fft_inverse && !fft_antenna)
        symbol_number++;
      expect_command({4'd1, 40'd0, fft_input_or, fft_half, fft_antenna, fft_inverse});
      fft_inverse_command <= fft_inverse;
      fft_antenna_command <= fft_antenna;
      fft_timer <= FFT_LATENCY;
    end
    if (correlator_start) begin
      expect_command({4'd2, 42'd0, correlator_symbol, correlator_slot, correlator_accumulate, correlator_shift,
                      correlator_half, correlator_antenna, correlator_phase_pass});
      hypothesis_row <= row_of(correlator_antenna, correlator_shift);
      correlator_phase_command <= correlator_phase_pass;
      correlator_antenna_command <= correlator_antenna;
      correlator_timer <= CORRELATOR_LATENCY;
    end
    if (detector_start) begin
      expect_command({4'd3, 60'd0});
      detector_timer <= DETECTOR_LATENCY;
    end
    if (angle_start) begin
      expect_command({4'd4, 60'd0});
      check(angle_re === angles[angle_count][48:0] && angle_im === angles[angle_count][97:49],
            $sformatf("angle input %0d: %h %h", angle_count, angle_re, angle_im));
      angle <= angles[angle_count][113:98];
      angle_count++;
      angle_timer <= ANGLE_LATENCY;
    end

    if (fft_timer == 1) begin
      fft_done <= 1'b1;
      // an antenna's forward exponent sits in the row of its first hypothesis
      if (fft_inverse_command)
        fft_exponent <= stub[8 * symbol_number + hypothesis_row][21:17];
      else
        fft_exponent <= stub[8 * symbol_number + 3 * int'(fft_antenna_command)][76:72];
    end
    if (correlator_timer == 1) begin
      correlator_done <= 1'b1;
      correlator_output_or <= stub[8 * symbol_number + hypothesis_row][16:0];
      correlator_phase_re <= correlator_phase_command ? stub[8 * symbol_number + 6 + correlator_antenna_command][47:0] : '0;
      correlator_phase_im <= correlator_phase_command ? stub[8 * symbol_number + 6 + correlator_antenna_command][95:48] : '0;
    end
    if (detector_timer == 1) begin
      detector_done <= 1'b1;
      peak_power <= stub[8 * symbol_number + hypothesis_row][53:22];
      first_path <= stub[8 * symbol_number + hypothesis_row][64:54];
      fraction <= stub[8 * symbol_number + hypothesis_row][71:65];
    end
    if (angle_timer == 1)
      angle_done <= 1'b1;
    if (fft_timer != 0)
      fft_timer <= fft_timer - 1;
    if (correlator_timer != 0)
      correlator_timer <= correlator_timer - 1;
    if (detector_timer != 0)
      detector_timer <= detector_timer - 1;
    if (angle_timer != 0)
      angle_timer <= angle_timer - 1;

    // a unit works only on a running clock
    if (!reset && (fft_timer != 0 && !fft_clock_enable || correlator_timer != 0 && !correlator_clock_enable
                   || (detector_timer != 0 || angle_timer != 0) && !detector_clock_enable))
      check(1'b0, "a unit works with its clock gated");
  end

  // monitors: words taken, halves released, strobes, clock switch and gap
  int word_count = 0;
  int release_count = 0;
  int strobe_count = 0;
  logic previous_slot_start = 1'b0;
  logic previous_mux_select = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_word = '0;
  logic in_gap = 1'b0;
  int matched_at = -1;
  int changed_at = 0;

  always @(posedge clock)
    if (!reset) begin
      if (timing_valid && timing_ready) begin
        if (word_count < MAX_WORDS)
          check(timing_word === words[word_count],
                $sformatf("word %0d is %h, expected %h", word_count, timing_word, words[word_count]));
        word_count++;
      end
      if (previous_valid && !previous_ready && timing_valid)
        check(timing_word === previous_word, "a waiting word changed");
      if (half_release) begin
        check(half_release_index === releases[release_count][0],
              $sformatf("release %0d of half %0d", release_count, half_release_index));
        release_count++;
      end
      if (slot_start)
        strobe_count++;
      // the gap lasts until eight cycles after the mux reports the new clock
      if (mux_select !== previous_mux_select) begin
        check(previous_slot_start, "mux select changed without an accepted strobe before");
        in_gap = 1'b1;
        matched_at = -1;
        changed_at = cycle;
      end
      if (in_gap) begin
        if (matched_at < 0 && select_active === mux_select)
          matched_at = cycle;
        if (matched_at < 0 || cycle < matched_at + 8)
          check(!timing_valid && !slot_start, "valid or a strobe in the clock switch gap");
        if (matched_at >= 0 && cycle == matched_at + 30) begin
          check(timing_valid || previous_valid, "the waiting word is not presented after the gap");
          $display("clock switch gap: %0d cycles to the mux, valid again %0d cycles after",
                   matched_at - changed_at, cycle - matched_at);
          in_gap = 1'b0;
        end
      end
      previous_slot_start <= slot_start;
      previous_mux_select <= mux_select;
      previous_valid <= timing_valid;
      previous_ready <= timing_ready;
      previous_word <= timing_word;
    end

  // scenario
  initial begin
    string folder;
    int next_event;
    int armed_release;
    logic [23:0] armed_value;
    logic write_now;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "usage: +vectors=FOLDER");
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/stub.hex"}, stub);
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/angles.hex"}, angles);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/releases.hex"}, releases);
    $readmemh({folder, "/status.hex"}, status);
    $readmemh({folder, "/config.hex"}, config_words);
    slots_per_frame = config_words[0][7:0];
    timing_gain = config_words[0][11:8];
    frequency_gain = config_words[0][15:12];
    prefix_lengths = config_words[1][14*9-1:0];

    // inputs change at the falling edge
    repeat (4) @(negedge clock);
    reset = 1'b0;
    next_event = 0;
    armed_release = 0;
    write_now = 1'b0;
    forever begin
      @(negedge clock);
      slot_strobe = 1'b0;
      reference_decided = 1'b0;
      symbol_ready = 1'b0;
      slot_number_write = 1'b0;
      timing_write = 1'b0;
      frequency_write = 1'b0;
      if (write_now) begin
        timing_write = 1'b1;
        timing_write_value = armed_value;
        write_now = 1'b0;
      end
      if (armed_release != 0 && release_count + 1 == armed_release && half_release) begin
        // the loop update is the cycle after the release pulse
        write_now = 1'b1;
        armed_release = 0;
      end
      while (next_event < MAX_EVENTS && events[next_event][103:72] == 32'(cycle)) begin
        logic [63:0] value;
        value = events[next_event][63:0];
        case (int'(events[next_event][71:64]))
          STROBE: slot_strobe = 1'b1;
          DECIDE: begin
            reference_decided = 1'b1;
            decided_kept = value[0];
            decided_last = value[1];
            decided_slot = value[9:2];
            decided_index = value[13:10];
            decided_first = value[14];
          end
          READY: begin
            symbol_ready = 1'b1;
            symbol_half = value[0];
            symbol_slot = value[8:1];
            symbol_index = value[12:9];
            half_prefix[value[0]] = prefix_lengths[9 * value[12:9] +: 9];
            symbol_or0 = value[29:13];
            symbol_or1 = value[46:30];
            symbol_first = value[47];
          end
          WRITE_SLOT: begin
            slot_number_write = 1'b1;
            slot_number_write_value = value[7:0];
          end
          WRITE_TIMING: begin
            timing_write = 1'b1;
            timing_write_value = value[23:0];
          end
          WRITE_FREQUENCY: begin
            frequency_write = 1'b1;
            frequency_write_value = value[23:0];
          end
          CLOCK_SELECT: clock_select = value[0];
          TIMING_READY: timing_ready = value[0];
          WRITE_TIMING_AT_RELEASE: begin
            armed_release = int'(value[31:24]);
            armed_value = value[23:0];
          end
          END: break;
          default: $fatal(1, "unknown event %h", events[next_event]);
        endcase
        next_event++;
      end
      if (next_event < MAX_EVENTS && events[next_event][71:64] == 8'(END)
          && events[next_event][103:72] == 32'(cycle))
        break;
    end

    check(slot_number === status[0][7:0], $sformatf("slot number %0d", slot_number));
    check(timing_state === status[1][23:0], $sformatf("timing state %h, expected %h", timing_state, status[1][23:0]));
    check(frequency_state === status[2][23:0],
          $sformatf("frequency state %h, expected %h", frequency_state, status[2][23:0]));
    check(last_delay === status[3][23:0], $sformatf("last delay %h, expected %h", last_delay, status[3][23:0]));
    check(last_error === status[4][23:0], $sformatf("last error %h, expected %h", last_error, status[4][23:0]));
    check(processed_count === status[5][7:0], $sformatf("processed %0d", processed_count));
    check(replaced_count === status[6][7:0], $sformatf("replaced %0d", replaced_count));
    check(word_count == int'(status[7]), $sformatf("%0d words taken", word_count));
    check(command_count == int'(status[8]), $sformatf("%0d commands", command_count));
    check(angle_count == int'(status[9]), $sformatf("%0d angles", angle_count));
    check(release_count == int'(status[10]), $sformatf("%0d releases", release_count));
    check(strobe_count == int'(status[11]), $sformatf("%0d accepted strobes", strobe_count));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sequencer_tb failed");
    $finish;
  end

endmodule
