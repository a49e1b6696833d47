# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed, extracted database
# ----------------------------------------------------------------------
source flow/common/flow.tcl
source flow/common/backend.tcl
backend_read_kit
read_db $build/route.odb
backend_read_constraints
flow_dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $cts_route_min_layer-$route_max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clock cells kept
# ----------------------------------------------------------------------
backend_keep_clock_cells

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
# The route stage extracted route.odb into route.spef before anything
# else touched it. Extraction here would drop the router's patches from
# the database written below, so that SPEF is read instead.
backend_parasitics $build/route.spef
backend_report_clocks eco_before
backend_report_timing eco_before

# ----------------------------------------------------------------------
# Placement and connections before the change
# ----------------------------------------------------------------------
remove_fillers

set route_drc       [exec cat $build/reports/detail_route_drc.rpt]
set violation_count [regexp -all -line {^\s*violation type:} $route_drc]
# A level may pass on more violations than eco_violations_to_move. The
# stage then moves no cell beside them, and keeps the wires of every net
# whose pins kept their shapes (a threshold voltage swap draws the same
# pins), so that its router has the fewest nets to connect again.
set many_violations [expr {[info exists eco_violations_to_move] && $violation_count > $eco_violations_to_move}]

# Masters of one outline, pins and obstructions share the first name seen.
proc eco_master_key {master} {
  global many_violations eco_master_keys eco_shape_names
  set name [$master getName]
  if {!$many_violations} {
    return $name
  }
  if {![info exists eco_master_keys($name)]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [eco_box_shape $box]
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend shape obstruction [eco_box_shape $box]
    }
    set shape [lsearch -all -inline -not -exact $shape {}]
    if {![info exists eco_shape_names($shape)]} {
      set eco_shape_names($shape) $name
    }
    set eco_master_keys($name) $eco_shape_names($shape)
  }
  return $eco_master_keys($name)
}

# Implant layers (each threshold voltage draws its own) are left out.
proc eco_box_shape {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set layer_name [[$box getTechVia] getName]
  } elseif {[$layer getType] in {ROUTING CUT}} {
    set layer_name [$layer getName]
  } else {
    return {}
  }
  return [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [eco_master_key [$inst getMaster]] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set masters_before {}
set names_before   {}
set status_before  {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [eco_master_key [$inst getMaster]]
  dict set names_before   [$inst getName] [[$inst getMaster] getName]
  dict set status_before  [$inst getName] [$inst getPlacementStatus]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [eco_net_shape $net]
}

# ----------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------
# Setup is repaired by sizing, threshold voltage and pin swaps only.
# Buffering, buffer removal and cloning build trees from the global
# routes, and those of a routed net can miss pins (RSZ-0074).
global_route -start_incremental
# A level may bound either repair; what is left is counted at sign-off.
set eco_setup_args {}
if {[info exists eco_setup_max_iterations]} {
  set eco_setup_args [list -max_iterations $eco_setup_max_iterations]
}
set eco_hold_args {}
if {[info exists eco_hold_max_iterations]} {
  set eco_hold_args [list -max_iterations $eco_hold_max_iterations]
}
if {[info exists place_setup_case]} {
  # Setup as func mode times it, then hold with the inputs free, so that
  # the shift paths are repaired for hold too (as in the tree stage).
  foreach {port value} $place_setup_case {
    set_case_analysis $value [get_ports $port]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -repair_tns 100 -verbose {*}$eco_setup_args
  foreach {port value} $place_setup_case {
    unset_case_analysis [get_ports $port]
  }
  # As in the tree and global route stages, the clock pairs whose hold
  # reads wrong with both corners loaded are left out, and the further
  # modes join.
  backend_hold_skip_begin
  backend_modes_begin
  repair_timing -hold -hold_margin $eco_hold_margin -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -repair_tns 100 -verbose {*}$eco_hold_args
  backend_hold_skip_end
} else {
  backend_hold_skip_begin
  backend_modes_begin
  repair_timing -setup -hold -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -repair_tns 100 -verbose {*}$eco_setup_args
  backend_hold_skip_end
}

# A level may add repairs of its own.
if {[file exists flow/$level/eco_repairs.tcl]} {
  source flow/$level/eco_repairs.tcl
}

# ----------------------------------------------------------------------
# Cells beside the route stage's violations
# ----------------------------------------------------------------------
# A cell with a pin of a net in a remaining violation, within reach of
# it, moves east by a few sites, so that its pins leave the supply via
# pads there. The legalizer then finds it a free place, and its nets are
# routed again below.
set dbu            [$block getDbUnitsPerMicron]
set violation_nets {}
set moved_cells    {}
if {$many_violations} {
  puts "eco: $violation_count violations from the route stage, more than $eco_violations_to_move: no cell moved"
  set route_drc {}
}
set reach          [expr {round($eco_violation_reach * $dbu)}]
set sources        {}
foreach line [split $route_drc \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set box_x1 [expr {round($x1 * $dbu) - $reach}]
  set box_y1 [expr {round($y1 * $dbu) - $reach}]
  set box_x2 [expr {round($x2 * $dbu) + $reach}]
  set box_y2 [expr {round($y2 * $dbu) + $reach}]
  foreach source [split [string trim $sources] " "] {
    if {$source eq ""} {
      continue
    }
    regsub {^net:} $source {} name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend violation_nets $name
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $box_x1 || [$bbox xMin] > $box_x2 || [$bbox yMax] < $box_y1 || [$bbox yMin] > $box_y2} {
        continue
      }
      if {[lsearch -exact $moved_cells [$inst getName]] >= 0 || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round($eco_violation_shift * $dbu)}] $y
      lappend moved_cells [$inst getName]
    }
  }
  set sources {}
}
if {$route_drc ne "" && $violation_count > 0 && [llength $moved_cells] == 0} {
  error "eco: $violation_count violations from the route stage, and no cell beside them to move"
}
puts "eco: $violation_count violations from the route stage, cells moved: $moved_cells"

