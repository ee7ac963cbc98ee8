module tae_sequencer (
  input  logic                clock,
  input  logic                reset,
  input  logic                slot_strobe,
  input  logic                timing_ready,
  input  logic                scan_enable,
  output logic [63:0]         timing_word,
  output logic                timing_valid,
  input  logic                enable,
  input  logic                clock_select,
  input  logic [7:0]          slot_number_write_value,
  input  logic                slot_number_write,
  input  logic [7:0]          slots_per_frame,
  input  logic [9:0]          sequence_id,
  input  logic [7:0]          threshold,
  input  logic [7:0]          window,
  input  logic [3:0]          timing_gain,
  input  logic [3:0]          frequency_gain,
  input  logic [13:0]         reference_mask,
  input  logic [23:0]         timing_write_value,
  input  logic                timing_write,
  input  logic [23:0]         frequency_write_value,
  input  logic                frequency_write,
  output logic [7:0]          slot_number,
  output logic [23:0]         timing_state,
  output logic [23:0]         frequency_state,
  output logic [23:0]         last_delay,
  output logic [23:0]         last_error,
  output logic [7:0]          processed_count,
  output logic [7:0]          replaced_count,
  output logic [15:0]         symbol_cycles,
  output logic                mux_select,
  input  logic                select_active,
  output logic                slot_start,
  output logic                half_release,
  output logic                half_release_index,
  input  logic                symbol_ready,
  input  logic [1:0]          half_stale,
  input  logic [1:0][8:0]     half_prefix,
  input  logic                symbol_half,
  input  logic [7:0]          symbol_slot,
  input  logic [3:0]          symbol_index,
  input  logic [16:0]         symbol_or0,
  input  logic [16:0]         symbol_or1,
  input  logic                symbol_first,
  input  logic                reference_decided,
  input  logic                decided_kept,
  input  logic                decided_last,
  input  logic [7:0]          decided_slot,
  input  logic [3:0]          decided_index,
  input  logic                decided_first,
  output logic                fft_start,
  output logic                fft_inverse,
  output logic                fft_half,
  output logic                fft_antenna,
  output logic [16:0]         fft_input_or,
  input  logic                fft_done,
  input  logic [4:0]          fft_exponent,
  output logic                correlator_start,
  output logic                correlator_phase_pass,
  output logic                correlator_half,
  output logic                correlator_antenna,
  output logic [1:0]          correlator_shift,
  output logic [7:0]          correlator_slot,
  output logic [3:0]          correlator_symbol,
  output logic                correlator_accumulate,
  input  logic                correlator_done,
  input  logic [16:0]         correlator_output_or,
  input  logic [47:0]         correlator_phase_re,
  input  logic [47:0]         correlator_phase_im,
  output logic                detector_start,
  input  logic                detector_done,
  input  logic [31:0]         peak_power,
  input  logic [10:0]         peak_index,
  input  logic [10:0]         first_path,
  input  logic [6:0]          fraction,
  output logic                angle_start,
  output logic [48:0]         angle_re,
  output logic [48:0]         angle_im,
  input  logic                angle_done,
  input  logic [15:0]         angle,
  output logic                fft_clock_enable,
  output logic                correlator_clock_enable,
  output logic                detector_clock_enable
);

  localparam int SWITCH_GAP = 8;
  localparam int DRAIN = 4;
  localparam logic [3:0] LAST_INDEX = 4'd13;

  function automatic logic [7:0] next_slot(input logic [7:0] slot, input logic [7:0] per_frame);
    return slot + 8'd1 == per_frame ? 8'd0 : slot + 8'd1;
  endfunction

  // hypothesis index 0, 1, 2 stands for a shift of -1, 0, +1
  function automatic logic [1:0] shift_of(input logic [1:0] hypothesis);
    return hypothesis == 2'd0 ? 2'b11 : (hypothesis == 2'd2 ? 2'b01 : 2'b00);
  endfunction

  // a compare of two scores from byte compares merged in a tree, which keeps it short also
  // where synthesis builds it for area
  function automatic logic larger(input logic [63:0] a, input logic [63:0] b);
    logic [7:0] greater;
    logic [7:0] equal;
    for (int i = 0; i < 8; i++) begin
      greater[i] = a[8 * i +: 8] > b[8 * i +: 8];
      equal[i] = a[8 * i +: 8] == b[8 * i +: 8];
    end
    for (int width = 1; width < 8; width *= 2)
      for (int i = 0; i < 8; i += 2 * width) begin
        greater[i] = greater[i + width] || equal[i + width] && greater[i];
        equal[i] = equal[i + width] && equal[i];
      end
    return greater[0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607)
      return 24'sd8388607;
    if (value < -25'sd8388608)
      return -24'sd8388608;
    return 24'(value);
  endfunction

  logic reset_local;

  always_ff @(posedge clock)
    reset_local <= reset;

  // slot strobe and clock switch; the strobe is registered at the port
  logic strobe_sample;
  logic select_synchronized;
  logic gap;
  logic gap_matched;
  logic [2:0] gap_count;
  logic accepted;
  logic switching;
  logic gap_next;

  tae_sync u_select_sync (
    .clock(clock),
    .d    (select_active),
    .q    (select_synchronized)
  );

  assign accepted = strobe_sample && !gap;
  assign switching = accepted && clock_select != mux_select;
  assign gap_next = switching || (gap && !(gap_matched && gap_count == 3'(SWITCH_GAP - 1)));
  assign slot_start = accepted;

  always_ff @(posedge clock)
    if (reset_local) begin
      strobe_sample <= 1'b0;
      mux_select <= 1'b0;
      gap <= 1'b0;
      gap_matched <= 1'b0;
      gap_count <= '0;
    end else begin
      strobe_sample <= slot_strobe;
      gap <= gap_next;
      if (switching) begin
        mux_select <= clock_select;
        gap_matched <= 1'b0;
        gap_count <= '0;
      end else if (gap) begin
        // eight cycles of the new clock once the mux reports it
        if (gap_matched)
          gap_count <= gap_count + 3'd1;
        gap_matched <= gap_matched || select_synchronized == mux_select;
      end
    end

  always_ff @(posedge clock)
    if (reset_local)
      slot_number <= '0;
    else if (slot_number_write)
      slot_number <= slot_number_write_value;
    else if (accepted)
      slot_number <= next_slot(slot_number, slots_per_frame);

  // queue of captured symbols, the head in work
  logic [1:0] queue_count;
  logic queue_half [2];
  logic [7:0] queue_slot [2];
  logic [3:0] queue_index [2];
  logic [16:0] queue_or0 [2];
  logic [16:0] queue_or1 [2];
  logic queue_last [2];
  logic queue_first [2];
  logic pop;
  logic last_pending;
  logic [7:0] last_slot;
  logic [3:0] last_index;

  // a kept symbol that is the slot's last is marked when its half is full
  always_ff @(posedge clock)
    if (reset_local)
      last_pending <= 1'b0;
    else if (reference_decided) begin
      last_pending <= decided_kept && decided_last;
      last_slot <= decided_slot;
      last_index <= decided_index;
    end

  always_ff @(posedge clock) begin
    logic [1:0] position;
    if (reset_local) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(symbol_ready) - 2'(pop);
    end
    if (pop) begin
      queue_half[0] <= queue_half[1];
      queue_slot[0] <= queue_slot[1];
      queue_index[0] <= queue_index[1];
      queue_or0[0] <= queue_or0[1];
      queue_or1[0] <= queue_or1[1];
      queue_last[0] <= queue_last[1];
      queue_first[0] <= queue_first[1];
    end
    position = queue_count - 2'(pop);
    if (symbol_ready) begin
      queue_half[position[0]] <= symbol_half;
      queue_slot[position[0]] <= symbol_slot;
      queue_index[position[0]] <= symbol_index;
      queue_or0[position[0]] <= symbol_or0;
      queue_or1[position[0]] <= symbol_or1;
      queue_last[position[0]] <= last_pending && last_slot == symbol_slot && last_index == symbol_index;
      queue_first[position[0]] <= symbol_first;
    end
  end

  // a skipped last symbol ends its slot after the symbols queued before it
  logic marker_pending;
  logic [7:0] marker_slot;
  logic [1:0] marker_ahead;
  logic marker_first;

  typedef enum logic [4:0] {
    IDLE,
    FORWARD,
    CORRELATE,
    INVERT,
    DETECT,
    DECIDE,
    PHASE,
    ANGLE,
    CORRECT,
    SCALE,
    DIVIDE,
    RESULT,
    FINISH,
    LOOP_SHIFT,
    LOOP_UPDATE,
    LOOP_WORD
  } state_t;

  state_t state;
  logic marker_fire;

  assign marker_fire = state == IDLE && marker_pending && marker_ahead == '0;

  always_ff @(posedge clock)
    if (reset_local) begin
      marker_pending <= 1'b0;
    end else if (reference_decided && decided_last && !decided_kept) begin
      marker_pending <= 1'b1;
      marker_slot <= decided_slot;
      marker_ahead <= queue_count - 2'(pop);
      marker_first <= decided_first;
    end else if (marker_fire) begin
      marker_pending <= 1'b0;
    end else if (pop && marker_ahead != '0) begin
      marker_ahead <= marker_ahead - 2'd1;
    end

  // engine commands; a unit's clock runs two cycles before its start
  logic antenna;
  logic [1:0] hypothesis;
  logic [1:0] lead;
  logic waiting;
  logic [16:0] inverse_or;
  logic [4:0] forward_exponent [2];
  logic [4:0] antenna_exponent;
  logic [5:0] profile_exponent;
  logic [1:0] winner;
  logic [1:0] accumulate;
  logic paired;
  logic follows;

  assign waiting = lead == '0;

  // FFT exponent of the antenna in work, settled long before its first IFFT ends
  always_ff @(posedge clock)
    antenna_exponent <= forward_exponent[antenna];

  assign fft_inverse = state == INVERT;
  assign fft_half = queue_half[0];
  assign fft_antenna = antenna;
  assign fft_input_or = state == INVERT ? inverse_or : (antenna ? queue_or1[0] : queue_or0[0]);
  assign correlator_phase_pass = state == PHASE;
  assign correlator_half = queue_half[0];
  assign correlator_antenna = antenna;
  assign correlator_shift = shift_of(state == PHASE ? winner : hypothesis);
  assign correlator_slot = queue_slot[0];
  assign correlator_symbol = queue_index[0];
  assign correlator_accumulate = state == PHASE && accumulate[antenna];

  always_ff @(posedge clock)
    if (reset_local) begin
      fft_start <= 1'b0;
      correlator_start <= 1'b0;
      detector_start <= 1'b0;
      angle_start <= 1'b0;
    end else begin
      fft_start <= lead == 2'd1 && (state == FORWARD || state == INVERT);
      correlator_start <= lead == 2'd1 && (state == CORRELATE || state == PHASE);
      detector_start <= lead == 2'd1 && state == DETECT;
      angle_start <= lead == 2'd1 && state == ANGLE;
    end

  // score: (P >> 8) << 2 (Ef + Ei), saturated, formed in the background while the next pass runs
  logic score_busy;
  logic [63:0] score_value;
  logic [5:0] score_count;
  logic score_antenna;
  logic [1:0] score_hypothesis;
  logic signed [17:0] score_delay;
  logic score_combine;
  logic [63:0] first_score [3];
  logic signed [17:0] first_delay [3];
  logic [63:0] score_first;
  logic signed [17:0] score_first_delay;
  logic [64:0] score_sum;
  logic second_larger;
  logic [64:0] best_sum;
  logic [1:0] best_hypothesis;
  logic signed [17:0] best_delay;
  logic score_load;

  assign score_load = state == DETECT && waiting && detector_done;

  always_ff @(posedge clock)
    if (reset_local) begin
      score_busy <= 1'b0;
      score_combine <= 1'b0;
    end else if (score_load) begin
      score_busy <= 1'b1;
      score_combine <= 1'b0;
      score_value <= 64'(peak_power[31:8]);
      score_count <= profile_exponent;
      score_antenna <= antenna;
      score_hypothesis <= hypothesis;
      // delay in 1/64 sample: the first path as a signed 11-bit index
      score_delay <= (18'($signed(first_path)) <<< 6) + 18'($signed(fraction));
      // antenna 0's score of this hypothesis was stored during an earlier detection
      case (hypothesis)
        2'd0: begin
          score_first <= first_score[0];
          score_first_delay <= first_delay[0];
        end
        2'd1: begin
          score_first <= first_score[1];
          score_first_delay <= first_delay[1];
        end
        default: begin
          score_first <= first_score[2];
          score_first_delay <= first_delay[2];
        end
      endcase
    end else if (score_busy) begin
      if (score_count != '0) begin
        score_count <= score_count - 6'd1;
        score_value <= score_value[63:62] != 2'b00 ? '1 : score_value << 2;
      end else if (!score_antenna) begin
        first_score[score_hypothesis] <= score_value;
        first_delay[score_hypothesis] <= score_delay;
        score_busy <= 1'b0;
      end else if (!score_combine) begin
        score_sum <= 65'(score_first) + 65'(score_value);
        second_larger <= larger(score_value, score_first);
        score_combine <= 1'b1;
      end else begin
        // ties go to shift 0, then -1, then +1
        if (score_hypothesis == 2'd0 || (score_hypothesis == 2'd1 && score_sum >= best_sum)
            || score_sum > best_sum) begin
          best_sum <= score_sum;
          best_hypothesis <= score_hypothesis;
          best_delay <= second_larger ? score_delay : score_first_delay;
        end
        score_busy <= 1'b0;
      end
    end

  // previous channel estimates
  logic [1:0] estimate_valid;
  logic [7:0] estimate_slot;
  logic [3:0] estimate_index;
  logic [7:0] estimate_next_slot;

  // settled long before the decision, since the estimate and the head of the queue change only
  // at the end of a symbol
  always_ff @(posedge clock) begin
    estimate_next_slot <= next_slot(estimate_slot, slots_per_frame);
    if (queue_index[0] == '0)
      follows <= estimate_index == LAST_INDEX && estimate_next_slot == queue_slot[0];
    else
      follows <= estimate_index == queue_index[0] - 4'd1 && estimate_slot == queue_slot[0];
  end

  always_ff @(posedge clock)
    if (reset_local || switching)
      estimate_valid <= '0;
    else if (state == PHASE && waiting && correlator_done && !half_stale[queue_half[0]])
      estimate_valid[antenna] <= 1'b1;

  always_ff @(posedge clock)
    if (state == PHASE && waiting && correlator_done && antenna) begin
      estimate_slot <= queue_slot[0];
      estimate_index <= queue_index[0];
    end

  // frequency error 65536 h + trunc(phi' 4096 / (4096 + L)), phi' = phi - 16 h L in 16 bits
  logic [8:0] prefix_selected;
  logic [8:0] prefix;
  logic [15:0] rotation;
  logic [15:0] phase;
  logic [15:0] corrected;
  logic negative;
  logic [27:0] remainder;
  logic [27:0] divisor;
  logic [15:0] quotient;
  logic [3:0] divide_step;
  logic signed [17:0] symbol_error;
  logic signed [17:0] symbol_delay;
  logic signed [48:0] phase_re;
  logic signed [48:0] phase_im;

  // the prefix that the symbol latched when its index settled, carried with its capture half
  assign prefix_selected = half_prefix[queue_half[0]];

  // prefix of the symbol in work and its rotation 16 h L, both settled while the phase passes run
  always_ff @(posedge clock) begin
    prefix <= prefix_selected;
    case (winner)
      2'd0: rotation <= {3'b000, prefix, 4'b0000};
      2'd2: rotation <= -{3'b000, prefix, 4'b0000};
      default: rotation <= '0;
    endcase
  end

  assign angle_re = phase_re;
  assign angle_im = phase_im;

  // slot measurement
  logic slot_processed;
  logic slot_paired;
  logic signed [17:0] slot_delay;
  logic signed [17:0] slot_error;
  logic [1:0] slot_hypothesis;
  logic [7:0] word_slot;
  logic signed [17:0] shifted_delay;
  logic signed [17:0] shifted_error;
  logic [63:0] word;

  // sequence of a symbol
  always_ff @(posedge clock)
    if (reset_local) begin
      state <= IDLE;
      lead <= '0;
      pop <= 1'b0;
      half_release <= 1'b0;
      half_release_index <= 1'b0;
    end else begin
      pop <= 1'b0;
      half_release <= 1'b0;
      if (lead != '0)
        lead <= lead - 2'd1;
      case (state)
        IDLE:
          if (marker_fire) begin
            word_slot <= marker_slot;
            state <= LOOP_SHIFT;
          end else if (queue_count != '0 && !pop) begin
            antenna <= 1'b0;
            lead <= 2'd2;
            state <= FORWARD;
          end
        FORWARD:
          if (waiting && fft_done) begin
            forward_exponent[antenna] <= fft_exponent;
            lead <= 2'd2;
            if (!antenna) begin
              antenna <= 1'b1;
            end else begin
              antenna <= 1'b0;
              hypothesis <= 2'd0;
              state <= CORRELATE;
            end
          end
        CORRELATE:
          if (waiting && correlator_done) begin
            inverse_or <= correlator_output_or;
            lead <= 2'd2;
            state <= INVERT;
          end
        INVERT:
          if (waiting && fft_done) begin
            profile_exponent <= 6'(fft_exponent) + 6'(antenna_exponent);
            lead <= 2'd2;
            state <= DETECT;
          end
        DETECT:
          if (waiting && detector_done) begin
            if (hypothesis != 2'd2) begin
              hypothesis <= hypothesis + 2'd1;
              lead <= 2'd2;
              state <= CORRELATE;
            end else if (!antenna) begin
              antenna <= 1'b1;
              hypothesis <= 2'd0;
              lead <= 2'd2;
              state <= CORRELATE;
            end else begin
              state <= DECIDE;
            end
          end
        DECIDE:
          if (!score_busy) begin
            winner <= best_hypothesis;
            symbol_delay <= best_delay;
            accumulate <= estimate_valid & {2{follows}};
            paired <= 1'b0;
            phase_re <= '0;
            phase_im <= '0;
            antenna <= 1'b0;
            lead <= 2'd2;
            state <= PHASE;
          end
        PHASE:
          if (waiting && correlator_done) begin
            if (accumulate[antenna]) begin
              phase_re <= phase_re + 49'($signed(correlator_phase_re));
              phase_im <= phase_im + 49'($signed(correlator_phase_im));
              paired <= 1'b1;
            end
            lead <= 2'd2;
            if (!antenna) begin
              antenna <= 1'b1;
            end else if (paired || accumulate[1]) begin
              state <= ANGLE;
            end else begin
              // without a phase pair the error is the whole-bin shift alone
              negative <= 1'b0;
              quotient <= '0;
              state <= RESULT;
            end
          end
        ANGLE:
          if (waiting && angle_done) begin
            phase <= angle;
            state <= CORRECT;
          end
        CORRECT: begin
          corrected <= phase + rotation;
          state <= SCALE;
        end
        SCALE: begin
          negative <= corrected[15];
          remainder <= {corrected[15] ? 16'(-corrected) : corrected, 12'd0};
          divisor <= {13'd4096 + 13'(prefix), 15'd0};
          quotient <= '0;
          divide_step <= '0;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (remainder >= divisor) begin
            remainder <= remainder - divisor;
            quotient <= quotient | 16'(16'h8000 >> divide_step);
          end
          divisor <= divisor >> 1;
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd15)
            state <= RESULT;
        end
        RESULT: begin
          symbol_error <= {shift_of(winner), 16'd0} + (negative ? -18'(quotient) : 18'(quotient));
          state <= FINISH;
        end
        FINISH: begin
          pop <= 1'b1;
          half_release <= 1'b1;
          half_release_index <= queue_half[0];
          if (queue_last[0]) begin
            word_slot <= queue_slot[0];
            state <= LOOP_SHIFT;
          end else begin
            state <= IDLE;
          end
        end
        LOOP_SHIFT:
          state <= LOOP_UPDATE;
        LOOP_UPDATE:
          state <= LOOP_WORD;
        LOOP_WORD:
          state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // slot accumulation: the last processed symbol, and the error of the latest pair. It starts again
  // at the first entry of a slot, so that a slot which formed no word leaves nothing to the next.
  always_ff @(posedge clock)
    if (reset_local || state == LOOP_WORD || (marker_fire && marker_first)) begin
      slot_processed <= 1'b0;
      slot_paired <= 1'b0;
      slot_delay <= '0;
      slot_error <= '0;
      slot_hypothesis <= '0;
    end else if (state == FINISH) begin
      slot_processed <= 1'b1;
      slot_delay <= symbol_delay;
      slot_hypothesis <= shift_of(winner);
      if (paired || !slot_paired || queue_first[0])
        slot_error <= symbol_error;
      slot_paired <= (slot_paired && !queue_first[0]) || paired;
    end

  always_ff @(posedge clock)
    if (reset_local)
      processed_count <= '0;
    else if (state == FINISH)
      processed_count <= processed_count + 8'd1;

  // engine cycles of one symbol, from its start to its half release
  logic [15:0] cycle_count;

  always_ff @(posedge clock)
    if (reset_local) begin
      cycle_count <= '0;
      symbol_cycles <= '0;
    end else if (state == IDLE) begin
      cycle_count <= 16'd1;
    end else begin
      if (cycle_count != 16'hFFFF)
        cycle_count <= cycle_count + 16'd1;
      if (state == FINISH)
        symbol_cycles <= cycle_count;
    end

  // loop filters; a ring write in the same cycle wins
  always_ff @(posedge clock)
    if (state == LOOP_SHIFT) begin
      shifted_delay <= slot_delay >>> timing_gain;
      shifted_error <= slot_error >>> frequency_gain;
    end

  always_ff @(posedge clock)
    if (reset_local) begin
      timing_state <= '0;
      frequency_state <= '0;
      last_delay <= '0;
      last_error <= '0;
    end else begin
      if (timing_write)
        timing_state <= timing_write_value;
      else if (state == LOOP_UPDATE && slot_processed)
        timing_state <= saturate24(25'($signed(timing_state)) + 25'(shifted_delay));
      if (frequency_write)
        frequency_state <= frequency_write_value;
      else if (state == LOOP_UPDATE && slot_processed)
        frequency_state <= saturate24(25'($signed(frequency_state)) + 25'(shifted_error));
      if (state == FINISH) begin
        last_delay <= 24'(symbol_delay);
        last_error <= 24'(symbol_error);
      end
    end

  assign word = {3'b000, mux_select, slot_paired, slot_processed, slot_hypothesis,
                 next_slot(word_slot, slots_per_frame), frequency_state, timing_state};

  // timing word: the presented word stays until taken, the next waits in a one-deep queue,
  // and a third replaces the queued one. The port's ready arrives late in the cycle, so it meets
  // one kept gate only, the word registers' clock gate enable and the valid bit's AND-OR, and
  // every other term comes from registers. A valid word is always present, so a word formed into
  // an empty port never meets a transfer.
  logic word_formed;
  logic word_present;
  logic word_queued;
  logic [63:0] queued_word;
  logic [63:0] word_if_taken;
  logic word_fill;
  logic word_load;
  logic word_clock;
  logic valid_if_held;
  logic valid_taken;
  logic valid_next;
  logic transfer;
  logic present_next;
  logic replace_event;

  assign word_formed = state == LOOP_WORD;
  assign transfer = timing_valid && timing_ready;
  assign present_next = word_formed || word_queued || (word_present && !transfer);
  assign word_if_taken = word_queued ? queued_word : (word_formed ? word : timing_word);
  assign word_fill = word_formed && !word_present;

  tae_ready_gate u_word_ready_gate (
    .ready    (timing_ready),
    .qualifier(timing_valid),
    .other    (reset_local || word_fill),
    .result   (word_load)
  );

  tae_clock_gate u_word_clock_gate (
    .clock      (clock),
    .enable     (word_load),
    .test_enable(scan_enable),
    .gated_clock(word_clock)
  );

  always_ff @(posedge word_clock)
    if (reset_local)
      timing_word <= '0;
    else if (timing_valid)
      timing_word <= word_if_taken;
    else
      timing_word <= word;

  // valid unless the switch gap holds it, and dropped by a transfer that leaves nothing behind
  assign valid_if_held = !reset_local && !gap_next && (word_formed || word_queued || word_present);
  assign valid_taken = timing_valid && !word_formed && !word_queued;

  tae_ready_gate #(
    .INVERT(1'b1)
  ) u_valid_ready_gate (
    .ready    (timing_ready),
    .qualifier(valid_taken),
    .other    (!valid_if_held),
    .result   (valid_next)
  );

  always_ff @(posedge clock)
    timing_valid <= valid_next;

  always_ff @(posedge clock)
    if (reset_local) begin
      word_present <= 1'b0;
      word_queued <= 1'b0;
      replace_event <= 1'b0;
      replaced_count <= '0;
    end else begin
      word_present <= present_next;
      word_queued <= word_formed ? word_present && (word_queued || !transfer) : word_queued && !transfer;
      replace_event <= word_formed && word_present && word_queued && !transfer;
      replaced_count <= replaced_count + 8'(replace_event);
    end

  always_ff @(posedge clock)
    if (word_formed && word_present)
      queued_word <= word;

  // clock gate enables: from two cycles before a start to a few cycles after done, and in reset
  logic fft_state;
  logic correlator_state;
  logic detector_state;
  logic [2:0] fft_drain;
  logic [2:0] correlator_drain;
  logic [2:0] detector_drain;

  assign fft_state = state == FORWARD || state == INVERT;
  assign correlator_state = state == CORRELATE || state == PHASE;
  assign detector_state = state == DETECT || state == ANGLE;

  always_ff @(posedge clock)
    if (reset_local) begin
      fft_drain <= '0;
      correlator_drain <= '0;
      detector_drain <= '0;
    end else begin
      fft_drain <= fft_state && waiting && fft_done ? 3'(DRAIN) : fft_drain - 3'(fft_drain != '0);
      correlator_drain <= correlator_state && waiting && correlator_done ? 3'(DRAIN)
                          : correlator_drain - 3'(correlator_drain != '0);
      detector_drain <= detector_state && waiting && (detector_done || angle_done) ? 3'(DRAIN)
                        : detector_drain - 3'(detector_drain != '0);
    end

  assign fft_clock_enable = reset || reset_local || fft_state || fft_drain != '0;
  assign correlator_clock_enable = reset || reset_local || correlator_state || correlator_drain != '0;
  assign detector_clock_enable = reset || reset_local || detector_state || detector_drain != '0;

  // checks: the units run one after another, each done answers the start in work
  one_start_at_a_time: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    $onehot0({fft_start, correlator_start, detector_start, angle_start}));

  fft_done_while_waiting: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    fft_done |-> fft_state && waiting && !fft_start);

  correlator_done_while_waiting: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    correlator_done |-> correlator_state && waiting && !correlator_start);

  detector_done_while_waiting: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    detector_done || angle_done |-> detector_state && waiting && !detector_start && !angle_start);

  fft_start_after_clock_lead: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    fft_start |-> $past(fft_clock_enable) && $past(fft_clock_enable, 2));

  correlator_start_after_clock_lead: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    correlator_start |-> $past(correlator_clock_enable) && $past(correlator_clock_enable, 2));

  detector_start_after_clock_lead: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    detector_start || angle_start |-> $past(detector_clock_enable) && $past(detector_clock_enable, 2));

  score_before_next_detection: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    score_load |-> !score_busy);

  queue_holds_two: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    symbol_ready |-> queue_count != 2'd2 || pop);

endmodule
