module tae_registers (
  input  logic             clock,
  input  logic             reset,

  input  logic             ring_request_toggle,
  input  logic [1:0]       ring_command,
  input  logic [7:0]       ring_address,
  input  logic [31:0]      ring_data,
  input  logic             ring_in_reset,
  output logic             core_ack_toggle,
  output logic [1:0]       core_status,
  output logic [31:0]      core_read_data,
  output logic             core_reset_indication,
  input  logic             ring_reset_ack,

  output logic             enable,
  output logic             clock_select,
  output logic [13:0]      reference_mask,
  output logic [9:0]       sequence_id,
  output logic [7:0]       slots_per_frame,
  output logic [7:0]       slot_number_write_value,
  output logic             slot_number_write,
  output logic [7:0]       threshold,
  output logic [7:0]       window,
  output logic [3:0]       timing_gain,
  output logic [3:0]       frequency_gain,
  output logic [14*9-1:0]  prefix_lengths,
  output logic [23:0]      timing_write_value,
  output logic             timing_write,
  output logic [23:0]      frequency_write_value,
  output logic             frequency_write,

  input  logic [15:0]      skipped_count,
  input  logic [7:0]       processed_count,
  input  logic [7:0]       replaced_count,
  input  logic [15:0]      symbol_cycles,
  input  logic [7:0]       slot_number,
  input  logic [23:0]      timing_state,
  input  logic [23:0]      frequency_state,
  input  logic [23:0]      last_delay,
  input  logic [23:0]      last_error
);

  localparam logic [31:0] IDENTITY = 32'h4154_0001;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ERROR = 2'b01;

  logic             reset_local;
  logic             request_seen;
  logic             ring_reset_seen;
  logic             reset_ack_seen;
  logic             indication_raise;
  logic             indication_pending;
  logic             copy_request;
  logic             access_start;
  logic             access_valid;
  logic             access_write;
  logic             access_error;
  logic [7:0]       access_address;
  logic [23:0]      access_data;
  logic             mapped;
  logic [31:0]      read_value;

  always_ff @(posedge clock)
    reset_local <= reset;

  tae_sync #(
    .WIDTH(3)
  ) u_ring_sync (
    .clock(clock),
    .d    ({ring_request_toggle, ring_in_reset, ring_reset_ack}),
    .q    ({request_seen, ring_reset_seen, reset_ack_seen})
  );

  // core reset indication
  // The indication falls on the node's acknowledge and is raised again only once that acknowledge
  // has fallen, so that no stale acknowledge can end it. A reset that comes while the acknowledge
  // is still high waits as a pending indication until then. A reset while the indication is up
  // needs no new one, since the node has seen it from then on.
  assign indication_raise = (reset_local || indication_pending) && !reset_ack_seen;

  always_ff @(posedge clock) begin
    if (indication_raise)
      core_reset_indication <= 1'b1;
    else if (reset_ack_seen && !reset_local)
      core_reset_indication <= 1'b0;
    indication_pending <= !indication_raise && (indication_pending || (reset_local && !core_reset_indication));
  end

  // While the core is in reset, its indication is pending or not yet acknowledged, or the ring is
  // in reset, the acknowledge toggle follows the request toggle, so that no request seen then is
  // performed.
  assign copy_request = reset_local || indication_pending || core_reset_indication || ring_reset_seen;
  assign access_start = !copy_request && !access_valid && request_seen != core_ack_toggle;

  // decode
  assign mapped = ring_address <= 8'h0C || (ring_address >= 8'h10 && ring_address <= 8'h1D);

  always_ff @(posedge clock) begin
    if (copy_request)
      access_valid <= 1'b0;
    else
      access_valid <= access_start;
    if (access_start) begin
      access_write <= ring_command == COMMAND_WRITE;
      access_error <= !mapped || (ring_command != COMMAND_READ && ring_command != COMMAND_WRITE);
      access_address <= ring_address;
      access_data <= ring_data[23:0];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (access_address)
      8'h00: read_value = IDENTITY;
      8'h01: read_value = {30'd0, clock_select, enable};
      8'h02: read_value = {18'd0, reference_mask};
      8'h03: read_value = {22'd0, sequence_id};
      8'h04: read_value = {16'd0, slots_per_frame, slot_number};
      8'h05: read_value = {16'd0, window, threshold};
      8'h06: read_value = {20'd0, frequency_gain, 4'd0, timing_gain};
      8'h07: read_value = {replaced_count, processed_count, skipped_count};
      8'h08: read_value = {{8{timing_state[23]}}, timing_state};
      8'h09: read_value = {{8{frequency_state[23]}}, frequency_state};
      8'h0A: read_value = {8'd0, last_delay};
      8'h0B: read_value = {8'd0, last_error};
      8'h0C: read_value = {16'd0, symbol_cycles};
      default: begin
        for (int l = 0; l < 14; l++) begin
          if (access_address == 8'(16 + l))
            read_value = {23'd0, prefix_lengths[9*l +: 9]};
        end
      end
    endcase
  end

  // response and acknowledge
  // Status and data change only in a cycle in which the acknowledge toggle changes, so that they
  // hold while the ring node may load them. The copied acknowledge and the error status leave
  // together, so that a ring node which sees the acknowledge before the indication still answers
  // its pending request with an error.
  always_ff @(posedge clock) begin
    if (copy_request) begin
      core_ack_toggle <= request_seen;
      if (core_ack_toggle != request_seen) begin
        core_status <= STATUS_ERROR;
        core_read_data <= '0;
      end
    end else if (access_valid) begin
      core_ack_toggle <= !core_ack_toggle;
      core_status <= access_error ? STATUS_ERROR : STATUS_OK;
      core_read_data <= (access_error || access_write) ? 32'd0 : read_value;
    end
  end

  // configuration
  always_ff @(posedge clock) begin
    if (reset_local) begin
      enable <= 1'b0;
      clock_select <= 1'b0;
      reference_mask <= 14'h000C;
      sequence_id <= '0;
      slots_per_frame <= 8'd20;
      threshold <= 8'd64;
      window <= 8'd64;
      timing_gain <= 4'd2;
      frequency_gain <= 4'd2;
      prefix_lengths <= {{13{9'd288}}, 9'd352};
    end else if (access_valid && access_write && !access_error && !copy_request) begin
      case (access_address)
        8'h01: begin
          enable <= access_data[0];
          clock_select <= access_data[1];
        end
        8'h02: reference_mask <= access_data[13:0];
        8'h03: sequence_id <= access_data[9:0];
        8'h04: slots_per_frame <= access_data[15:8];
        8'h05: begin
          threshold <= access_data[7:0];
          window <= access_data[15:8];
        end
        8'h06: begin
          timing_gain <= access_data[3:0];
          frequency_gain <= access_data[11:8];
        end
        default: begin
          for (int l = 0; l < 14; l++) begin
            if (access_address == 8'(16 + l))
              prefix_lengths[9*l +: 9] <= access_data[8:0];
          end
        end
      endcase
    end
  end

  // writes to state kept by the sequencer
  always_ff @(posedge clock) begin
    if (reset_local) begin
      slot_number_write <= 1'b0;
      timing_write <= 1'b0;
      frequency_write <= 1'b0;
    end else begin
      slot_number_write <= access_valid && access_write && !access_error && !copy_request && access_address == 8'h04;
      timing_write <= access_valid && access_write && !access_error && !copy_request && access_address == 8'h08;
      frequency_write <= access_valid && access_write && !access_error && !copy_request && access_address == 8'h09;
    end
    if (access_valid && access_write) begin
      slot_number_write_value <= access_data[7:0];
      timing_write_value <= access_data[23:0];
      frequency_write_value <= access_data[23:0];
    end
  end

endmodule
