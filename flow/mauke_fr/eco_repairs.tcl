# ----------------------------------------------------------------------
# eco_repairs.tcl
# Top repairs of the change stage
# ----------------------------------------------------------------------

source flow/mauke_fr/eco_hold_buffers.tcl

# ----------------------------------------------------------------------
# test_mode fanout
# ----------------------------------------------------------------------
# Both modes hold test_mode by case analysis, so the repairs of the
# earlier stages saw a constant net and left its fanout unbuffered (17.0
# ns slew at SS in run R02). The tiles' pins hang on a tree of their own
# from the port (clock_tree.tcl). The net behind the port buffer, which
# reaches the clock gates' test enables, is repaired alone here with the
# case analysis lifted, then the functional value is set again.
set test_mode_port_net [get_nets test_mode]
set test_mode_net      $test_mode_port_net
foreach load [get_pins -of_objects $test_mode_port_net -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  if {[string match test_mode_tree_* [get_name $cell]]} {
    continue
  }
  if {[string match BUF* [get_property $cell ref_name]]} {
    set test_mode_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
puts "eco: test_mode repaired on [get_full_name $test_mode_net],\
  [llength [get_pins -of_objects $test_mode_net]] pins"

unset_case_analysis [get_ports test_mode]
rsz::repair_net_cmd $test_mode_net 0 0 0
set_case_analysis 0 [get_ports test_mode]
