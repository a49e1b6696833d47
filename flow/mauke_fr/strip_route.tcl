# ----------------------------------------------------------------------
# strip_route.tcl
# Trial global route that sets the strip height
# ----------------------------------------------------------------------
# Run on the placed top. The strip height in config.tcl is the lowest at
# which this route has no overflow.

source flow/common/flow.tcl
flow_read_kit
read_db $build/$::env(ROUTE_STAGE).odb
flow_read_constraints

source flow/mauke_fr/route_keepouts.tcl

set_routing_layers -signal $route_min_layer-$route_max_layer -clock M4-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment

# The first trial spent 5 to 7 minutes an iteration in the front-end and
# collector clusters and was stopped at iteration 27 of 30 without a
# result, so the trial ends after fewer rounds and reports the overflow
# that is left with its map.
global_route \
    -congestion_iterations $strip_route_iterations \
    -congestion_report_file $build/reports/strip_route_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/strip_route_wns.txt
report_tns -digits 1 >> $build/reports/strip_route_wns.txt
puts [exec cat $build/reports/strip_route_wns.txt]

flow_write_db strip_route

# ----------------------------------------------------------------------
# Congestion map
# ----------------------------------------------------------------------
# Run under openroad -gui with QT_QPA_PLATFORM=offscreen. The area stops
# 10 nm inside the die, because save_image writes nothing for an area
# that reaches past it.
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu) - 0.01}] [expr {[$die yMax] / double($dbu) - 0.01}]]
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 0.5 -area $area $build/reports/strip_route_congestion.png
