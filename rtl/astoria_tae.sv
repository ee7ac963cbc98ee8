// The number of butterfly units is 1 unless the design file of a derivative defines
// BUTTERFLY_UNITS, which then sets it for synthesis, the layout and every simulation alike.
module astoria_tae #(
`ifdef BUTTERFLY_UNITS
  parameter int         BUTTERFLY_UNITS = `BUTTERFLY_UNITS,
`else
  parameter int         BUTTERFLY_UNITS = 1,
`endif
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic [63:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_symbol_start,

  output logic [63:0] timing_word,
  output logic        timing_valid,
  input  logic        timing_ready,
  input  logic        slot_strobe,

  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,

  input  logic        clk_hi,
  input  logic        clk_lo,
  input  logic        dfe_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        core_reset_n,
  input  logic        dfe_reset_n,
  input  logic        ring_reset_n,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic              core_clock;
  logic              dfe_clock;
  logic              ring_clock;
  logic              core_reset;
  logic              dfe_reset;
  logic              ring_reset;
  logic              fft_clock;
  logic              correlator_clock;
  logic              detector_clock;
  logic              mux_select;
  logic              select_active;
  logic              fft_clock_enable;
  logic              correlator_clock_enable;
  logic              detector_clock_enable;

  // configuration and status
  logic              enable;
  logic              clock_select;
  logic [13:0]       reference_mask;
  logic [9:0]        sequence_id;
  logic [7:0]        slots_per_frame;
  logic [7:0]        slot_number_write_value;
  logic              slot_number_write;
  logic [7:0]        threshold;
  logic [7:0]        window;
  logic [3:0]        timing_gain;
  logic [3:0]        frequency_gain;
  logic [14*9-1:0]   prefix_lengths;
  logic [23:0]       timing_write_value;
  logic              timing_write;
  logic [23:0]       frequency_write_value;
  logic              frequency_write;
  logic [15:0]       skipped_count;
  logic [7:0]        processed_count;
  logic [7:0]        replaced_count;
  logic [15:0]       symbol_cycles;
  logic [7:0]        slot_number;
  logic [23:0]       timing_state;
  logic [23:0]       frequency_state;
  logic [23:0]       last_delay;
  logic [23:0]       last_error;

  // ring handshake
  logic              ring_request_toggle;
  logic [1:0]        ring_command;
  logic [7:0]        ring_address;
  logic [31:0]       ring_data;
  logic              ring_in_reset;
  logic              core_ack_toggle;
  logic [1:0]        core_status;
  logic [31:0]       core_read_data;
  logic              core_reset_indication;
  logic              ring_reset_ack;

  // capture
  logic              slot_start;
  logic              half_release;
  logic [1:0]        half_stale;
  logic [1:0][8:0]   half_prefix;
  logic              half_release_index;
  logic              capture_write;
  logic              capture_write_half;
  logic [9:0]        capture_write_word;
  logic [127:0]      capture_write_data0;
  logic [127:0]      capture_write_data1;
  logic              symbol_ready;
  logic              symbol_half;
  logic [7:0]        symbol_slot;
  logic [3:0]        symbol_index;
  logic [16:0]       symbol_or0;
  logic [16:0]       symbol_or1;
  logic              reference_decided;
  logic              decided_kept;
  logic              decided_last;
  logic [7:0]        decided_slot;
  logic [3:0]        decided_index;
  logic              decided_first;
  logic              symbol_first;

  // engine commands
  logic              fft_start;
  logic              fft_inverse;
  logic              fft_half;
  logic              fft_antenna;
  logic [16:0]       fft_input_or;
  logic              fft_done;
  logic [4:0]        fft_exponent;
  logic              correlator_start;
  logic              correlator_phase_pass;
  logic              correlator_half;
  logic              correlator_antenna;
  logic [1:0]        correlator_shift;
  logic [7:0]        correlator_slot;
  logic [3:0]        correlator_symbol;
  logic              correlator_accumulate;
  logic              correlator_done;
  logic [16:0]       correlator_output_or;
  logic [47:0]       correlator_phase_re;
  logic [47:0]       correlator_phase_im;
  logic              detector_start;
  logic              detector_done;
  logic [31:0]       peak_power;
  logic [10:0]       peak_index;
  logic [10:0]       first_path;
  logic [6:0]        fraction;
  logic              angle_start;
  logic [48:0]       angle_re;
  logic [48:0]       angle_im;
  logic              angle_done;
  logic [15:0]       angle;

  // buffer lanes
  logic [3:0]        fft_read_request;
  logic [11:0]       fft_read_buffer;
  logic [31:0]       fft_read_address;
  logic [3:0]        fft_write_request;
  logic [11:0]       fft_write_buffer;
  logic [31:0]       fft_write_address;
  logic [511:0]      fft_write_data;
  logic [3:0]        correlator_read_request;
  logic [11:0]       correlator_read_buffer;
  logic [31:0]       correlator_read_address;
  logic [3:0]        correlator_write_request;
  logic [11:0]       correlator_write_buffer;
  logic [31:0]       correlator_write_address;
  logic [511:0]      correlator_write_data;
  logic [3:0]        detector_read_request;
  logic [11:0]       detector_read_buffer;
  logic [31:0]       detector_read_address;
  logic [3:0]        detector_write_request;
  logic [11:0]       detector_write_buffer;
  logic [31:0]       detector_write_address;
  logic [511:0]      detector_write_data;
  logic [511:0]      read_data;
  logic [3:0]        read_valid;

  // clock roots
  tae_clock_mux u_core_clock (
    .clk_hi       (clk_hi),
    .clk_lo       (clk_lo),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .reset_n      (core_reset_n),
    .select       (mux_select),
    .core_clock   (core_clock),
    .select_active(select_active)
  );

  tae_test_clock_mux u_dfe_clock (
    .clock    (dfe_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clock_out(dfe_clock)
  );

  tae_test_clock_mux u_ring_clock (
    .clock    (ring_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clock_out(ring_clock)
  );

  // reset synchronizers
  tae_reset_sync u_core_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .scan_mode(scan_mode),
    .reset    (core_reset)
  );

  tae_reset_sync u_dfe_reset_sync (
    .clock    (dfe_clock),
    .reset_n  (dfe_reset_n),
    .scan_mode(scan_mode),
    .reset    (dfe_reset)
  );

  tae_reset_sync u_ring_reset_sync (
    .clock    (ring_clock),
    .reset_n  (ring_reset_n),
    .scan_mode(scan_mode),
    .reset    (ring_reset)
  );

  // engine clock gates
  tae_clock_gate u_fft_clock_gate (
    .clock      (core_clock),
    .enable     (fft_clock_enable),
    .test_enable(scan_enable),
    .gated_clock(fft_clock)
  );

  tae_clock_gate u_correlator_clock_gate (
    .clock      (core_clock),
    .enable     (correlator_clock_enable),
    .test_enable(scan_enable),
    .gated_clock(correlator_clock)
  );

  tae_clock_gate u_detector_clock_gate (
    .clock      (core_clock),
    .enable     (detector_clock_enable),
    .test_enable(scan_enable),
    .gated_clock(detector_clock)
  );

  // capture
  tae_capture u_capture (
    .dfe_clock          (dfe_clock),
    .dfe_reset          (dfe_reset),
    .sample_data        (sample_data),
    .sample_valid       (sample_valid),
    .sample_symbol_start(sample_symbol_start),
    .clock              (core_clock),
    .reset              (core_reset),
    .enable             (enable),
    .reference_mask     (reference_mask),
    .prefix_lengths     (prefix_lengths),
    .slot_start         (slot_start),
    .slot_number        (slot_number),
    .capture_write      (capture_write),
    .capture_write_half (capture_write_half),
    .capture_write_word (capture_write_word),
    .capture_write_data0(capture_write_data0),
    .capture_write_data1(capture_write_data1),
    .symbol_ready       (symbol_ready),
    .symbol_half        (symbol_half),
    .symbol_slot        (symbol_slot),
    .symbol_index       (symbol_index),
    .symbol_or0         (symbol_or0),
    .symbol_or1         (symbol_or1),
    .symbol_first       (symbol_first),
    .reference_decided  (reference_decided),
    .decided_kept       (decided_kept),
    .decided_last       (decided_last),
    .decided_slot       (decided_slot),
    .decided_index      (decided_index),
    .decided_first      (decided_first),
    .half_release       (half_release),
    .half_release_index (half_release_index),
    .mux_select         (mux_select),
    .half_stale         (half_stale),
    .half_prefix        (half_prefix),
    .skipped_count      (skipped_count)
  );

  // buffers
  tae_buffers u_buffers (
    .clock                   (core_clock),
    .reset                   (core_reset),
    .capture_write           (capture_write),
    .capture_write_half      (capture_write_half),
    .capture_write_word      (capture_write_word),
    .capture_write_data0     (capture_write_data0),
    .capture_write_data1     (capture_write_data1),
    .fft_read_request        (fft_read_request),
    .fft_read_buffer         (fft_read_buffer),
    .fft_read_address        (fft_read_address),
    .fft_write_request       (fft_write_request),
    .fft_write_buffer        (fft_write_buffer),
    .fft_write_address       (fft_write_address),
    .fft_write_data          (fft_write_data),
    .correlator_read_request (correlator_read_request),
    .correlator_read_buffer  (correlator_read_buffer),
    .correlator_read_address (correlator_read_address),
    .correlator_write_request(correlator_write_request),
    .correlator_write_buffer (correlator_write_buffer),
    .correlator_write_address(correlator_write_address),
    .correlator_write_data   (correlator_write_data),
    .detector_read_request   (detector_read_request),
    .detector_read_buffer    (detector_read_buffer),
    .detector_read_address   (detector_read_address),
    .detector_write_request  (detector_write_request),
    .detector_write_buffer   (detector_write_buffer),
    .detector_write_address  (detector_write_address),
    .detector_write_data     (detector_write_data),
    .read_data               (read_data),
    .read_valid              (read_valid),
    .fill_half               (capture_write_half),
    .scan_enable             (scan_enable)
  );

  // engines
  tae_fft #(
    .BUTTERFLY_UNITS(BUTTERFLY_UNITS)
  ) u_fft (
    .clock            (fft_clock),
    .reset            (core_reset),
    .start            (fft_start),
    .inverse          (fft_inverse),
    .half             (fft_half),
    .antenna          (fft_antenna),
    .input_or         (fft_input_or),
    .done             (fft_done),
    .exponent         (fft_exponent),
    .fft_read_request (fft_read_request),
    .fft_read_buffer  (fft_read_buffer),
    .fft_read_address (fft_read_address),
    .fft_write_request(fft_write_request),
    .fft_write_buffer (fft_write_buffer),
    .fft_write_address(fft_write_address),
    .fft_write_data   (fft_write_data),
    .read_data        (read_data),
    .read_valid       (read_valid)
  );

  tae_correlator u_correlator (
    .clock                   (correlator_clock),
    .reset                   (core_reset),
    .start                   (correlator_start),
    .phase_pass              (correlator_phase_pass),
    .half                    (correlator_half),
    .antenna                 (correlator_antenna),
    .shift                   (correlator_shift),
    .slot_number             (correlator_slot),
    .symbol_index            (correlator_symbol),
    .sequence_id             (sequence_id),
    .accumulate              (correlator_accumulate),
    .done                    (correlator_done),
    .output_or               (correlator_output_or),
    .phase_sum_re            (correlator_phase_re),
    .phase_sum_im            (correlator_phase_im),
    .correlator_read_request (correlator_read_request),
    .correlator_read_buffer  (correlator_read_buffer),
    .correlator_read_address (correlator_read_address),
    .correlator_write_request(correlator_write_request),
    .correlator_write_buffer (correlator_write_buffer),
    .correlator_write_address(correlator_write_address),
    .correlator_write_data   (correlator_write_data),
    .read_data               (read_data),
    .read_valid              (read_valid)
  );

  tae_detector u_detector (
    .clock                 (detector_clock),
    .reset                 (core_reset),
    .start                 (detector_start),
    .threshold             (threshold),
    .window                (window),
    .done                  (detector_done),
    .peak_power            (peak_power),
    .peak_index            (peak_index),
    .first_path            (first_path),
    .fraction              (fraction),
    .angle_start           (angle_start),
    .angle_re              (angle_re),
    .angle_im              (angle_im),
    .angle_done            (angle_done),
    .angle                 (angle),
    .detector_read_request (detector_read_request),
    .detector_read_buffer  (detector_read_buffer),
    .detector_read_address (detector_read_address),
    .detector_write_request(detector_write_request),
    .detector_write_buffer (detector_write_buffer),
    .detector_write_address(detector_write_address),
    .detector_write_data   (detector_write_data),
    .read_data             (read_data),
    .read_valid            (read_valid)
  );

  // sequencer
  tae_sequencer u_sequencer (
    .clock                  (core_clock),
    .reset                  (core_reset),
    .slot_strobe            (slot_strobe),
    .timing_ready           (timing_ready),
    .scan_enable            (scan_enable),
    .timing_word            (timing_word),
    .timing_valid           (timing_valid),
    .enable                 (enable),
    .clock_select           (clock_select),
    .slot_number_write_value(slot_number_write_value),
    .slot_number_write      (slot_number_write),
    .slots_per_frame        (slots_per_frame),
    .sequence_id            (sequence_id),
    .threshold              (threshold),
    .window                 (window),
    .timing_gain            (timing_gain),
    .frequency_gain         (frequency_gain),
    .reference_mask         (reference_mask),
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
    .half_stale             (half_stale),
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
    .peak_index             (peak_index),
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

  // register ring
  tae_ring_node #(
    .NODE(RING_NODE)
  ) u_ring_node (
    .clock                (ring_clock),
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
    .clock                  (core_clock),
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
    .enable                 (enable),
    .clock_select           (clock_select),
    .reference_mask         (reference_mask),
    .sequence_id            (sequence_id),
    .slots_per_frame        (slots_per_frame),
    .slot_number_write_value(slot_number_write_value),
    .slot_number_write      (slot_number_write),
    .threshold              (threshold),
    .window                 (window),
    .timing_gain            (timing_gain),
    .frequency_gain         (frequency_gain),
    .prefix_lengths         (prefix_lengths),
    .timing_write_value     (timing_write_value),
    .timing_write           (timing_write),
    .frequency_write_value  (frequency_write_value),
    .frequency_write        (frequency_write),
    .skipped_count          (skipped_count),
    .processed_count        (processed_count),
    .replaced_count         (replaced_count),
    .symbol_cycles          (symbol_cycles),
    .slot_number            (slot_number),
    .timing_state           (timing_state),
    .frequency_state        (frequency_state),
    .last_delay             (last_delay),
    .last_error             (last_error)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
