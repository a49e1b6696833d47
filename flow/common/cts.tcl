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

if {[info exists cts_tree_script]} {
  # A level with its own tree plan builds it in its own script.
  source $cts_tree_script
} else {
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
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
backend_keep_clock_cells
backend_read_constraints
detailed_placement
backend_parasitics placement
backend_report_clocks cts_tree
backend_report_timing cts_tree

# ----------------------------------------------------------------------
# Inverters behind scan flop outputs
# ----------------------------------------------------------------------
# The scan flops have only QN, so each Q is an INVx1 beside its flop.
# The input registers sit at the south edge next to their pins, and
# their Q nets run up to 50 um to the sign tests in the middle of the
# tile. Each such inverter is sized for its net's extent before repair.
set sized_inverters 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set flop_output [[$inst findITerm QN] getNet]
  if {$flop_output eq "NULL"} {
    continue
  }
  foreach iterm [$flop_output getITerms] {
    set inverter [$iterm getInst]
    set master   [[$inverter getMaster] getName]
    # A level's tree script may keep an inverter from repair (the top's
    # divider path to the clock multiplexer).
    if {[$inverter isDoNotTouch]} {
      continue
    }
    if {![regexp {^INVx1_ASAP7_75t_(\w+)$} $master -> vt_tag] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set extent [[[$inverter findITerm Y] getNet] getTermBBox]
    set length [expr {([$extent dx] + [$extent dy]) / double($dbu)}]
    if {$length >= $cts_long_q_net} {
      replace_cell [get_cells [$inverter getName]] INVx3_ASAP7_75t_$vt_tag
      incr sized_inverters
    } elseif {$length >= $cts_long_q_net / 2} {
      replace_cell [get_cells [$inverter getName]] INVx2_ASAP7_75t_$vt_tag
      incr sized_inverters
    }
  }
}
puts "QN inverters sized up: $sized_inverters"
backend_parasitics placement

# Further modes for the repair
backend_modes_begin

# A level whose tree was balanced on a global route repairs on one too:
# the placement estimate of the top's long clock wires put its column
# registers 40 to 120 ps after the front end's, which the global route
# did not, and the repair buffered thousands of data paths for that
# (run C18).
#
# The built tree is saved before repair, so that its hold can be read
# without the repair's buffers.
flow_write_db cts_tree
if {[info exists cts_repair_on_global_route] && $cts_repair_on_global_route} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set route_args {}
  if {[info exists cts_balance_resistance_aware] && $cts_balance_resistance_aware} {
    lappend route_args -resistance_aware
  }
  global_route -allow_congestion -congestion_iterations $cts_balance_route_iterations {*}$route_args
  backend_parasitics global_route_spef
}

# ----------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------
# A level may bound the repairs, as at the global route stage.
set cts_setup_args {}
if {[info exists cts_setup_max_iterations]} {
  set cts_setup_args [list -max_iterations $cts_setup_max_iterations]
}
set cts_hold_args {}
if {[info exists cts_hold_max_iterations]} {
  set cts_hold_args [list -max_iterations $cts_hold_max_iterations]
}

backend_hold_skip_begin
repair_design
if {[info exists place_setup_case]} {
  # Setup as func mode times it, then hold with the inputs free, so that
  # the shift paths are repaired for hold too.
  foreach {port value} $place_setup_case {
    set_case_analysis $value [get_ports $port]
  }
  if {![info exists cts_repair_setup] || $cts_repair_setup} {
    repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 {*}$cts_setup_args -verbose
  }
  foreach {port value} $place_setup_case {
    unset_case_analysis [get_ports $port]
  }
  backend_hold_cells_begin
  repair_timing -hold -hold_margin $repair_hold_margin {*}$cts_hold_args -verbose
  backend_hold_cells_end
} else {
  repair_timing -setup -hold \
    -setup_margin $repair_setup_margin \
    -hold_margin  $repair_hold_margin \
    -repair_tns 100 \
    -verbose
}

backend_hold_skip_end

# ----------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
backend_parasitics placement

# Clock cells that the repair put in, such as buffers on the entry net
backend_keep_clock_cells
flow_check_constraints
flow_write_db cts

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
backend_report_clocks cts
backend_report_timing cts
