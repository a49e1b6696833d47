# ----------------------------------------------------------------------
# place.tcl
# Repair, detailed placement and placement reports
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_db $build/global_place.odb
flow_read_constraints
flow_dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
set primary_vt [lindex $design_vt 0]
set port_buffer [kit_cell BUFx2 $primary_vt]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over inputs held by case analysis, and
# insert_buffer needs the names given to it.
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name eq "clk"} {
    continue
  }
  set net   [[ord::get_db_block] findNet $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name input_$name -net_name ${name}_buffered
}

# ----------------------------------------------------------------------
# Repair at the slow corner
# ----------------------------------------------------------------------
repair_design

# A level may hold inputs at the values of its functional mode for the
# setup repair and the setup reports, as sign-off's func mode does.
if {[info exists place_setup_case]} {
  foreach {port value} $place_setup_case {
    set_case_analysis $value [get_ports $port]
  }
}
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

flow_check_constraints
flow_write_db place

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_worst_slack -max -digits 1 > $build/reports/place_wns.txt
report_tns -digits 1 >> $build/reports/place_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_paths.txt
if {[info exists place_setup_case]} {
  foreach {port value} $place_setup_case {
    unset_case_analysis [get_ports $port]
  }
}
report_worst_slack -min -digits 1 >> $build/reports/place_wns.txt
utl::redirectFileBegin $build/reports/place_area.txt
report_design_area
utl::redirectFileEnd

set cells  0
set slvt   0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
  dict incr masters [regsub {x[0-9p]+[a-z]*_ASAP7_75t_} $master {_}]
}
set report [open $build/reports/place_cells.txt w]
puts $report [format "%-24s %8d" "cells without taps" $cells]
puts $report [format "%-24s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
dict for {family count} [lsort -stride 2 -index 0 $masters] {
  puts $report [format "  %-22s %8d" $family $count]
}
close $report

flow_layout_image place

foreach file {place_wns place_area place_cells} {
  puts [exec cat $build/reports/$file.txt]
}
