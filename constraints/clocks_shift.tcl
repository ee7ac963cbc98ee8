create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the clock mux's own registers
create_clock -name clk_hi -period 678 [get_ports clk_hi]
create_clock -name clk_lo -period 1356 [get_ports clk_lo]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
