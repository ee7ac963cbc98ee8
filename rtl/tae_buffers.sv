module tae_buffers (
  input  logic         clock,
  input  logic         reset,

  input  logic         capture_write,
  input  logic         capture_write_half,
  input  logic [9:0]   capture_write_word,
  input  logic [127:0] capture_write_data0,
  input  logic [127:0] capture_write_data1,

  input  logic [3:0]   fft_read_request,
  input  logic [11:0]  fft_read_buffer,
  input  logic [31:0]  fft_read_address,
  input  logic [3:0]   fft_write_request,
  input  logic [11:0]  fft_write_buffer,
  input  logic [31:0]  fft_write_address,
  input  logic [511:0] fft_write_data,

  input  logic [3:0]   correlator_read_request,
  input  logic [11:0]  correlator_read_buffer,
  input  logic [31:0]  correlator_read_address,
  input  logic [3:0]   correlator_write_request,
  input  logic [11:0]  correlator_write_buffer,
  input  logic [31:0]  correlator_write_address,
  input  logic [511:0] correlator_write_data,

  input  logic [3:0]   detector_read_request,
  input  logic [11:0]  detector_read_buffer,
  input  logic [31:0]  detector_read_address,
  input  logic [3:0]   detector_write_request,
  input  logic [11:0]  detector_write_buffer,
  input  logic [31:0]  detector_write_address,
  input  logic [511:0] detector_write_data,

  output logic [511:0] read_data,
  output logic [3:0]   read_valid,

  input  logic         fill_half,

  input  logic         scan_enable
);

  localparam int MACROS = 24;
  localparam int SCRATCH = 4;

  logic reset_local;

  always_ff @(posedge clock) begin
    reset_local <= reset;
  end

  // lanes
  // Idle clients drive zeros, so the lanes take the three clients by OR.
  logic [3:0]   read_request;
  logic [11:0]  read_buffer;
  logic [31:0]  read_address;
  logic [3:0]   write_request;
  logic [11:0]  write_buffer;
  logic [31:0]  write_address;
  logic [511:0] write_data;

  assign read_request = fft_read_request | correlator_read_request | detector_read_request;
  assign read_buffer = fft_read_buffer | correlator_read_buffer | detector_read_buffer;
  assign read_address = fft_read_address | correlator_read_address | detector_read_address;
  assign write_request = fft_write_request | correlator_write_request | detector_write_request;
  assign write_buffer = fft_write_buffer | correlator_write_buffer | detector_write_buffer;
  assign write_address = fft_write_address | correlator_write_address | detector_write_address;
  assign write_data = fft_write_data | correlator_write_data | detector_write_data;

  // capture port bank map
  // The bank and macro decode of a capture write is registered before the pin registers take
  // the write, a cycle later than a lane write. Capture holds the word, half and data until its
  // next write, 48 cycles on, so the pin registers read them from capture's registers directly.
  logic [1:0] capture_bank;
  logic [7:0] capture_address;

  assign capture_bank = capture_write_word[9:8] + capture_write_word[7:6] + capture_write_word[5:4]
                      + capture_write_word[3:2] + capture_write_word[1:0];
  assign capture_address = capture_write_word[9:2];

  logic [SCRATCH*4-1:0] capture_pending;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      capture_pending <= '0;
    end else begin
      for (int i = 0; i < SCRATCH * 4; i++) begin
        capture_pending[i] <= capture_write && capture_write_half == 1'(i / 8) && capture_bank == 2'(i % 4);
      end
    end
  end

  // pin-side registers and macro clock gates
  // Macro i is lane i mod 4 of buffer select i / 4. Nothing lies between these registers and the
  // macro pins. Each macro has three clock gates of its own, beside its clock pin:
  //  - the SRAM gate passes the edges on which pin_enable is high, which are the edges on which
  //    the macro samples ce_in high, so an idle macro sees no edge;
  //  - the address gate clocks the address register on the cycle of any hit;
  //  - the data gate clocks the data register on the cycle of a write hit.
  // The address and data registers load on every edge that reaches them, so they need no
  // hold-value mux. pin_enable and pin_write stay on the core clock. scan_enable opens every gate
  // in shift, as for the engine gates, and pin_enable is 0 under reset, so reset stops the macros.
  logic [MACROS-1:0] read_hit;
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] capture_hit;
  logic [MACROS-1:0] address_load;
  logic [MACROS-1:0] data_load;
  logic [MACROS-1:0] pin_enable;
  logic [MACROS-1:0] pin_write;
  logic [MACROS-1:0] sram_clock;
  logic [MACROS-1:0] address_clock;
  logic [MACROS-1:0] data_clock;
  logic [MACROS-1:0][7:0]   pin_address;
  logic [MACROS-1:0][127:0] pin_data;
  logic [127:0]      macro_data [MACROS];

  assign capture_hit = {{(MACROS - SCRATCH * 4){1'b0}}, capture_pending};

  for (genvar i = 0; i < MACROS; i++) begin : g_pins
    localparam int BUFFER = i / 4;
    localparam int LANE = i % 4;

    assign read_hit[i] = read_request[LANE] && read_buffer[3*LANE +: 3] == 3'(BUFFER);
    assign write_hit[i] = write_request[LANE] && write_buffer[3*LANE +: 3] == 3'(BUFFER);
    assign address_load[i] = read_hit[i] | write_hit[i] | capture_hit[i];
    assign data_load[i] = write_hit[i] | capture_hit[i];

    always_ff @(posedge clock) begin
      if (reset_local) begin
        pin_enable[i] <= 1'b0;
        pin_write[i] <= 1'b0;
      end else begin
        pin_enable[i] <= address_load[i];
        pin_write[i] <= data_load[i];
      end
    end

    tae_clock_gate u_sram_gate (
      .clock      (clock),
      .enable     (pin_enable[i]),
      .test_enable(scan_enable),
      .gated_clock(sram_clock[i])
    );

    tae_clock_gate u_address_gate (
      .clock      (clock),
      .enable     (address_load[i]),
      .test_enable(scan_enable),
      .gated_clock(address_clock[i])
    );

    tae_clock_gate u_data_gate (
      .clock      (clock),
      .enable     (data_load[i]),
      .test_enable(scan_enable),
      .gated_clock(data_clock[i])
    );

    always_ff @(posedge address_clock[i]) begin
      if (capture_hit[i]) begin
        pin_address[i] <= capture_address;
      end else if (write_hit[i]) begin
        pin_address[i] <= write_address[8*LANE +: 8];
      end else begin
        pin_address[i] <= read_address[8*LANE +: 8];
      end
    end

    always_ff @(posedge data_clock[i]) begin
      if (capture_hit[i]) begin
        pin_data[i] <= BUFFER % 2 == 1 ? capture_write_data1 : capture_write_data0;
      end else begin
        pin_data[i] <= write_data[128*LANE +: 128];
      end
    end
  end

  // macros
  tae_sram u_capture_p0_a0_b0 (.clock(sram_clock[0]), .enable(pin_enable[0]), .write(pin_write[0]), .address(pin_address[0]), .write_data(pin_data[0]), .read_data(macro_data[0]));
  tae_sram u_capture_p0_a0_b1 (.clock(sram_clock[1]), .enable(pin_enable[1]), .write(pin_write[1]), .address(pin_address[1]), .write_data(pin_data[1]), .read_data(macro_data[1]));
  tae_sram u_capture_p0_a0_b2 (.clock(sram_clock[2]), .enable(pin_enable[2]), .write(pin_write[2]), .address(pin_address[2]), .write_data(pin_data[2]), .read_data(macro_data[2]));
  tae_sram u_capture_p0_a0_b3 (.clock(sram_clock[3]), .enable(pin_enable[3]), .write(pin_write[3]), .address(pin_address[3]), .write_data(pin_data[3]), .read_data(macro_data[3]));
  tae_sram u_capture_p0_a1_b0 (.clock(sram_clock[4]), .enable(pin_enable[4]), .write(pin_write[4]), .address(pin_address[4]), .write_data(pin_data[4]), .read_data(macro_data[4]));
  tae_sram u_capture_p0_a1_b1 (.clock(sram_clock[5]), .enable(pin_enable[5]), .write(pin_write[5]), .address(pin_address[5]), .write_data(pin_data[5]), .read_data(macro_data[5]));
  tae_sram u_capture_p0_a1_b2 (.clock(sram_clock[6]), .enable(pin_enable[6]), .write(pin_write[6]), .address(pin_address[6]), .write_data(pin_data[6]), .read_data(macro_data[6]));
  tae_sram u_capture_p0_a1_b3 (.clock(sram_clock[7]), .enable(pin_enable[7]), .write(pin_write[7]), .address(pin_address[7]), .write_data(pin_data[7]), .read_data(macro_data[7]));
  tae_sram u_capture_p1_a0_b0 (.clock(sram_clock[8]), .enable(pin_enable[8]), .write(pin_write[8]), .address(pin_address[8]), .write_data(pin_data[8]), .read_data(macro_data[8]));
  tae_sram u_capture_p1_a0_b1 (.clock(sram_clock[9]), .enable(pin_enable[9]), .write(pin_write[9]), .address(pin_address[9]), .write_data(pin_data[9]), .read_data(macro_data[9]));
  tae_sram u_capture_p1_a0_b2 (.clock(sram_clock[10]), .enable(pin_enable[10]), .write(pin_write[10]), .address(pin_address[10]), .write_data(pin_data[10]), .read_data(macro_data[10]));
  tae_sram u_capture_p1_a0_b3 (.clock(sram_clock[11]), .enable(pin_enable[11]), .write(pin_write[11]), .address(pin_address[11]), .write_data(pin_data[11]), .read_data(macro_data[11]));
  tae_sram u_capture_p1_a1_b0 (.clock(sram_clock[12]), .enable(pin_enable[12]), .write(pin_write[12]), .address(pin_address[12]), .write_data(pin_data[12]), .read_data(macro_data[12]));
  tae_sram u_capture_p1_a1_b1 (.clock(sram_clock[13]), .enable(pin_enable[13]), .write(pin_write[13]), .address(pin_address[13]), .write_data(pin_data[13]), .read_data(macro_data[13]));
  tae_sram u_capture_p1_a1_b2 (.clock(sram_clock[14]), .enable(pin_enable[14]), .write(pin_write[14]), .address(pin_address[14]), .write_data(pin_data[14]), .read_data(macro_data[14]));
  tae_sram u_capture_p1_a1_b3 (.clock(sram_clock[15]), .enable(pin_enable[15]), .write(pin_write[15]), .address(pin_address[15]), .write_data(pin_data[15]), .read_data(macro_data[15]));
  tae_sram u_scratch_b0 (.clock(sram_clock[16]), .enable(pin_enable[16]), .write(pin_write[16]), .address(pin_address[16]), .write_data(pin_data[16]), .read_data(macro_data[16]));
  tae_sram u_scratch_b1 (.clock(sram_clock[17]), .enable(pin_enable[17]), .write(pin_write[17]), .address(pin_address[17]), .write_data(pin_data[17]), .read_data(macro_data[17]));
  tae_sram u_scratch_b2 (.clock(sram_clock[18]), .enable(pin_enable[18]), .write(pin_write[18]), .address(pin_address[18]), .write_data(pin_data[18]), .read_data(macro_data[18]));
  tae_sram u_scratch_b3 (.clock(sram_clock[19]), .enable(pin_enable[19]), .write(pin_write[19]), .address(pin_address[19]), .write_data(pin_data[19]), .read_data(macro_data[19]));
  tae_sram u_estimate_0 (.clock(sram_clock[20]), .enable(pin_enable[20]), .write(pin_write[20]), .address(pin_address[20]), .write_data(pin_data[20]), .read_data(macro_data[20]));
  tae_sram u_estimate_1 (.clock(sram_clock[21]), .enable(pin_enable[21]), .write(pin_write[21]), .address(pin_address[21]), .write_data(pin_data[21]), .read_data(macro_data[21]));
  tae_sram u_estimate_2 (.clock(sram_clock[22]), .enable(pin_enable[22]), .write(pin_write[22]), .address(pin_address[22]), .write_data(pin_data[22]), .read_data(macro_data[22]));
  tae_sram u_estimate_3 (.clock(sram_clock[23]), .enable(pin_enable[23]), .write(pin_write[23]), .address(pin_address[23]), .write_data(pin_data[23]), .read_data(macro_data[23]));

  // buffer select and channel mouth
  // The select is one-hot and all zero without a read, so an idle lane reads zeros rather than
  // the undefined output of a macro that was not enabled.
  logic [5:0] select_pin [4];
  logic [5:0] select_read [4];
  logic [3:0] valid_pin;
  logic [3:0] valid_read;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    logic [5:0]   select;
    logic [127:0] lane_data;

    always_comb begin
      select = '0;
      if (read_request[b]) begin
        select[read_buffer[3*b +: 3]] = 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (reset_local) begin
        select_pin[b] <= '0;
        select_read[b] <= '0;
      end else begin
        select_pin[b] <= select;
        select_read[b] <= select_pin[b];
      end
    end

    always_comb begin
      lane_data = '0;
      for (int buffer = 0; buffer < 6; buffer++) begin
        lane_data |= {128{select_read[b][buffer]}} & macro_data[4*buffer + b];
      end
    end

    always_ff @(posedge clock) begin
      read_data[128*b +: 128] <= lane_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_local) begin
      valid_pin <= '0;
      valid_read <= '0;
      read_valid <= '0;
    end else begin
      valid_pin <= read_request;
      valid_read <= valid_pin;
      read_valid <= valid_read;
    end
  end

`ifndef SYNTHESIS
  // lane and macro checks
  // A fill runs from the capture write of word 0 to that of word 1023, and the half being filled
  // is fill_half. The flag lives here only for the check.
  logic filling;

  always_ff @(posedge clock) begin
    if (reset_local) begin
      filling <= 1'b0;
    end else if (capture_write) begin
      filling <= capture_write_word != 10'd1023;
    end
  end

  logic         capture_written;
  logic         capture_half_written;
  logic [9:0]   capture_word_written;
  logic [255:0] capture_data_written;

  always_ff @(posedge clock) begin
    capture_written <= capture_write && !reset_local;
    capture_half_written <= capture_write_half;
    capture_word_written <= capture_write_word;
    capture_data_written <= {capture_write_data1, capture_write_data0};
  end

  always @(posedge clock) begin
    if (!reset_local) begin
      assert (!capture_written || (capture_write_half == capture_half_written
              && capture_write_word == capture_word_written
              && {capture_write_data1, capture_write_data0} == capture_data_written))
        else $error("capture write fields changed in the cycle after the write");
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0({fft_read_request[b], correlator_read_request[b], detector_read_request[b]}))
          else $error("lane %0d: two clients read in one cycle", b);
        assert ($onehot0({fft_write_request[b], correlator_write_request[b], detector_write_request[b]}))
          else $error("lane %0d: two clients write in one cycle", b);
        assert (fft_read_request[b] || (fft_read_buffer[3*b +: 3] == '0 && fft_read_address[8*b +: 8] == '0))
          else $error("lane %0d: idle transform read fields not zero", b);
        assert (correlator_read_request[b]
                || (correlator_read_buffer[3*b +: 3] == '0 && correlator_read_address[8*b +: 8] == '0))
          else $error("lane %0d: idle correlator read fields not zero", b);
        assert (detector_read_request[b]
                || (detector_read_buffer[3*b +: 3] == '0 && detector_read_address[8*b +: 8] == '0))
          else $error("lane %0d: idle detector read fields not zero", b);
        assert (fft_write_request[b] || (fft_write_buffer[3*b +: 3] == '0
                && fft_write_address[8*b +: 8] == '0 && fft_write_data[128*b +: 128] == '0))
          else $error("lane %0d: idle transform write fields not zero", b);
        assert (correlator_write_request[b] || (correlator_write_buffer[3*b +: 3] == '0
                && correlator_write_address[8*b +: 8] == '0 && correlator_write_data[128*b +: 128] == '0))
          else $error("lane %0d: idle correlator write fields not zero", b);
        assert (detector_write_request[b] || (detector_write_buffer[3*b +: 3] == '0
                && detector_write_address[8*b +: 8] == '0 && detector_write_data[128*b +: 128] == '0))
          else $error("lane %0d: idle detector write fields not zero", b);
        assert (!(filling && read_request[b] && read_buffer[3*b+1 +: 2] == {1'b0, fill_half}))
          else $error("lane %0d: engine reads capture half %0d while it fills", b, fill_half);
        assert (!(filling && write_request[b] && write_buffer[3*b+1 +: 2] == {1'b0, fill_half}))
          else $error("lane %0d: engine writes capture half %0d while it fills", b, fill_half);
      end
      for (int i = 0; i < MACROS; i++) begin
        assert (!(read_hit[i] && (write_hit[i] || capture_hit[i])))
          else $error("macro %0d read and written in one cycle", i);
        assert (!(write_hit[i] && capture_hit[i]))
          else $error("macro %0d written by capture and an engine in one cycle", i);
      end
    end
  end
`endif

endmodule
