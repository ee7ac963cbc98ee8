create_clock -name clk_hi -period 678 [get_ports clk_hi]
create_clock -name clk_lo -period 1356 [get_ports clk_lo]
create_clock -name dfe_clk -period 8138 [get_ports dfe_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
