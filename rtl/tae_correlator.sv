module tae_correlator (
  input  logic                clock,
  input  logic                reset,
  input  logic                start,
  input  logic                phase_pass,
  input  logic                half,
  input  logic                antenna,
  input  logic signed [1:0]   shift,
  input  logic [7:0]          slot_number,
  input  logic [3:0]          symbol_index,
  input  logic [9:0]          sequence_id,
  input  logic                accumulate,
  output logic                done,
  output logic [16:0]         output_or,
  output logic signed [47:0]  phase_sum_re,
  output logic signed [47:0]  phase_sum_im,
  output logic [3:0]          correlator_read_request,
  output logic [11:0]         correlator_read_buffer,
  output logic [31:0]         correlator_read_address,
  output logic [3:0]          correlator_write_request,
  output logic [11:0]         correlator_write_buffer,
  output logic [31:0]         correlator_write_address,
  output logic [511:0]        correlator_write_data,
  input  logic [511:0]        read_data,
  input  logic [3:0]          read_valid
);

  localparam int SEQUENCE_OFFSET = 1600;
  localparam int LANE_STRIDE = 1024;
  localparam int FORWARD_STEP = 64;
  localparam int FORWARD_FIRST = SEQUENCE_OFFSET / FORWARD_STEP;
  localparam int FORWARD_STRIDE = LANE_STRIDE / FORWARD_STEP;
  localparam logic [2:0] SCRATCH = 3'd4;
  localparam logic [2:0] ESTIMATE = 3'd5;

  // sequence windows hold x(n) in bit 0 up to x(n + 30) in bit 30
  function automatic logic [30:0] x1_advance(input logic [30:0] window, input int steps);
    for (int n = 0; n < steps; n++)
      window = {window[3] ^ window[0], window[30:1]};
    return window;
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] window, input int steps);
    for (int n = 0; n < steps; n++)
      window = {window[3] ^ window[2] ^ window[1] ^ window[0], window[30:1]};
    return window;
  endfunction

  // bin k of a spectrum word sits in word digitrev5(k), whose bank is the digit sum of k
  function automatic logic [7:0] bin_address(input logic [7:0] bin);
    return {bin[1:0], bin[3:2], bin[5:4], bin[7:6]};
  endfunction

  function automatic logic [1:0] digit_sum(input logic [9:0] bin);
    return bin[9:8] + bin[7:6] + bin[5:4] + bin[3:2] + bin[1:0];
  endfunction

  function automatic logic [15:0] magnitude(input logic signed [15:0] value);
    return value[15] ? 16'(-value) : 16'(value);
  endfunction

  function automatic logic signed [15:0] halve_saturate(input logic signed [17:0] sum);
    logic signed [16:0] halved;
    halved = 17'(sum >>> 1);
    if (halved > 17'sd32767)
      return 16'sd32767;
    return 16'(halved);
  endfunction

  // x1 starts from a fixed state, so its lane windows are constants
  localparam logic [3:0][30:0] X1_START = {
    x1_advance(31'd1, SEQUENCE_OFFSET + 3 * LANE_STRIDE),
    x1_advance(31'd1, SEQUENCE_OFFSET + 2 * LANE_STRIDE),
    x1_advance(31'd1, SEQUENCE_OFFSET + LANE_STRIDE),
    x1_advance(31'd1, SEQUENCE_OFFSET)
  };

  typedef enum logic [2:0] {
    IDLE,
    TERM,
    SEED,
    FORWARD,
    LOAD,
    RUN,
    DRAIN
  } state_t;

  logic reset_local;
  state_t state;

  always_ff @(posedge clock)
    reset_local <= reset;

  logic launch;

  assign launch = start && state == IDLE;

  // command
  logic pass_phase;
  logic pass_half;
  logic pass_antenna;
  logic signed [1:0] pass_shift;
  logic pass_accumulate;

  always_ff @(posedge clock)
    if (launch) begin
      pass_phase <= phase_pass;
      pass_half <= half;
      pass_antenna <= antenna;
      pass_shift <= shift;
      pass_accumulate <= accumulate;
    end

  // x2 start windows of the current symbol, kept for all its passes
  logic seed_valid;
  logic [7:0] seed_slot;
  logic [3:0] seed_symbol;
  logic [9:0] seed_sequence_id;
  logic [3:0][30:0] seed_window;
  logic seed_hit;

  assign seed_hit = seed_valid && seed_slot == slot_number && seed_symbol == symbol_index
                    && seed_sequence_id == sequence_id;

  // c_init by shift and add
  logic [20:0] multiplicand;
  logic [10:0] multiplier;
  logic [20:0] product;

  always_ff @(posedge clock)
    if (state == TERM) begin
      multiplicand <= 21'(seed_slot) * 21'd14 + 21'(seed_symbol) + 21'd1;
      multiplier <= {seed_sequence_id, 1'b1};
      product <= '0;
    end else if (state == SEED) begin
      if (multiplier[0])
        product <= product + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end

  // x2 fast forward, 64 steps a cycle
  logic [30:0] forward_window;
  logic [30:0] forward_next;
  logic [6:0] forward_count;

  assign forward_next = x2_advance(forward_window, FORWARD_STEP);

  always_ff @(posedge clock) begin
    if (state == SEED) begin
      forward_window <= {product, seed_sequence_id};
      forward_count <= '0;
    end else if (state == FORWARD) begin
      forward_window <= forward_next;
      forward_count <= forward_count + 7'd1;
    end
    for (int m = 0; m < 4; m++)
      if (state == FORWARD && forward_count == 7'(FORWARD_FIRST + m * FORWARD_STRIDE - 1))
        seed_window[m] <= forward_next;
  end

  always_ff @(posedge clock)
    if (reset_local)
      seed_valid <= 1'b0;
    else if (launch && !seed_hit)
      seed_valid <= 1'b0;
    else if (state == FORWARD && forward_count == 7'(FORWARD_FIRST + 3 * FORWARD_STRIDE - 1))
      seed_valid <= 1'b1;

  always_ff @(posedge clock)
    if (launch) begin
      seed_slot <= slot_number;
      seed_symbol <= symbol_index;
      seed_sequence_id <= sequence_id;
    end

  // pass control
  logic [8:0] word_index;
  logic word_odd;
  logic issue_capture;
  logic issue_estimate;
  logic issue_last;
  logic pipeline_busy;

  assign issue_capture = state == RUN && !word_odd;
  assign issue_estimate = state == RUN && word_odd && pass_accumulate;
  assign issue_last = state == RUN && word_index == 9'd511 && (word_odd || !pass_phase);

  always_ff @(posedge clock)
    if (reset_local) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start)
            state <= seed_hit ? LOAD : TERM;
        TERM:
          state <= SEED;
        SEED:
          if (multiplier == '0)
            state <= FORWARD;
        FORWARD:
          if (forward_count == 7'(FORWARD_FIRST + 3 * FORWARD_STRIDE - 1))
            state <= LOAD;
        LOAD:
          state <= RUN;
        RUN:
          if (issue_last)
            state <= DRAIN;
        DRAIN:
          if (!pipeline_busy) begin
            state <= IDLE;
            done <= 1'b1;
          end
        default:
          state <= IDLE;
      endcase
    end

  always_ff @(posedge clock)
    if (state == LOAD) begin
      word_index <= '0;
      word_odd <= 1'b0;
    end else if (state == RUN) begin
      if (word_odd || !pass_phase)
        word_index <= word_index + 9'd1;
      word_odd <= pass_phase && !word_odd;
    end

  // sequence generators, one a lane, two steps a word
  logic [3:0][30:0] x1_window;
  logic [3:0][30:0] x2_window;
  logic [7:0] word_signs;

  always_ff @(posedge clock)
    for (int m = 0; m < 4; m++)
      if (state == LOAD) begin
        x1_window[m] <= X1_START[m];
        x2_window[m] <= seed_window[m];
      end else if (issue_capture) begin
        x1_window[m] <= x1_advance(x1_window[m], 2);
        x2_window[m] <= x2_advance(x2_window[m], 2);
      end

  always_comb
    for (int m = 0; m < 4; m++)
      word_signs[2 * m +: 2] = x1_window[m][1:0] ^ x2_window[m][1:0];

  // addresses of word index j: output bins 2j + 1024 m, input bins shifted by h
  logic [9:0] output_bin;
  logic [9:0] input_bin;
  logic input_borrow;

  assign output_bin = {word_index, 1'b0};
  assign input_borrow = pass_shift == -2'sd1 && word_index == '0;

  always_comb
    case (pass_shift)
      2'sd1:   input_bin = {word_index, 1'b1};
      -2'sd1:  input_bin = {word_index - 9'd1, 1'b1};
      default: input_bin = output_bin;
    endcase

  // read requests
  logic [3:0] read_request;
  logic [2:0] read_buffer;
  logic [7:0] read_address;

  always_ff @(posedge clock)
    if (reset_local)
      read_request <= '0;
    else if (issue_capture)
      read_request <= 4'b0001 << digit_sum(input_bin);
    else if (issue_estimate)
      read_request <= 4'b0001 << word_index[1:0];
    else
      read_request <= '0;

  always_ff @(posedge clock)
    if (issue_capture) begin
      read_buffer <= {1'b0, pass_half, pass_antenna};
      read_address <= bin_address(input_bin[7:0]);
    end else if (issue_estimate) begin
      read_buffer <= ESTIMATE;
      read_address <= {pass_antenna, word_index[8:2]};
    end

  always_comb
    for (int b = 0; b < 4; b++) begin
      correlator_read_request[b] = read_request[b];
      correlator_read_buffer[3 * b +: 3] = read_buffer & {3{read_request[b]}};
      correlator_read_address[8 * b +: 8] = read_address & {8{read_request[b]}};
    end

  // read side band, aligned with the read data three cycles later
  logic [3:0] fetch_valid;
  logic [3:0] fetch_estimate;
  logic [2:0][1:0] fetch_lane;
  logic [3:0] fetch_select;
  logic [3:0] fetch_borrow;
  logic [3:0][7:0] fetch_signs;
  logic [3:0][1:0] fetch_write_lane;
  logic [3:0][7:0] fetch_write_address;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid[0] <= issue_capture || issue_estimate;
      fetch_valid[3:1] <= fetch_valid[2:0];
    end
    fetch_estimate[0] <= issue_estimate;
    fetch_lane[0] <= issue_estimate ? word_index[1:0] : digit_sum(input_bin);
    fetch_borrow[0] <= input_borrow;
    fetch_signs[0] <= word_signs;
    fetch_write_lane[0] <= pass_phase ? word_index[1:0] : digit_sum(output_bin);
    fetch_write_address[0] <= pass_phase ? {pass_antenna, word_index[8:2]} : bin_address(output_bin[7:0]);
    fetch_lane[2:1] <= fetch_lane[1:0];
    fetch_select <= 4'b0001 << fetch_lane[2];
    for (int s = 1; s < 4; s++) begin
      fetch_estimate[s] <= fetch_estimate[s - 1];
      fetch_borrow[s] <= fetch_borrow[s - 1];
      fetch_signs[s] <= fetch_signs[s - 1];
      fetch_write_lane[s] <= fetch_write_lane[s - 1];
      fetch_write_address[s] <= fetch_write_address[s - 1];
    end
  end

  // lane select
  logic [127:0] lane_word;
  logic source_valid;
  logic [127:0] source_word;
  logic source_borrow;
  logic [7:0] source_signs;
  logic [1:0] source_write_lane;
  logic [7:0] source_write_address;
  logic [7:0][9:0] previous_fetched;

  always_comb begin
    lane_word = '0;
    for (int b = 0; b < 4; b++)
      lane_word = lane_word | read_data[128 * b +: 128] & {128{fetch_select[b]}};
  end

  always_ff @(posedge clock) begin
    if (reset_local)
      source_valid <= 1'b0;
    else
      source_valid <= fetch_valid[3] && !fetch_estimate[3];
    if (fetch_valid[3] && !fetch_estimate[3]) begin
      source_word <= lane_word;
      source_borrow <= fetch_borrow[3];
      source_signs <= fetch_signs[3];
      source_write_lane <= fetch_write_lane[3];
      source_write_address <= fetch_write_address[3];
    end
    if (fetch_valid[3] && fetch_estimate[3])
      for (int k = 0; k < 8; k++)
        previous_fetched[k] <= lane_word[16 * k + 6 +: 10];
  end

  // conjugate multiply by the reference signs
  logic sum_valid;
  logic [3:0] sum_write_lane;
  logic [7:0] sum_write_address;
  logic signed [17:0] sum_re [4];
  logic signed [17:0] sum_im [4];
  logic signed [17:0] sum_re_next [4];
  logic signed [17:0] sum_im_next [4];

  // a borrow of k0 + h takes each bin from the lane below
  logic [127:0] rotated_word;

  assign rotated_word = source_borrow ? {source_word[95:0], source_word[127:96]} : source_word;

  always_comb
    for (int m = 0; m < 4; m++) begin
      logic sign_a;
      logic sign_b;
      logic signed [16:0] x_re;
      logic signed [16:0] x_im;
      sign_a = source_signs[2 * m];
      sign_b = source_signs[2 * m + 1];
      x_re = 17'($signed(rotated_word[32 * m +: 16]));
      x_im = 17'($signed(rotated_word[32 * m + 16 +: 16]));
      // a negated term is the complement plus one, and the ones enter as a third operand
      sum_re_next[m] = 18'($signed(x_re ^ {17{sign_a}})) + 18'($signed(x_im ^ {17{sign_b}}))
                       + 18'({sign_a & sign_b, sign_a ^ sign_b});
      sum_im_next[m] = 18'($signed(x_im ^ {17{sign_a}})) + 18'($signed(x_re ^ {17{!sign_b}}))
                       + 18'({sign_a & !sign_b, sign_a ^ !sign_b});
    end

  always_ff @(posedge clock) begin
    if (reset_local)
      sum_valid <= 1'b0;
    else
      sum_valid <= source_valid;
    if (source_valid) begin
      sum_write_lane <= 4'b0001 << source_write_lane;
      sum_write_address <= source_write_address;
      sum_re <= sum_re_next;
      sum_im <= sum_im_next;
    end
  end

  // new estimate word, written to the scratch or the estimate buffer
  logic [3:0] write_request;
  logic [7:0] write_address;
  logic [127:0] current_word;
  logic [7:0][9:0] previous_word;
  logic pair_high;

  always_ff @(posedge clock) begin
    if (reset_local)
      write_request <= '0;
    else
      write_request <= sum_valid ? sum_write_lane : 4'b0000;
    if (sum_valid) begin
      write_address <= sum_write_address;
      for (int m = 0; m < 4; m++)
        current_word[32 * m +: 32] <= {halve_saturate(sum_im[m]), halve_saturate(sum_re[m])};
      previous_word <= previous_fetched;
    end else if (pass_phase && !pair_high && write_request != '0) begin
      // the phase products take lanes 0 and 1; move lanes 2 and 3 down for the second cycle
      current_word[63:0] <= current_word[127:64];
      previous_word[3:0] <= previous_word[7:4];
    end
  end

  always_comb
    for (int b = 0; b < 4; b++) begin
      correlator_write_request[b] = write_request[b];
      correlator_write_buffer[3 * b +: 3] = (pass_phase ? ESTIMATE : SCRATCH) & {3{write_request[b]}};
      correlator_write_address[8 * b +: 8] = write_address & {8{write_request[b]}};
      correlator_write_data[128 * b +: 128] = current_word & {128{write_request[b]}};
    end

  // magnitude or of the written words
  logic [15:0] word_or;

  always_comb begin
    word_or = '0;
    for (int k = 0; k < 8; k++)
      word_or = word_or | magnitude(current_word[16 * k +: 16]);
  end

  always_ff @(posedge clock)
    if (reset_local || launch)
      output_or <= '0;
    else if (write_request != '0)
      output_or <= output_or | {1'b0, word_or};

  // phase products of lanes 0 and 1, a lane pair a cycle; each product is formed from the
  // two five-bit halves of the stored value, one small multiplier a stage
  logic partial_valid;
  logic signed [9:0] current_re [2];
  logic signed [9:0] current_im [2];
  logic signed [9:0] previous_re [2];
  logic signed [9:0] previous_im [2];
  logic signed [15:0] partial_rr [2][2];
  logic signed [15:0] partial_ii [2][2];
  logic signed [15:0] partial_ir [2][2];
  logic signed [15:0] partial_ri [2][2];
  logic product_valid;
  logic signed [19:0] product_rr [2];
  logic signed [19:0] product_ii [2];
  logic signed [19:0] product_ir [2];
  logic signed [19:0] product_ri [2];
  logic terms_valid;
  logic signed [20:0] term_re [2];
  logic signed [20:0] term_im [2];
  logic pair_valid;
  logic signed [21:0] pair_re;
  logic signed [21:0] pair_im;

  function automatic logic signed [15:0] partial(input logic signed [9:0] value,
                                                 input logic signed [9:0] factor, input bit upper);
    logic signed [5:0] part;
    part = upper ? 6'($signed(factor[9:5])) : 6'($signed({1'b0, factor[4:0]}));
    return 16'(value * part);
  endfunction

  function automatic logic signed [19:0] combine(input logic signed [15:0] lower,
                                                 input logic signed [15:0] upper);
    return 20'(lower) + (20'(upper) <<< 5);
  endfunction

  always_comb
    for (int l = 0; l < 2; l++) begin
      current_re[l] = $signed(current_word[32 * l + 6 +: 10]);
      current_im[l] = $signed(current_word[32 * l + 22 +: 10]);
      previous_re[l] = $signed(previous_word[2 * l]);
      previous_im[l] = $signed(previous_word[2 * l + 1]);
    end

  always_ff @(posedge clock)
    if (reset_local) begin
      pair_high <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      terms_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_high <= write_request != '0 && pass_phase && !pair_high;
      partial_valid <= pass_phase && pass_accumulate && (write_request != '0 || pair_high);
      product_valid <= partial_valid;
      terms_valid <= product_valid;
      pair_valid <= terms_valid;
    end

  always_ff @(posedge clock) begin
    for (int l = 0; l < 2; l++)
      for (int h = 0; h < 2; h++) begin
        partial_rr[l][h] <= partial(current_re[l], previous_re[l], h[0]);
        partial_ii[l][h] <= partial(current_im[l], previous_im[l], h[0]);
        partial_ir[l][h] <= partial(current_im[l], previous_re[l], h[0]);
        partial_ri[l][h] <= partial(current_re[l], previous_im[l], h[0]);
      end
    for (int l = 0; l < 2; l++) begin
      product_rr[l] <= combine(partial_rr[l][0], partial_rr[l][1]);
      product_ii[l] <= combine(partial_ii[l][0], partial_ii[l][1]);
      product_ir[l] <= combine(partial_ir[l][0], partial_ir[l][1]);
      product_ri[l] <= combine(partial_ri[l][0], partial_ri[l][1]);
    end
    for (int l = 0; l < 2; l++) begin
      term_re[l] <= 21'(product_rr[l]) + 21'(product_ii[l]);
      term_im[l] <= 21'(product_ir[l]) - 21'(product_ri[l]);
    end
    pair_re <= 22'(term_re[0]) + 22'(term_re[1]);
    pair_im <= 22'(term_im[0]) + 22'(term_im[1]);
  end

  always_ff @(posedge clock)
    if (reset_local || launch) begin
      phase_sum_re <= '0;
      phase_sum_im <= '0;
    end else if (pair_valid) begin
      phase_sum_re <= phase_sum_re + 48'(pair_re);
      phase_sum_im <= phase_sum_im + 48'(pair_im);
    end

  assign pipeline_busy = fetch_valid != '0 || source_valid || sum_valid || write_request != '0
                         || pair_high || partial_valid || product_valid || terms_valid || pair_valid;

  // checks
  for (genvar b = 0; b < 4; b++) begin : g_checks
    estimate_read_write_apart: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
      !(correlator_read_request[b] && correlator_read_buffer[3 * b +: 3] == ESTIMATE
        && correlator_write_request[b] && correlator_write_buffer[3 * b +: 3] == ESTIMATE));
  end

  read_data_arrives: assert property (@(posedge clock) disable iff (reset_local !== 1'b0)
    fetch_valid[3] |-> (read_valid & fetch_select) != '0);

endmodule
