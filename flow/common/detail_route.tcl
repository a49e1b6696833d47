# ----------------------------------------------------------------------
# detail_route.tcl
# Fill, detailed route and its checks
# ----------------------------------------------------------------------
source flow/common/flow.tcl
source flow/common/backend.tcl
backend_read_kit
read_db $build/global_route.odb
backend_read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_min_layer-$route_max_layer
if {![grt::have_routes]} {
  error "detail_route: global_route.odb holds no global route"
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# Decap cells carry M1 shapes of their own, and added after routing they
# can break spacing to the router's wires, so every row is filled here.
# Each gap takes fill of its neighbors' threshold voltage, so every Vt
# in use needs its own fill cells.
set fill_cells {}
foreach vt $design_vt {
  lappend fill_cells {*}[lmap cell $finish_fill_cells {kit_cell $cell $vt}]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# The router also writes its violations after every iteration, as
# detail_route_drc.rpt-N.rpt, so that a long route can be read while it
# runs (R05's ran 7 h with nothing to read until the end).
set drc_report $build/reports/detail_route_drc.rpt
file delete $drc_report {*}[glob -nocomplain $drc_report-*.rpt]
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iteration \
  -verbose 1

if {![file exists $drc_report]} {
  error "detail_route: the router wrote no violation report"
}
set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]

check_antennas -report_file $build/reports/detail_route_antennas.txt
set antenna_violations [ant::antenna_violation_count]

set report [open $build/reports/detail_route_checks.txt w]
puts $report [format "%-24s %8d" "router violations" $drc_count]
puts $report [format "%-24s %8d" "antenna violations" $antenna_violations]
close $report
puts [exec cat $build/reports/detail_route_checks.txt]

if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}
# A few router violations go on to the change stage, which moves the
# cells whose pins they touch and routes their nets again. The tile's
# rebuild kept one M3 short between a scan input and a supply via pad from
# iteration 21 on, and routing that net again from its guides did not
# clear it.
# A level may pass antenna violations on too, for the change stage and
# sign-off to count; none by default.
if {![info exists route_antennas_to_eco]} {
  set route_antennas_to_eco 0
}
if {$drc_count > $route_violations_to_eco || $antenna_violations > $route_antennas_to_eco} {
  flow_write_db route_violations
  error "detail_route: $drc_count router violations, $antenna_violations antenna violations"
}

# Written before extraction, which drops the router's patches.
flow_write_db route

# ----------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $finish_rcx_rules
write_spef $build/route.spef
backend_parasitics $build/route.spef
backend_report_clocks route
backend_report_timing route
