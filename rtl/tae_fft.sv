module tae_fft #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         start,
  input  logic         inverse,
  input  logic         half,
  input  logic         antenna,
  input  logic [16:0]  input_or,
  output logic         done,
  output logic [4:0]   exponent,

  output logic [3:0]   fft_read_request,
  output logic [11:0]  fft_read_buffer,
  output logic [31:0]  fft_read_address,
  output logic [3:0]   fft_write_request,
  output logic [11:0]  fft_write_buffer,
  output logic [31:0]  fft_write_address,
  output logic [511:0] fft_write_data,

  input  logic [511:0] read_data,
  input  logic [3:0]   read_valid
);

  localparam int UNITS = BUTTERFLY_UNITS;
  localparam int MULTIPLY_STAGES = UNITS == 1 ? 2 : 3;
  localparam int ADDER_STAGES = UNITS == 1 ? 1 : 2;
  localparam int LAST_ENTRY = UNITS == 1 ? 3 : 1;
  localparam int UNIT_DEPTH = MULTIPLY_STAGES + ADDER_STAGES + 1;

  // A block is requested in cycle C, read at edge C+2, enters the units from edge C+4 and is
  // requested for writing in cycle C+11, so it is written at edge C+13, 11 edges after its read.
  localparam int WRITE_DELAY = 4 + LAST_ENTRY + UNIT_DEPTH;
  localparam int LAST_BLOCK = 255;
  localparam logic [2:0] SCRATCH = 3'd4;

  logic reset_local;

  always_ff @(posedge clock) begin
    reset_local <= reset;
  end

  // block floating point: S = max(0, bit length of the magnitude OR - 12)
  function automatic logic [2:0] or_shift(input logic [16:0] value);
    logic [4:0] length;
    length = '0;
    for (int n = 0; n < 17; n++) begin
      if (value[n]) begin
        length = 5'(n + 1);
      end
    end
    or_shift = length > 5'd12 ? 3'(length - 5'd12) : 3'd0;
  endfunction

  // bit n-12 is set where the magnitude of the value reaches 2^n
  function automatic logic [3:0] magnitude_flags(input logic [15:0] value);
    logic [15:0] low_mask;
    for (int n = 12; n < 16; n++) begin
      low_mask = (16'd1 << n) - 16'd1;
      if (value[15]) begin
        magnitude_flags[n-12] = !((value | low_mask) == 16'hffff && (value & low_mask) != 16'd0);
      end else begin
        magnitude_flags[n-12] = (value >> n) != 16'd0;
      end
    end
  endfunction

  // bank rotation and in-bank address of word j of block c
  function automatic logic [1:0] block_rotation(input logic [7:0] block);
    block_rotation = block[7:6] + block[5:4] + block[3:2] + block[1:0];
  endfunction

  function automatic logic [7:0] word_address(input logic [2:0] digit, input logic [7:0] block,
                                              input logic [1:0] word);
    case (digit)
      3'd2: word_address = {block[7:2], word};
      3'd3: word_address = {block[7:4], word, block[3:2]};
      3'd4: word_address = {block[7:6], word, block[5:2]};
      3'd5: word_address = {word, block[7:2]};
      default: word_address = block;
    endcase
  endfunction

  // twiddle root j 4^(5-s) of a butterfly, of which input m takes m times
  // Position digit q is m and digit 0 the butterfly index (digit 1 when q is 0), and the other
  // digits are those of block c in order. The inverse takes the digits below q, the forward
  // those above q in reversed order.
  function automatic logic [9:0] twiddle_base(input logic inverse_mode, input logic [2:0] digit,
                                              input logic [7:0] block);
    if (inverse_mode) begin
      case (digit)
        3'd2: twiddle_base = {block[1:0], 8'd0};
        3'd3: twiddle_base = {block[3:0], 6'd0};
        3'd4: twiddle_base = {block[5:0], 4'd0};
        3'd5: twiddle_base = {block, 2'd0};
        default: twiddle_base = 10'd0;
      endcase
    end else begin
      case (digit)
        3'd0: twiddle_base = {2'd0, block[1:0], block[3:2], block[5:4], block[7:6]};
        3'd1: twiddle_base = {block[1:0], block[3:2], block[5:4], block[7:6], 2'd0};
        3'd2: twiddle_base = {block[3:2], block[5:4], block[7:6], 4'd0};
        3'd3: twiddle_base = {block[5:4], block[7:6], 6'd0};
        3'd4: twiddle_base = {block[7:6], 8'd0};
        default: twiddle_base = 10'd0;
      endcase
    end
  endfunction

  function automatic logic [9:0] twiddle_step(input logic inverse_mode, input logic [2:0] digit,
                                              input logic [1:0] index);
    if (inverse_mode) begin
      case (digit)
        3'd1: twiddle_step = {index, 8'd0};
        3'd2: twiddle_step = {2'd0, index, 6'd0};
        3'd3: twiddle_step = {4'd0, index, 4'd0};
        3'd4: twiddle_step = {6'd0, index, 2'd0};
        3'd5: twiddle_step = {8'd0, index};
        default: twiddle_step = 10'd0;
      endcase
    end else begin
      twiddle_step = digit == 3'd0 ? {index, 8'd0} : 10'd0;
    end
  endfunction

  // schedule of the units
  // Butterflies enter in order, active units at a time, from the block requested in this cycle
  // (direct) or the one before it (held). At one unit a block takes four cycles, at two units
  // two, and at three units three blocks take four cycles.
  function automatic logic [3:0] unit_entry(input logic [1:0] active, input logic [1:0] phase,
                                            input logic [1:0] unit);
    logic [3:0] count;
    logic [1:0] group_phase;
    group_phase = active == 2'd2 ? {1'b0, phase[0]} : phase;
    count = 4'(active) * 4'(group_phase) + 4'(unit);
    // {held, final, index}
    if (active == 2'd1) begin
      unit_entry = {phase != 2'd0, phase == 2'd3, phase};
    end else begin
      unit_entry = {count[3:2] != group_phase, count[3:2] != group_phase, count[1:0]};
    end
  endfunction

  // The sources that a setting can ever use, found by running the schedule through every phase
  // of every unit count that the setting runs (three units run the inverse transform at two).
  // Muxes and slots are built for these alone. Bits 8u to 8u+7 hold the entry sources
  // {held, index} of unit u, bit 24+3k+u that unit u can give butterfly k as the last of its
  // block, and bit 36+3k+u that it can give it ahead of the last.
  function automatic logic [47:0] schedule_table(input int units);
    logic [3:0] entry;
    schedule_table = '0;
    for (int count = 1; count <= 3; count++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int unit = 0; unit < count; unit++) begin
          if (count == units || (count == 2 && units == 3)) begin
            entry = unit_entry(2'(count), 2'(phase), 2'(unit));
            schedule_table[8 * unit + 32'({entry[3], entry[1:0]})] = 1'b1;
            schedule_table[(entry[2] ? 24 : 36) + 3 * 32'(entry[1:0]) + unit] = 1'b1;
          end
        end
      end
    end
  endfunction

  localparam logic [47:0] SCHEDULE = schedule_table(UNITS);
  localparam logic [11:0] LAST_FROM = SCHEDULE[35:24];
  localparam logic [11:0] SLOT_FROM = SCHEDULE[47:36];

  // control
  logic       running;
  logic       inverse_reg;
  logic       twiddle_inverse;
  logic       half_reg;
  logic       antenna_reg;
  logic [2:0] pass;
  logic [2:0] digit;
  logic [1:0] active;
  logic       issuing;
  logic [7:0] block;
  logic [1:0] phase;
  logic [2:0] shift;
  logic [3:0] flags;
  logic       last_write;
  logic       pass_end;
  logic [7:0] write_block;

  logic [2:0] next_digit;
  logic       issue_next;
  logic       write_next;
  logic [2:0] read_select;
  logic [2:0] write_select;

  assign next_digit = inverse_reg ? pass + 3'd1 : 3'd4 - pass;
  assign read_select = inverse_reg || pass[0] ? SCRATCH : {1'b0, half_reg, antenna_reg};
  assign write_select = inverse_reg || !pass[0] ? SCRATCH : {1'b0, half_reg, antenna_reg};

  always_comb begin
    case (active)
      2'd1: issue_next = issuing && phase == 2'd0;
      2'd2: issue_next = issuing && !phase[0];
      default: issue_next = issuing && phase != 2'd3;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset_local) begin
      running <= 1'b0;
      inverse_reg <= 1'b0;
      twiddle_inverse <= 1'b0;
      half_reg <= 1'b0;
      antenna_reg <= 1'b0;
      pass <= '0;
      digit <= '0;
      active <= 2'd1;
      issuing <= 1'b0;
      block <= '0;
      phase <= '0;
      shift <= '0;
      exponent <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        inverse_reg <= inverse;
        twiddle_inverse <= inverse;
        half_reg <= half;
        antenna_reg <= antenna;
        pass <= '0;
        digit <= inverse ? 3'd0 : 3'd5;
        active <= inverse && UNITS > 2 ? 2'd2 : 2'(UNITS);
        issuing <= 1'b1;
        block <= '0;
        phase <= '0;
        shift <= or_shift(input_or);
        exponent <= 5'(or_shift(input_or));
      end else if (running) begin
        phase <= phase + 2'd1;
        if (issue_next) begin
          block <= block + 8'd1;
          if (block == 8'(LAST_BLOCK)) begin
            issuing <= 1'b0;
          end
        end
        // next pass once the last write of this one has been requested
        if (pass_end) begin
          if (pass == 3'd5) begin
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            pass <= pass + 3'd1;
            digit <= next_digit;
            issuing <= 1'b1;
            block <= '0;
            phase <= '0;
            shift <= or_shift({1'b0, flags, 12'd0});
            exponent <= exponent + 5'(or_shift({1'b0, flags, 12'd0}));
          end
        end
      end
    end
  end

  // read requests and block details, valid in the request cycle
  logic       issue;
  logic [1:0] issue_phase;
  logic [9:0] next_base;
  logic [9:0] current_base;
  logic [1:0] current_rotation;
  logic       current_mask;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      issue <= 1'b0;
      issue_phase <= '0;
      fft_read_request <= '0;
      fft_read_buffer <= '0;
      fft_read_address <= '0;
    end else begin
      issue <= issue_next;
      issue_phase <= phase;
      fft_read_request <= {4{issue_next}};
      fft_read_buffer <= issue_next ? {4{read_select}} : '0;
      for (int lane = 0; lane < 4; lane++) begin
        fft_read_address[8*lane +: 8] <= issue_next
          ? word_address(digit, block, 2'(lane) - block_rotation(block)) : 8'd0;
      end
    end
  end

  assign next_base = twiddle_base(twiddle_inverse, digit, block);

  always_ff @(posedge clock) begin
    if (issue_next) begin
      current_base <= next_base;
      current_rotation <= block_rotation(block);
      current_mask <= inverse_reg && pass == 3'd0 && block[6];
    end
  end

  // request history
  logic [WRITE_DELAY-1:1] issue_history;
  logic [1:0]             phase_history [1:WRITE_DELAY-1];

  always_ff @(posedge clock) begin
    if (reset_local) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[WRITE_DELAY-2:1], issue};
    end
  end

  always_ff @(posedge clock) begin
    phase_history[1] <= issue_phase;
    for (int age = 2; age < WRITE_DELAY; age++) begin
      phase_history[age] <= phase_history[age-1];
    end
  end

  // bank permute at the channel mouth
  logic [1:0]   mouth_rotation [1:3];
  logic [3:1]   mouth_mask;
  logic [127:0] word [4];
  logic [127:0] direct [4];
  logic [127:0] held [4];

  always_ff @(posedge clock) begin
    mouth_rotation[1] <= current_rotation;
    mouth_rotation[2] <= mouth_rotation[1];
    mouth_rotation[3] <= mouth_rotation[2];
    mouth_mask <= {mouth_mask[2:1], current_mask};
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word[j] = read_data[128 * 2'(j + 32'(mouth_rotation[3])) +: 128];
    end
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) begin
        if (mouth_mask[3]) begin
          direct[k][32*m +: 32] = 32'd0;
        end else if (digit == 3'd0) begin
          direct[k][32*m +: 32] = word[k][32*m +: 32];
        end else begin
          direct[k][32*m +: 32] = word[m][32*k +: 32];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (&read_valid) begin
      held <= direct;
    end
  end

  // butterfly units
  // Each unit's entry is decided five cycles ahead, when its twiddle root is registered. Its
  // angles go to the twiddle table one cycle later.
  logic [UNITS*36-1:0]  angle;
  logic [UNITS*96-1:0]  twiddle;
  logic [UNITS-1:0]     out_valid;
  logic [2:0]           out_tag [UNITS];
  logic [127:0]         out_data [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : u_butterfly
    localparam logic [7:0] SOURCES = SCHEDULE[8*u +: 8];

    logic [3:0] schedule;
    logic [3:0] next_schedule;
    logic       entry_held;
    logic       entry_valid;
    logic [1:0] entry_index;
    logic       root_inverse;
    logic [9:0] root;
    logic [3:1] valid_pipe;
    logic [3:1] final_pipe;
    logic [1:0] index_pipe [1:3];
    logic [7:0] source_pipe [1:3];
    logic [127:0] entry_data;

    // schedule registered from the phase, beside the twiddle root
    assign next_schedule = unit_entry(active, phase, 2'(u));

    always_ff @(posedge clock) begin
      schedule <= next_schedule;
    end

    assign entry_held = schedule[3];
    assign entry_index = schedule[1:0];

    always_comb begin
      if (u >= active) begin
        entry_valid = 1'b0;
      end else if (!entry_held) begin
        entry_valid = issue;
      end else if (active == 2'd1) begin
        entry_valid = issue_history[issue_phase];
      end else begin
        entry_valid = issue_history[1];
      end
    end

    // twiddle root, a cycle ahead of the entry
    // A butterfly held from the block before a new issue takes the base that is current until
    // the issue, and every other butterfly the base of its own block.
    always_ff @(posedge clock) begin
      if (reset_local) begin
        root_inverse <= 1'b0;
      end else if (start && !running) begin
        root_inverse <= inverse;
      end
    end

    always_ff @(posedge clock) begin
      root <= (issue_next && !next_schedule[3] ? next_base : current_base)
        | twiddle_step(root_inverse, digit, next_schedule[1:0]);
    end

    // angles of inputs 1 to 3
    for (genvar m = 1; m < 4; m++) begin : g_angle
      assign angle[36*u + 12*(m-1) +: 12] = 12'(m) * {2'd0, root};
    end

    always_ff @(posedge clock) begin
      if (reset_local) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[2:1], entry_valid};
      end
    end

    always_ff @(posedge clock) begin
      final_pipe <= {final_pipe[2:1], schedule[2]};
      index_pipe[1] <= entry_index;
      index_pipe[2] <= index_pipe[1];
      index_pipe[3] <= index_pipe[2];
      source_pipe[1] <= SOURCES & (8'd1 << {entry_held, entry_index});
      source_pipe[2] <= source_pipe[1];
      source_pipe[3] <= source_pipe[2];
    end

    always_comb begin
      entry_data = '0;
      for (int source = 0; source < 8; source++) begin
        if (SOURCES[source]) begin
          entry_data |= {128{source_pipe[3][source]}} & (source >= 4 ? held[source-4] : direct[source]);
        end
      end
    end

    tae_butterfly #(
      .MULTIPLY_STAGES (MULTIPLY_STAGES),
      .ADDER_STAGES    (ADDER_STAGES),
      .TAG_WIDTH       (3)
    ) u_unit (
      .clock     (clock),
      .reset     (reset),
      .inverse   (inverse_reg),
      .shift     (shift),
      .in_valid  (valid_pipe[3]),
      .in_tag    ({final_pipe[3], index_pipe[3]}),
      .in_data   (entry_data),
      .twiddle   (twiddle[96*u +: 96]),
      .out_valid (out_valid[u]),
      .out_tag   (out_tag[u]),
      .out_data  (out_data[u])
    );
  end

  // twiddles
  tae_twiddle_rom #(
    .PORTS(3 * UNITS)
  ) u_twiddle (
    .clock   (clock),
    .inverse (inverse_reg),
    .angle   (angle),
    .twiddle (twiddle)
  );

  // butterflies done ahead of their block wait in slots
  logic [127:0] slot [4];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    always_ff @(posedge clock) begin
      for (int u = 0; u < UNITS; u++) begin
        if (SLOT_FROM[3*k + u] && out_valid[u] && !out_tag[u][2] && out_tag[u][1:0] == 2'(k)) begin
          slot[k] <= out_data[u];
        end
      end
    end
  end

  // magnitudes written in this pass
  logic [3:0] written_flags;

  always_comb begin
    written_flags = '0;
    for (int u = 0; u < UNITS; u++) begin
      for (int value = 0; value < 8; value++) begin
        written_flags |= out_valid[u] ? magnitude_flags(out_data[u][16*value +: 16]) : 4'd0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset_local || (start && !running) || pass_end) begin
      flags <= '0;
    end else begin
      flags <= flags | written_flags;
    end
  end

  // write requests
  // The last butterflies of a block come straight from the units, the others from the slots.
  logic [3:0] write_lane [4];
  logic       write_transpose;

  assign write_next = issue_history[WRITE_DELAY-1];

  always_ff @(posedge clock) begin
    if (reset_local) begin
      fft_write_request <= '0;
      fft_write_buffer <= '0;
      fft_write_address <= '0;
      write_block <= '0;
      last_write <= 1'b0;
      pass_end <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        write_lane[lane] <= '0;
      end
    end else begin
      fft_write_request <= {4{write_next}};
      fft_write_buffer <= write_next ? {4{write_select}} : '0;
      for (int lane = 0; lane < 4; lane++) begin
        fft_write_address[8*lane +: 8] <= write_next
          ? word_address(digit, write_block, 2'(lane) - block_rotation(write_block)) : 8'd0;
        for (int j = 0; j < 4; j++) begin
          write_lane[lane][j] <= write_next && 2'(lane) - block_rotation(write_block) == 2'(j);
        end
      end
      if (!running) begin
        write_block <= '0;
      end else if (write_next) begin
        write_block <= write_block + 8'd1;
      end
      last_write <= write_next && write_block == 8'(LAST_BLOCK);
      pass_end <= last_write;
    end
  end

  always_ff @(posedge clock) begin
    write_transpose <= digit == 3'd0;
  end

  // at three units the units that give the last butterflies follow the block's phase
  if (UNITS == 3) begin : g_direct
    logic [UNITS-1:0] write_direct [4];

    always_ff @(posedge clock) begin
      for (int k = 0; k < 4; k++) begin
        for (int u = 0; u < UNITS; u++) begin
          write_direct[k][u] <= 1'b0;
        end
      end
      for (int u = 0; u < UNITS; u++) begin
        if (active == 2'd2) begin
          if (u < 2) begin
            write_direct[2 + u][u] <= 1'b1;
          end
        end else if (u <= phase_history[WRITE_DELAY-1]) begin
          write_direct[3 - 32'(phase_history[WRITE_DELAY-1]) + u][u] <= 1'b1;
        end
      end
    end
  end

  logic [127:0] result [4];

  // a result with a single possible source is wired to it
  for (genvar k = 0; k < 4; k++) begin : g_result
    localparam bit FROM_SLOT = |SLOT_FROM[3*k +: 3];
    localparam int FINALS = $countones(LAST_FROM[3*k +: 3]);

    if (!FROM_SLOT && FINALS == 1) begin : g_unit
      always_comb begin
        result[k] = '0;
        for (int u = 0; u < UNITS; u++) begin
          if (LAST_FROM[3*k + u]) begin
            result[k] = out_data[u];
          end
        end
      end
    end else if (FINALS == 0) begin : g_slot
      assign result[k] = slot[k];
    end else begin : g_choice
      always_comb begin
        result[k] = g_direct.write_direct[k] == '0 ? slot[k] : '0;
        for (int u = 0; u < UNITS; u++) begin
          if (LAST_FROM[3*k + u]) begin
            result[k] |= {128{g_direct.write_direct[k][u]}} & out_data[u];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int m = 0; m < 4; m++) begin
        fft_write_data[128*lane + 32*m +: 32] = '0;
        for (int j = 0; j < 4; j++) begin
          fft_write_data[128*lane + 32*m +: 32] |= {32{write_lane[lane][j]}}
            & (write_transpose ? result[j][32*m +: 32] : result[m][32*j +: 32]);
        end
      end
    end
  end

`ifndef SYNTHESIS
  // read-to-write check of every block
  // Each block is written back at the in-bank addresses that it was read from, within 12 edges
  // of its read edge. Read and write edges both follow their request by two edges.
  int unsigned request_cycle;
  logic [31:0] pending_address [$];
  int unsigned pending_cycle [$];
  logic reset_seen = 1'b0;

  // The checks start once the local reset has acted, since before it the state is unknown in a
  // four-state simulation.
  always @(posedge clock) begin
    if (reset_local === 1'b1) begin
      reset_seen <= 1'b1;
      request_cycle <= 0;
      pending_address.delete();
      pending_cycle.delete();
    end else if (reset_seen) begin
      if (fft_write_request != '0) begin
        assert (pending_address.size() != 0 && pending_address[0] == fft_write_address
                && request_cycle - pending_cycle[0] <= 12)
          else $error("block write at %h has no read within 12 cycles", fft_write_address);
        if (pending_address.size() != 0) begin
          void'(pending_address.pop_front());
          void'(pending_cycle.pop_front());
        end
      end
      if (pending_cycle.size() != 0) begin
        assert (request_cycle - pending_cycle[0] < 12)
          else $error("block read at %h not written back within 12 cycles", pending_address[0]);
        if (request_cycle - pending_cycle[0] >= 12) begin
          void'(pending_address.pop_front());
          void'(pending_cycle.pop_front());
        end
      end
      if (fft_read_request != '0) begin
        pending_address.push_back(fft_read_address);
        pending_cycle.push_back(request_cycle);
      end
      assert (!(start && running)) else $error("start while a transform runs");
      request_cycle <= request_cycle + 1;
    end
  end
`endif

endmodule
