# routed repair by the router's own command, which repairs on extracted wires, routes the changed
# nets again and undoes rounds that lose
# The few paths left after routing are short, so area is priced low. Hold repair pads only the
# ends under the margin: by default it also pads ends that meet the margin narrowly, which in
# release 1.0 put 2,146 buffers on about a thousand scan and SRAM input paths for 15 ends.
proc repair_routed {setup_margin hold_margin} {
  global platform_dir
  set_opt_config -area_per_period 20
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
}
