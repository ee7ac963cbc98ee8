# Register ring handshake between ring_clk and the core clock. Each bound limits the skew between the bits
# of one crossing to 600 ps of datapath, and the synchronizer or the handshake takes the place of the hold check.

# request toggle, ring reset level and reset acknowledge into the core
set ring_levels [get_pins {u_ring_node.request_toggle*/CLK u_ring_node.reset_local*/CLK u_ring_node.core_reset_ack*/CLK}]
set ring_levels_stage [get_pins {u_registers.u_ring_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $ring_levels -to $ring_levels_stage
set_false_path -hold -from $ring_levels -to $ring_levels_stage

# acknowledge toggle and core reset indication into the ring node
set core_levels [get_pins {u_registers.core_ack_toggle*/CLK u_registers.core_reset_indication*/CLK}]
set core_levels_stage [get_pins {u_ring_node.u_core_sync.stage1_reg*/D}]
set_max_delay 600 -ignore_clock_latency -from $core_levels -to $core_levels_stage
set_false_path -hold -from $core_levels -to $core_levels_stage

# request command, address and data, held from the toggle until the acknowledge returns
set ring_request [get_pins {u_ring_node.command*/CLK u_ring_node.address*/CLK u_ring_node.data*/CLK}]
set core_access [get_pins {u_registers.access_write*/D u_registers.access_error*/D u_registers.access_address*/D u_registers.access_data*/D}]
set_max_delay 600 -ignore_clock_latency -from $ring_request -to $core_access
set_false_path -hold -from $ring_request -to $core_access

# response status and read data, held from the acknowledge until the next request
set core_response [get_pins {u_registers.core_status*/CLK u_registers.core_read_data*/CLK}]
set ring_response [get_pins {u_ring_node.response*/D}]
set_max_delay 600 -ignore_clock_latency -from $core_response -to $ring_response
set_false_path -hold -from $core_response -to $ring_response
