module tae_capture (
  input  logic             dfe_clock,
  input  logic             dfe_reset,
  input  logic [63:0]      sample_data,
  input  logic             sample_valid,
  input  logic             sample_symbol_start,

  input  logic             clock,
  input  logic             reset,

  input  logic             enable,
  input  logic [13:0]      reference_mask,
  input  logic [14*9-1:0]  prefix_lengths,
  input  logic             slot_start,
  input  logic [7:0]       slot_number,

  output logic             capture_write,
  output logic             capture_write_half,
  output logic [9:0]       capture_write_word,
  output logic [127:0]     capture_write_data0,
  output logic [127:0]     capture_write_data1,

  output logic             symbol_ready,
  output logic             symbol_half,
  output logic [7:0]       symbol_slot,
  output logic [3:0]       symbol_index,
  output logic [16:0]      symbol_or0,
  output logic [16:0]      symbol_or1,
  output logic             symbol_first,

  output logic             reference_decided,
  output logic             decided_kept,
  output logic             decided_last,
  output logic [7:0]       decided_slot,
  output logic [3:0]       decided_index,
  output logic             decided_first,

  input  logic             half_release,
  input  logic             half_release_index,

  input  logic             mux_select,
  output logic [1:0]       half_stale,
  output logic [1:0][8:0]  half_prefix,

  output logic [15:0]      skipped_count
);

  localparam int STROBE_WINDOW = 144;


  logic             dfe_reset_local;
  logic             dfe_request_reg;
  logic             dfe_restart_pending;
  logic             dfe_raise;
  logic             dfe_ack_reg;
  logic             dfe_hold;
  logic             core_request_at_dfe;
  logic             core_ack_at_dfe;
  logic             core_ack_seen;
  logic [4:0]       write_pointer;
  logic [4:0]       write_next;
  logic [4:0]       write_gray;
  logic [4:0]       read_gray_at_dfe;
  logic [4:0]       read_pointer_at_dfe;
  logic             fifo_full;
  logic             fifo_write;
  logic [15:0][64:0] fifo_storage;
  logic             reset_local;
  logic             core_request_reg;
  logic             core_restart_pending;
  logic             core_raise;
  logic             core_ack_reg;
  logic             hold;
  logic             dfe_request_at_core;
  logic             dfe_ack_at_core;
  logic             dfe_ack_seen;
  logic [4:0]       write_gray_at_core;
  logic [4:0]       write_pointer_at_core;
  logic [4:0]       read_pointer;
  logic [4:0]       read_next;
  logic [4:0]       read_gray;
  logic             fifo_read;

  logic [63:0]      read_word;
  logic             read_start;
  logic             read_valid;

  logic             slot_start_delayed;
  logic [63:0]      index_word;
  logic             index_valid;
  logic             index_start;
  logic             symbol_start;
  logic             symbol_active;
  logic [12:0]      sample_index;
  logic [3:0]       current_index;
  logic [7:0]       current_slot;
  logic             window_open;
  logic [7:0]       window_count;
  logic             symbol_early;
  logic             new_slot;

  logic [63:0]      prefix_word;
  logic             prefix_valid;
  logic             prefix_start;
  logic             prefix_end;
  logic             index_settled;
  logic             prefix_pending;
  logic             prefix_latched;
  logic [8:0]       symbol_prefix;
  logic             reference_symbol;
  logic [3:0]       highest_set;
  logic [8:0]       selected_prefix;
  logic             selected_reference;
  logic [3:0]       highest_reference;
  logic             last_reference;

  logic             decide;
  logic             keep;
  logic [1:0]       half_held;
  logic             chosen_half;
  logic             filling;
  logic [11:0]      fill_position;
  logic             fill_half;
  logic [7:0]       fill_slot;
  logic [3:0]       fill_index;
  logic             fill_final;
  logic             abandon;
  logic             fill_last;
  logic [63:0]      take_word;
  logic             take_valid;
  logic [11:0]      take_position;
  logic             take_half;

  logic [2:0][63:0] lane_word;
  logic [15:0]      magnitude0_i;
  logic [15:0]      magnitude0_q;
  logic [15:0]      magnitude1_i;
  logic [15:0]      magnitude1_q;
  logic             magnitude_valid;
  logic             magnitude_first;
  logic             magnitude_last;

  logic [15:0]      or_antenna0;
  logic [15:0]      or_antenna1;
  logic             fill_done;

  logic             select_seen;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return (value ^ {16{value[15]}}) + {15'd0, value[15]};
  endfunction

  // dfe reset pipeline
  always_ff @(posedge dfe_clock)
    dfe_reset_local <= dfe_reset;

  // FIFO reset handshake. Each side's reset raises a request level that the other side holds its
  // pointer on and acknowledges with a registered copy of the request it sees. The request falls on
  // that acknowledge, and a new request is raised only once the acknowledge of the last has fallen,
  // so that no stale acknowledge can end it. A reset that comes while the acknowledge is still high
  // keeps the side holding as a pending restart until then. A reset while the request is up needs
  // no new request, since the other side holds its pointer at 0 from its first sight of the request
  // to its last. An acknowledge is held low while its own side is in reset.

  // dfe side
  tae_sync #(
    .WIDTH(2)
  ) u_core_handshake_sync (
    .clock(dfe_clock),
    .d    ({core_request_reg, core_ack_reg}),
    .q    ({core_request_at_dfe, core_ack_at_dfe})
  );

  assign dfe_raise = (dfe_reset_local || dfe_restart_pending) && !core_ack_seen;
  assign dfe_hold = dfe_reset_local || dfe_restart_pending || dfe_request_reg || core_request_at_dfe;

  always_ff @(posedge dfe_clock) begin
    core_ack_seen <= core_ack_at_dfe;
    if (dfe_reset_local)
      dfe_ack_reg <= 1'b0;
    else
      dfe_ack_reg <= core_request_at_dfe;
    if (dfe_raise)
      dfe_request_reg <= 1'b1;
    else if (core_ack_seen && !dfe_reset_local)
      dfe_request_reg <= 1'b0;
    dfe_restart_pending <= !dfe_raise && (dfe_restart_pending || (dfe_reset_local && !dfe_request_reg));
  end

  // write pointer
  tae_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clock(dfe_clock),
    .d    (read_gray),
    .q    (read_gray_at_dfe)
  );

  always_ff @(posedge dfe_clock)
    read_pointer_at_dfe <= gray_to_binary(read_gray_at_dfe);

  assign fifo_full = (write_pointer[3:0] == read_pointer_at_dfe[3:0]) && (write_pointer[4] != read_pointer_at_dfe[4]);
  assign fifo_write = sample_valid && !fifo_full && !dfe_hold;
  assign write_next = dfe_hold ? 5'd0 : write_pointer + {4'd0, fifo_write};

  always_ff @(posedge dfe_clock) begin
    write_pointer <= write_next;
    write_gray <= binary_to_gray(write_next);
  end

  // storage
  always_ff @(posedge dfe_clock) begin
    if (fifo_write)
      fifo_storage[write_pointer[3:0]] <= {sample_symbol_start, sample_data};
  end

  // core reset pipeline
  always_ff @(posedge clock)
    reset_local <= reset;

  // FIFO reset handshake, core side. The other side's request acts straight from the synchronizer,
  // so that its hold starts no later than a pointer jump can be seen. Its acknowledge is registered
  // once more before it releases this side, so that the pointer synchronizer has settled on the
  // restarted pointer first.
  tae_sync #(
    .WIDTH(2)
  ) u_dfe_handshake_sync (
    .clock(clock),
    .d    ({dfe_request_reg, dfe_ack_reg}),
    .q    ({dfe_request_at_core, dfe_ack_at_core})
  );

  assign core_raise = (reset_local || core_restart_pending) && !dfe_ack_seen;
  assign hold = reset_local || core_restart_pending || core_request_reg || dfe_request_at_core;

  always_ff @(posedge clock) begin
    dfe_ack_seen <= dfe_ack_at_core;
    if (reset_local)
      core_ack_reg <= 1'b0;
    else
      core_ack_reg <= dfe_request_at_core;
    if (core_raise)
      core_request_reg <= 1'b1;
    else if (dfe_ack_seen && !reset_local)
      core_request_reg <= 1'b0;
    core_restart_pending <= !core_raise && (core_restart_pending || (reset_local && !core_request_reg));
  end

  // read pointer
  tae_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clock(clock),
    .d    (write_gray),
    .q    (write_gray_at_core)
  );

  always_ff @(posedge clock)
    write_pointer_at_core <= gray_to_binary(write_gray_at_core);

  assign fifo_read = !hold && (write_pointer_at_core != read_pointer);
  assign read_next = hold ? 5'd0 : read_pointer + {4'd0, fifo_read};

  always_ff @(posedge clock) begin
    read_pointer <= read_next;
    read_gray <= binary_to_gray(read_next);
  end

  // read register
  always_ff @(posedge clock) begin
    if (fifo_read) begin
      read_word <= fifo_storage[read_pointer[3:0]][63:0];
      read_start <= fifo_storage[read_pointer[3:0]][64];
    end
    read_valid <= fifo_read;
  end

  // symbol numbering
  assign symbol_early = symbol_active && (sample_index < 13'(STROBE_WINDOW));
  assign new_slot = window_open || slot_start_delayed;

  always_ff @(posedge clock) begin
    slot_start_delayed <= slot_start && !reset_local;
    index_word <= read_word;
    index_start <= read_start;
    index_valid <= read_valid && !hold;
  end

  // A dfe hold keeps the symbol's start and count, which go on with the samples read after it. A
  // start read in the first cycle of a hold is dropped, as it is for the index.
  assign symbol_start = read_valid && read_start && !hold;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      symbol_active <= 1'b0;
      sample_index <= '0;
    end else if (symbol_start) begin
      symbol_active <= 1'b1;
      sample_index <= '0;
    end else if (read_valid && symbol_active && !(&sample_index)) begin
      sample_index <= sample_index + 13'd1;
    end
  end

  // A strobe renumbers a symbol that began up to 144 samples before it, and otherwise makes the
  // next symbol that begins within 144 samples symbol 0 of the new slot.
  always_ff @(posedge clock) begin
    if (reset_local) begin
      current_index <= 4'd13;
      current_slot <= '0;
    end else if (symbol_start) begin
      current_slot <= slot_number;
      if (new_slot)
        current_index <= 4'd0;
      else if (current_index != 4'd13)
        current_index <= current_index + 4'd1;
    end else if (slot_start_delayed && symbol_early) begin
      current_slot <= slot_number;
      current_index <= 4'd0;
    end
  end

  // The window survives a dfe hold too, and counts only the samples read.
  always_ff @(posedge clock) begin
    if (reset_local) begin
      window_open <= 1'b0;
      window_count <= '0;
    end else if (symbol_start && new_slot) begin
      window_open <= 1'b0;
    end else if (slot_start_delayed && !symbol_early) begin
      window_open <= 1'b1;
      window_count <= '0;
    end else if (read_valid && window_open) begin
      window_count <= window_count + 8'd1;
      if (window_count == 8'(STROBE_WINDOW - 1))
        window_open <= 1'b0;
    end
  end

  // Slot boundaries in the decision stream. The first entry that a slot gives the sequencer, a kept
  // symbol or a skipped last symbol, is marked, and the sequencer starts the slot's accumulation
  // there. A symbol opens a slot where a strobe has come since the last symbol start, or where a
  // strobe renumbers it. A kept symbol whose fill is abandoned gives no entry unless it is the
  // slot's last, so its mark passes on to the next entry of its slot.
  logic slot_pending;
  logic entry_first;
  logic fill_first;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      slot_pending <= 1'b0;
      entry_first <= 1'b1;
    end else begin
      if (symbol_start)
        slot_pending <= 1'b0;
      else if (slot_start_delayed && !symbol_early)
        slot_pending <= 1'b1;
      if ((symbol_start && (slot_pending || slot_start_delayed)) || (slot_start_delayed && symbol_early))
        entry_first <= 1'b1;
      else if (abandon && !fill_final && fill_first)
        entry_first <= 1'b1;
      else if (keep || (decide && last_reference))
        entry_first <= 1'b0;
    end
  end

  // prefix end
  always_comb begin
    highest_set = '0;
    selected_prefix = '0;
    selected_reference = 1'b0;
    for (int l = 0; l < 14; l++) begin
      if (reference_mask[l])
        highest_set = 4'(l);
      if (current_index == 4'(l)) begin
        selected_prefix = prefix_lengths[9*l +: 9];
        selected_reference = reference_mask[l];
      end
    end
  end

  // The index is settled once the count has passed the strobe window, since no strobe renumbers
  // the symbol after that. The symbol then latches its index's PREFIX value once, and its one
  // prefix end compares the count with that value. A PREFIX write therefore applies from the next
  // symbol of that index whose index settles after it. A dfe hold before the prefix end leaves the
  // symbol without one, as it has lost samples.
  assign index_settled = symbol_active && !symbol_early;

  always_ff @(posedge clock) begin
    if (hold) begin
      prefix_pending <= 1'b0;
      prefix_latched <= 1'b0;
    end else if (symbol_start) begin
      prefix_pending <= 1'b1;
      prefix_latched <= 1'b0;
    end else if (prefix_pending && index_settled) begin
      prefix_pending <= 1'b0;
      prefix_latched <= 1'b1;
      symbol_prefix <= selected_prefix;
    end
  end

  always_ff @(posedge clock) begin
    reference_symbol <= enable && selected_reference;
    highest_reference <= highest_set;
    last_reference <= current_index == highest_reference;
  end

  always_ff @(posedge clock) begin
    prefix_word <= index_word;
    prefix_start <= index_start;
    prefix_valid <= index_valid && !hold;
    prefix_end <= prefix_latched && sample_index == {4'd0, symbol_prefix};
  end

  // drop decision and fill
  assign decide = prefix_valid && prefix_end && reference_symbol && !hold;
  assign chosen_half = half_held[0];
  assign keep = decide && !filling && !(&half_held);
  assign fill_last = &fill_position;

  // A fill that a dfe reset or an early symbol start cuts short is reported again as skipped
  assign abandon = filling && !reset_local && (hold || (prefix_valid && prefix_start));

  always_ff @(posedge clock) begin
    take_word <= prefix_word;
    take_position <= keep ? 12'd0 : fill_position;
    take_half <= keep ? chosen_half : fill_half;
    take_valid <= prefix_valid && !hold && (keep || (filling && !prefix_start));
  end

  always_ff @(posedge clock) begin
    if (hold) begin
      filling <= 1'b0;
    end else if (keep) begin
      filling <= 1'b1;
      fill_position <= 12'd1;
      fill_half <= chosen_half;
      fill_slot <= current_slot;
      fill_index <= current_index;
      fill_final <= last_reference;
      fill_first <= entry_first;
    end else if (prefix_valid && filling && prefix_start) begin
      filling <= 1'b0;
    end else if (prefix_valid && filling) begin
      fill_position <= fill_position + 12'd1;
      if (fill_last)
        filling <= 1'b0;
    end
  end

  // A symbol kept before a clock switch sets no channel estimate
  always_ff @(posedge clock)
    select_seen <= mux_select;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      half_stale <= '0;
    end else begin
      if (select_seen != mux_select)
        half_stale <= 2'b11;
      if (keep)
        half_stale[chosen_half] <= 1'b0;
    end
  end

  // A kept symbol's prefix goes with its half to the frequency-error pass
  always_ff @(posedge clock)
    if (keep)
      half_prefix[chosen_half] <= symbol_prefix;

  // halves held by the engine
  always_ff @(posedge clock) begin
    if (reset_local) begin
      half_held <= '0;
    end else begin
      if (prefix_valid && filling && !prefix_start && fill_last && !hold)
        half_held[fill_half] <= 1'b1;
      if (half_release)
        half_held[half_release_index] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_local) begin
      reference_decided <= 1'b0;
      decided_kept <= 1'b0;
      decided_last <= 1'b0;
      decided_slot <= '0;
      decided_index <= '0;
      decided_first <= 1'b0;
      skipped_count <= '0;
    end else begin
      reference_decided <= decide || abandon;
      if (abandon) begin
        decided_kept <= 1'b0;
        decided_last <= fill_final;
        decided_slot <= fill_slot;
        decided_index <= fill_index;
        decided_first <= fill_first;
        skipped_count <= skipped_count + 16'd1;
      end else if (decide) begin
        decided_kept <= keep;
        decided_last <= last_reference;
        decided_slot <= current_slot;
        decided_index <= current_index;
        decided_first <= entry_first;
        if (!keep)
          skipped_count <= skipped_count + 16'd1;
      end
    end
  end

  // packing, four samples a word
  always_ff @(posedge clock) begin
    if (take_valid && take_position[1:0] != 2'd3)
      lane_word[take_position[1:0]] <= take_word;
    if (take_valid && take_position[1:0] == 2'd3) begin
      capture_write_word <= take_position[11:2];
      capture_write_half <= take_half;
      capture_write_data0 <= {take_word[31:0], lane_word[2][31:0], lane_word[1][31:0], lane_word[0][31:0]};
      capture_write_data1 <= {take_word[63:32], lane_word[2][63:32], lane_word[1][63:32], lane_word[0][63:32]};
    end
  end

  always_ff @(posedge clock) begin
    magnitude0_i <= magnitude(take_word[15:0]);
    magnitude0_q <= magnitude(take_word[31:16]);
    magnitude1_i <= magnitude(take_word[47:32]);
    magnitude1_q <= magnitude(take_word[63:48]);
    magnitude_first <= take_position == 12'd0;
    magnitude_last <= &take_position;
  end

  always_ff @(posedge clock) begin
    if (reset_local) begin
      capture_write <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      capture_write <= take_valid && take_position[1:0] == 2'd3;
      magnitude_valid <= take_valid;
    end
  end

  // magnitude ORs for the first transform pass
  always_ff @(posedge clock) begin
    if (magnitude_valid) begin
      or_antenna0 <= (magnitude_first ? 16'd0 : or_antenna0) | magnitude0_i | magnitude0_q;
      or_antenna1 <= (magnitude_first ? 16'd0 : or_antenna1) | magnitude1_i | magnitude1_q;
    end
  end

  // descriptor to the sequencer
  always_ff @(posedge clock) begin
    if (reset_local) begin
      fill_done <= 1'b0;
      symbol_ready <= 1'b0;
      symbol_half <= 1'b0;
      symbol_slot <= '0;
      symbol_index <= '0;
      symbol_first <= 1'b0;
      symbol_or0 <= '0;
      symbol_or1 <= '0;
    end else begin
      fill_done <= magnitude_valid && magnitude_last;
      symbol_ready <= fill_done;
      if (fill_done) begin
        symbol_half <= fill_half;
        symbol_slot <= fill_slot;
        symbol_index <= fill_index;
        symbol_first <= fill_first;
        symbol_or0 <= {1'b0, or_antenna0};
        symbol_or1 <= {1'b0, or_antenna1};
      end
    end
  end

endmodule
