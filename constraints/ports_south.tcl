# The reset ports are asynchronous. Each is bounded to the asynchronous pins of its synchronizer (and, for
# the core, of the clock mux's own enable registers), and its release is retimed there, so it has no hold check.
set core_reset_pins [get_pins {u_core_reset_sync.stage*_reg*/RESETN u_core_clock.high_enable_reg*/SETN u_core_clock.low_enable_reg*/RESETN}]
set_max_delay 600 -ignore_clock_latency -from [get_ports core_reset_n] -to $core_reset_pins
set_false_path -hold -from [get_ports core_reset_n] -to $core_reset_pins

# dfe reset port, released through its synchronizer
set dfe_reset_pins [get_pins {u_dfe_reset_sync.stage*_reg*/RESETN}]
set_max_delay 600 -ignore_clock_latency -from [get_ports dfe_reset_n] -to $dfe_reset_pins
set_false_path -hold -from [get_ports dfe_reset_n] -to $dfe_reset_pins

# ring reset port, released through its synchronizer
set ring_reset_pins [get_pins {u_ring_reset_sync.stage*_reg*/RESETN}]
set_max_delay 600 -ignore_clock_latency -from [get_ports ring_reset_n] -to $ring_reset_pins
set_false_path -hold -from [get_ports ring_reset_n] -to $ring_reset_pins
