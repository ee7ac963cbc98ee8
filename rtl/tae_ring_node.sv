module tae_ring_node #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        clock,
  input  logic        reset,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,

  output logic        request_toggle,
  output logic [1:0]  command,
  output logic [7:0]  address,
  output logic [31:0] data,
  output logic        in_reset,

  input  logic        ack_toggle,
  input  logic [1:0]  status,
  input  logic [31:0] read_data,
  input  logic        core_reset_indication,
  output logic        core_reset_ack
);

  localparam logic [1:0] COMMAND_IDLE = 2'b00;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_WRITE = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;
  localparam logic [1:0] STATUS_ERROR = 2'b01;
  localparam logic [1:0] STATUS_RETRY = 2'b10;

  logic        reset_local;
  logic        ack_seen;
  logic        indication_seen;
  logic [1:0]  in_command;
  logic [5:0]  in_node;
  logic [7:0]  in_address;
  logic        own_request;
  logic        handshake_idle;
  logic        waiting;
  logic        response_ready;
  logic [47:0] response;

  always_ff @(posedge clock)
    reset_local <= reset;

  assign in_reset = reset_local;

  tae_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clock(clock),
    .d    ({ack_toggle, core_reset_indication}),
    .q    ({ack_seen, indication_seen})
  );

  assign in_command = ring_in[47:46];
  assign in_node = ring_in[45:40];
  assign in_address = ring_in[39:32];
  assign own_request = (in_command == COMMAND_READ || in_command == COMMAND_WRITE) && in_node == NODE;

  // After a reset of either side the acknowledge may still differ from the request toggle, and no
  // new request is sent until the two agree again.
  assign handshake_idle = !waiting && !response_ready && ack_seen == request_toggle;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      ring_out <= '0;
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      response_ready <= 1'b0;
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= indication_seen;

      // completion
      if (waiting && indication_seen) begin
        response <= {COMMAND_RESPONSE, NODE, STATUS_ERROR, address[5:0], 32'd0};
        response_ready <= 1'b1;
        waiting <= 1'b0;
      end else if (waiting && ack_seen == request_toggle) begin
        response <= {COMMAND_RESPONSE, NODE, status, address[5:0], read_data};
        response_ready <= 1'b1;
        waiting <= 1'b0;
      end

      // ring slot
      if (own_request && indication_seen) begin
        ring_out <= {COMMAND_RESPONSE, NODE, STATUS_ERROR, in_address[5:0], 32'd0};
      end else if (own_request && !handshake_idle) begin
        ring_out <= {COMMAND_RESPONSE, NODE, STATUS_RETRY, in_address[5:0], 32'd0};
      end else if (own_request) begin
        command <= in_command;
        address <= in_address;
        data <= ring_in[31:0];
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
        ring_out <= '0;
      end else if (in_command == COMMAND_IDLE && response_ready) begin
        ring_out <= response;
        response_ready <= 1'b0;
      end else begin
        ring_out <= ring_in;
      end
    end
  end

endmodule
