# Capture FIFO between dfe_clk and the core clock. Each bound limits the skew between the bits of one
# crossing to 600 ps of datapath, and the synchronizer or the FIFO protocol takes the place of the hold check.

# Gray write pointer, one bit changes a cycle
set write_gray [get_pins {u_capture.write_gray*/CLK}]
set write_gray_stage [get_pins {u_capture.u_write_pointer_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $write_gray -to $write_gray_stage
set_false_path -hold -from $write_gray -to $write_gray_stage

# Gray read pointer, one bit changes a cycle
set read_gray [get_pins {u_capture.read_gray*/CLK}]
set read_gray_stage [get_pins {u_capture.u_read_pointer_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $read_gray -to $read_gray_stage
set_false_path -hold -from $read_gray -to $read_gray_stage

# reset handshake levels of the dfe side
set dfe_handshake [get_pins {u_capture.dfe_request_reg*/CLK u_capture.dfe_ack_reg*/CLK}]
set dfe_handshake_stage [get_pins {u_capture.u_dfe_handshake_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $dfe_handshake -to $dfe_handshake_stage
set_false_path -hold -from $dfe_handshake -to $dfe_handshake_stage

# reset handshake levels of the core side
set core_handshake [get_pins {u_capture.core_request_reg*/CLK u_capture.core_ack_reg*/CLK}]
set core_handshake_stage [get_pins {u_capture.u_core_handshake_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $core_handshake -to $core_handshake_stage
set_false_path -hold -from $core_handshake -to $core_handshake_stage

# FIFO words, read only after the synchronized write pointer has passed them
set fifo_words [get_pins {u_capture.fifo_storage*/CLK}]
set read_words [get_pins {u_capture.read_word*/D u_capture.read_start*/D}]
set_max_delay 600 -ignore_clock_latency -from $fifo_words -to $read_words
set_false_path -hold -from $fifo_words -to $read_words
