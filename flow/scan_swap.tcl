# scan flops
# Every DFFHQN becomes the SDFH of the same drive, except the clock mux's own registers and the
# reset synchronizers. Until the chains are stitched, each scan input takes the flop's own output,
# so that no input floats, and every scan enable takes the scan_enable port.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm scan_enable] getNet]
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set is_exempt 0
  foreach pattern $scan_exempt_patterns {
    if {[string match $pattern $name]} {
      set is_exempt 1
    }
  }
  if {$is_exempt} {
    incr exempt
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL" || $twin eq ""} {
    error "scan_swap: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.swapped"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $exempt left as they are"
