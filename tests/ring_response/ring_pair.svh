  logic        clk_hi = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        ring_reset_n = 1'b0;
  logic        core_reset;
  logic        ring_reset;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;

  logic        ring_request_toggle;
  logic [1:0]  ring_command;
  logic [7:0]  ring_address;
  logic [31:0] ring_data;
  logic        ring_in_reset;
  logic        core_ack_toggle;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;
  logic        core_reset_indication;
  logic        ring_reset_ack;

  // the core clock is clk_hi, as the clock mux gives it in mode A
  tae_reset_sync u_core_reset_sync (
    .clock    (clk_hi),
    .reset_n  (core_reset_n),
    .scan_mode(1'b0),
    .reset    (core_reset)
  );

  tae_reset_sync u_ring_reset_sync (
    .clock    (ring_clk),
    .reset_n  (ring_reset_n),
    .scan_mode(1'b0),
    .reset    (ring_reset)
  );

  tae_ring_node #(
    .NODE(NODE)
  ) u_ring_node (
    .clock                (ring_clk),
    .reset                (ring_reset),
    .ring_in              (ring_in),
    .ring_out             (ring_out),
    .request_toggle       (ring_request_toggle),
    .command              (ring_command),
    .address              (ring_address),
    .data                 (ring_data),
    .in_reset             (ring_in_reset),
    .ack_toggle           (core_ack_toggle),
    .status               (core_status),
    .read_data            (core_read_data),
    .core_reset_indication(core_reset_indication),
    .core_reset_ack       (ring_reset_ack)
  );

  tae_registers u_registers (
    .clock                  (clk_hi),
    .reset                  (core_reset),
    .ring_request_toggle    (ring_request_toggle),
    .ring_command           (ring_command),
    .ring_address           (ring_address),
    .ring_data              (ring_data),
    .ring_in_reset          (ring_in_reset),
    .core_ack_toggle        (core_ack_toggle),
    .core_status            (core_status),
    .core_read_data         (core_read_data),
    .core_reset_indication  (core_reset_indication),
    .ring_reset_ack         (ring_reset_ack),
    .enable                 (),
    .clock_select           (),
    .reference_mask         (),
    .sequence_id            (),
    .slots_per_frame        (),
    .slot_number_write_value(),
    .slot_number_write      (),
    .threshold              (),
    .window                 (),
    .timing_gain            (),
    .frequency_gain         (),
    .prefix_lengths         (),
    .timing_write_value     (),
    .timing_write           (),
    .frequency_write_value  (),
    .frequency_write        (),
    .skipped_count          (16'd0),
    .processed_count        (8'd0),
    .replaced_count         (8'd0),
    .symbol_cycles          (16'd0),
    .slot_number            (8'd0),
    .timing_state           (24'd0),
    .frequency_state        (24'd0),
    .last_delay             (24'd0),
    .last_error             (24'd0)
  );
