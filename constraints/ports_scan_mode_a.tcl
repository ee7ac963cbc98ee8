source /opt/signoff/sdc.tcl

# In the functional modes the tester leaves scan_in idle and does not read scan_out. Each port still
# meets the timing checks of the scan input and of the last flop of its chain, so it gets a loose
# budget of 100 ps on the clock of its chain's domain, the wire to the top level's test logic:
# chains 0 to 13 are in the core, chain 14 in the dfe domain and chain 15 in the ring domain, as the
# scan stitch builds them and the floorplan check holds them.
set domain_clocks [dict create 14 dfe_clk 15 ring_clk]
for {set chain 0} {$chain < 16} {incr chain} {
  set clock clk_hi
  if {[dict exists $domain_clocks $chain]} {
    set clock [dict get $domain_clocks $chain]
  }
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
}
