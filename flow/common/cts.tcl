# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, post-tree repair at both corners
# ----------------------------------------------------------------------
source flow/common/flow.tcl
source flow/common/backend.tcl
backend_read_kit
read_db $build/place.odb
flow_read_constraints
flow_dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_min_layer-$route_max_layer
set_wire_rc -clock -layer $cts_wire_layer
backend_parasitics placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tree_buffer [kit_cell $cts_buffer $cts_vt]

# ----------------------------------------------------------------------
# Clock entry buffer
# ----------------------------------------------------------------------
# The tree's root sits in the middle of its sinks, and the port's driver
# (BUFx2 in the SDC) would carry the wire to it, 45 ps at the slow
# corner. A tree buffer at the pin takes that wire instead.
set core     [$block getCoreArea]
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_x  [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set entry_y  [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell $tree_buffer -net clk -location [list $entry_x $entry_y] \
  -buffer_name clock_entry -net_name clock_entry

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $tree_buffer \
  -root_buf $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -repair_clock_nets

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
backend_read_constraints
detailed_placement
backend_parasitics placement
backend_report_clocks cts_tree
backend_report_timing cts_tree

# ----------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------
repair_design
repair_timing -setup -hold \
  -setup_margin $repair_setup_margin \
  -hold_margin  $repair_hold_margin \
  -repair_tns 100 \
  -verbose

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
backend_parasitics placement

flow_check_constraints
flow_write_db cts

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
backend_report_clocks cts
backend_report_timing cts
