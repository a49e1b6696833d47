# ----------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its parasitics, antennas
# ----------------------------------------------------------------------
source flow/common/flow.tcl
source flow/common/backend.tcl
backend_read_kit
read_db $build/cts.odb
backend_read_constraints
flow_dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Legalisation after repair. Repair places a long wire's buffers along its
# Steiner tree, which at the top can cross a tile, farther from a row than
# the legaliser's default reach; a level sets a larger reach in um.
set route_placement_args {}
if {[info exists route_max_displacement]} {
  set route_placement_args [list -max_displacement $route_max_displacement]
}

# Rip-up and reroute rounds of each global route, unless the level sets
# them: the router's own default.
if {![info exists global_route_iterations]} {
  set global_route_iterations 50
}

# Layer assignment by resistance for the nets with the least slack, where
# the level asks for it.
set route_layer_args {}
if {[info exists global_route_resistance_aware] && $global_route_resistance_aware} {
  lappend route_layer_args -resistance_aware
}

# Setup and hold repair run until no endpoint fails, unless the level
# bounds their iterations; what is left then goes on to the change stage
# and sign-off.
set route_setup_args {}
if {[info exists global_route_setup_max_iterations]} {
  set route_setup_args [list -max_iterations $global_route_setup_max_iterations]
}
set route_hold_args {}
if {[info exists global_route_hold_max_iterations]} {
  set route_hold_args [list -max_iterations $global_route_hold_max_iterations]
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
# Overflow is allowed here so that the congestion map and the layer
# table are written; the stage then fails on it below.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $global_route_iterations {*}$route_layer_args \
  -congestion_report_file $build/reports/global_route_congestion.rpt
set route_log [utl::teeStringEnd]

backend_report_congestion global_route_initial $route_log
backend_parasitics global_routing
backend_report_timing global_route_initial

# ----------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------
repair_design
if {[info exists global_route_repair_parasitics] && $global_route_repair_parasitics eq "global_route_spef"} {
  # A repair on SPEF does not tell the router of the nets that it makes,
  # and once an incremental route had run in the session, legalisation
  # after that repair stopped with a segmentation fault in the router's
  # callback (runs P26 and P27). Such a level routes again whole.
  detailed_placement {*}$route_placement_args
  global_route -allow_congestion -congestion_iterations $global_route_iterations {*}$route_layer_args
} else {
  global_route -start_incremental
  detailed_placement {*}$route_placement_args
  global_route -end_incremental -allow_congestion -congestion_iterations $global_route_iterations {*}$route_layer_args
}

# A level may repair on the global route's parasitics kept as SPEF
# (backend_parasitics global_route_spef), which estimates only the nets
# that the repair changes.
if {[info exists global_route_repair_parasitics]} {
  backend_parasitics $global_route_repair_parasitics
} else {
  backend_parasitics global_routing
}
backend_hold_skip_begin
if {[info exists place_setup_case]} {
  # Setup as func mode times it, then hold with the inputs free, so that
  # the shift paths are repaired for hold too (as in the tree stage).
  foreach {port value} $place_setup_case {
    set_case_analysis $value [get_ports $port]
  }
  repair_timing -setup -setup_margin $route_repair_setup_margin \
    -repair_tns 100 {*}$route_setup_args -verbose
  foreach {port value} $place_setup_case {
    unset_case_analysis [get_ports $port]
  }
  # The further modes join for hold. The parasitics stay as the setup
  # repair left them: its new nets are not in the route.
  backend_modes_begin 0
  backend_hold_cells_begin
  repair_timing -hold -hold_margin $route_repair_hold_margin -repair_tns 100 \
    {*}$route_hold_args -verbose
  backend_hold_cells_end
} else {
  backend_modes_begin 0
  repair_timing -setup -hold -setup_margin $route_repair_setup_margin \
    -hold_margin $route_repair_hold_margin -repair_tns 100 {*}$route_hold_args -verbose
}
backend_hold_skip_end
if {$::backend_parasitics eq "global_route_spef"} {
  # The legal placement is routed again whole below.
  detailed_placement {*}$route_placement_args
} else {
  global_route -start_incremental
  detailed_placement {*}$route_placement_args
  global_route -end_incremental -allow_congestion -congestion_iterations $global_route_iterations {*}$route_layer_args
}
check_placement -verbose

# The incremental runs print no layer table, and a full route of the
# tile takes seconds, so the repaired placement is routed again whole. A
# level may give this last route more rip-up rounds.
if {![info exists global_route_final_iterations]} {
  set global_route_final_iterations $global_route_iterations
}
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $global_route_final_iterations {*}$route_layer_args \
  -congestion_report_file $build/reports/global_route_congestion.rpt
set route_log [utl::teeStringEnd]

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and its library has no
# diode cell, so there is nothing to repair: repair_antennas without a
# diode also drops the global route (EST-0005 after it). The check must
# find nothing, and a violation stops the stage.
check_antennas -report_file $build/reports/global_route_antennas.txt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations != 0} {
  error "global_route: $antenna_violations antenna violations"
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
backend_parasitics global_routing
set overflow [backend_report_congestion global_route $route_log]
backend_report_clocks global_route
backend_report_timing global_route

# A level may pass a known overflow on to detailed routing, which then
# has to clear it; its configuration gives the limit and the reason.
if {$overflow > $global_route_overflow_limit} {
  flow_write_db global_route_overflow
  error "global_route: total overflow $overflow, limit $global_route_overflow_limit"
}
if {$overflow > 0} {
  puts "global_route: total overflow $overflow passed on to detailed routing (limit $global_route_overflow_limit)"
}
flow_check_constraints
flow_write_db global_route