# ----------------------------------------------------------------------
# Placement of the changed cells only
# ----------------------------------------------------------------------
# Every cell whose master is unchanged and that was not moved above is
# locked, so that the legalizer moves only new, resized and moved cells,
# and gets its own status back after.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [eco_master_key [$inst getMaster]]
      && [lsearch -exact $moved_cells $name] < 0} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed_cells $name
  }
}
# A level may set a larger reach for legalisation (see global_route.tcl).
if {[info exists route_max_displacement]} {
  detailed_placement -max_displacement $route_max_displacement
} else {
  detailed_placement
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------
# A net whose pins were added, removed, resized or moved loses its
# wires, and the router connects it afresh.
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [eco_net_shape $net]
      && [lsearch -exact $violation_nets $name] < 0} {
    continue
  }
  lappend touched_nets $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set removed_cells [llength [lmap name [dict keys $masters_before] {
  if {[$block findInst $name] ne "NULL"} { continue }
  set name
}]]
set report [open $build/reports/eco_changes.txt w]
puts $report [format "%-28s %8d" "cells new or resized"  [llength $changed_cells]]
foreach name $changed_cells {
  set is_changed($name) 1
}
set swapped_cells [llength [lmap name [dict keys $names_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [info exists is_changed($name)]
      || [dict get $names_before $name] eq [[$inst getMaster] getName]} { continue }
  set name
}]]
puts $report [format "%-28s %8d" "cells removed"         $removed_cells]
puts $report [format "%-28s %8d" "cells swapped in place" $swapped_cells]
puts $report [format "%-28s %8d" "nets routed again"     [llength $touched_nets]]
puts $report [format "%-28s %8d" "route stage violations" $violation_count]
puts $report [format "%-28s %8d" "cells moved for them"   [llength $moved_cells]]
foreach name [lsort $changed_cells] {
  puts $report [format "  %-40s %s" $name [[[$block findInst $name] getMaster] getName]]
}
close $report

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
set fill_cells {}
foreach vt $design_vt {
  lappend fill_cells {*}[lmap cell $finish_fill_cells {kit_cell $cell $vt}]
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------
# The router can stop with DRT-1231 (a pin without an access point) on
# a net that was not touched. That net's wires are destroyed too, and
# the route is run again.
set drc_report $build/reports/eco_drc.rpt
set attempt 0
while 1 {
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter $eco_end_iteration \
      -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked_pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  incr attempt
  if {[llength $blocked_pins] == 0 || $attempt > 3} {
    error "eco: detailed_route failed: $message"
  }
  foreach {line pin} $blocked_pins {
    set inst [$block findInst [file dirname $pin]]
    set net  [[$inst findITerm [file tail $pin]] getNet]
    puts "eco: DRT-1231 on $pin, wires of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]

check_antennas -report_file $build/reports/eco_antennas.txt
set antenna_violations [ant::antenna_violation_count]

set report [open $build/reports/eco_checks.txt w]
puts $report [format "%-24s %8d" "router violations"   $drc_count]
puts $report [format "%-24s %8d" "antenna violations"  $antenna_violations]
puts $report [format "%-24s %8d" "DRT-1231 reruns"     $attempt]
close $report
puts [exec cat $build/reports/eco_checks.txt]

if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
# A level may pass violations on to the final stage and sign-off, where
# they are counted; none by default.
if {![info exists eco_violations_to_final]} {
  set eco_violations_to_final 0
}
if {![info exists eco_antennas_to_final]} {
  set eco_antennas_to_final 0
}
if {$drc_count > $eco_violations_to_final || $antenna_violations > $eco_antennas_to_final} {
  flow_write_db eco_violations
  error "eco: $drc_count router violations, $antenna_violations antenna violations"
}

flow_check_constraints
flow_write_db eco

# ----------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $finish_rcx_rules
write_spef $build/eco.spef
backend_parasitics $build/eco.spef
backend_report_clocks eco
backend_report_timing eco
