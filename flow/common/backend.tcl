# ----------------------------------------------------------------------
# backend.tcl
# Corners, constraints and reports of the back-end stages
# ----------------------------------------------------------------------
source flow/common/backend_defaults.tcl

# ----------------------------------------------------------------------
# Views at the slow and fast corners
# ----------------------------------------------------------------------
# The fast Liberty files carry a plain non-unate arc on the XOR, XNOR
# and HA cells that the slow ones lack, and OpenSTA warns of it
# (STA-1111). Their conditional arcs, which the timer uses, map one to
# one.
proc backend_read_kit {} {
  global kit_dir kit_tech_lef design_vt build
  source $kit_dir/liberty_suppressions.tcl
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $design_vt] {
    read_lef $lef
  }
  if {[info exists ::design_macro_lefs]} {
    foreach lef $::design_macro_lefs {
      read_lef $lef
    }
  }

  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [kit_liberty $kit_corner $design_vt $build/kit] {
      read_liberty -corner $corner $lib
    }
  }

  # Hardened blocks need a model at each corner.
  if {[info exists ::design_macro_libs]} {
    if {![info exists ::design_macro_fast_libs]} {
      error "backend: design_macro_libs is set without design_macro_fast_libs"
    }
    foreach lib $::design_macro_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $::design_macro_fast_libs {
      read_liberty -corner fast $lib
    }
  }
}

# ----------------------------------------------------------------------
# Constraints on a built tree
# ----------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# SDC finds only when ::clock_tree_built is set. A load set after the
# parasitics is timed wrongly until they are read again, so the
# parasitics named by backend_parasitics follow the constraints.
proc backend_read_constraints {} {
  global cts_wire_layer
  set ::clock_tree_built 1
  flow_read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $cts_wire_layer
  if {[info exists ::backend_parasitics]} {
    backend_parasitics $::backend_parasitics
  }
}

# Parasitics from placement, the global route or a SPEF file. The kit
# has one set of extraction rules, so one SPEF serves both corners.
proc backend_parasitics {source} {
  set ::backend_parasitics $source
  switch -- $source {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    global_route_spef {
      # The global route's parasitics, kept as SPEF over a placement
      # estimate: a repair then estimates only the nets that it changes,
      # where on the global route itself it routed again for each
      # endpoint, about 3.6 s each on the top (run P19: 680 of 2,072
      # hold endpoints in 41 minutes).
      estimate_parasitics -global_routing -spef_file $::build/global_route_parasitics.spef
      estimate_parasitics -placement
      foreach corner {slow fast} {
        read_spef -corner $corner $::build/global_route_parasitics_$corner.spef
      }
    }
    default {
      foreach corner {slow fast} {
        read_spef -corner $corner $source
      }
    }
  }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
# A level's place_setup_case (scan_en at 0 on the top) holds for the
# setup figures and paths, as the repairs do: with scan_en free, its own
# fan-out to every scan flop's SE pin was timed as data, and P27's global
# route read -657.2 ps of setup there against -60.2 ps in func mode
# (probes G27a, G27b). Hold is reported with the inputs free, so that the
# shift paths are counted too.
proc backend_report_timing {stage} {
  global build
  set setup {}
  set hold  {}
  if {[info exists ::place_setup_case]} {
    foreach {port value} $::place_setup_case {
      set_case_analysis $value [get_ports $port]
    }
  }
  foreach corner {slow fast} {
    lappend setup [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_setup_paths.txt
  if {[info exists ::place_setup_case]} {
    foreach {port value} $::place_setup_case {
      unset_case_analysis [get_ports $port]
    }
  }
  foreach corner {slow fast} {
    lappend hold [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]
  }
  set report [open $build/reports/${stage}_timing.txt w]
  if {[info exists ::place_setup_case]} {
    puts $report "setup with $::place_setup_case held, hold with the inputs free"
  }
  puts $report [format "%-8s %14s %14s %14s %14s" corner "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps"]
  foreach corner {slow fast} {s_wns s_tns} $setup {h_wns h_tns} $hold {
    puts $report [format "%-8s %14.1f %14.1f %14.1f %14.1f" $corner $s_wns $s_tns $h_wns $h_tns]
  }
  close $report

  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $build/reports/${stage}_electrical.txt
  puts [exec cat $build/reports/${stage}_timing.txt]
}

# Insertion delay and skew of every clock at each corner, over the
# clock pins of its registers (clock gates left out), without the OCV
# derates. Both corners share one set of parasitics and differ only in
# Liberty, so a pin's latest rising arrival is the slow corner's and its
# earliest the fast corner's. The derates are read again afterwards.
proc backend_report_clocks {stage} {
  global build
  unset_timing_derate
  set report [open $build/reports/${stage}_clocks.txt w]
  puts $report [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {slow {} fast {}}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      dict lappend latencies slow [get_property $pin arrival_max_rise]
      dict lappend latencies fast [get_property $pin arrival_min_rise]
    }
    foreach corner {slow fast} {
      set values [dict get $latencies $corner]
      if {[llength $values] == 0} {
        error "backend: clock $name reaches no register"
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
      puts $report [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $name $corner \
        [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $report

  set report $build/reports/${stage}_clock_latency.txt
  file delete $report
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $report
  }
  backend_read_constraints
  puts [exec cat $build/reports/${stage}_clocks.txt]
}

# Layer usage and overflow from the router's last congestion table
# (GRT-0096), and the congestion heat map. OpenROAD fills the heat map
# only in a GUI session, so the stage runs under -gui with an offscreen
# display. Returns the total overflow.
proc backend_report_congestion {stage route_log} {
  global build
  set rows {}
  set total ""
  set inside 0
  foreach line [split $route_log \n] {
    if {[string match *GRT-0096* $line]} {
      set inside 1
      set rows {}
      set total ""
      continue
    }
    if {$inside && [regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
          -> layer resource demand usage horizontal vertical overflow]} {
      lappend rows [list $layer $resource $demand $usage $overflow]
      if {$layer eq "Total"} {
        set total $overflow
        set inside 0
      }
    }
  }
  if {$total eq ""} {
    error "backend: no congestion table (GRT-0096) in the router's output"
  }

  set report [open $build/reports/${stage}_layers.txt w]
  puts $report [format "%-6s %10s %10s %8s %9s" layer resource demand "usage %" overflow]
  foreach row $rows {
    puts $report [format "%-6s %10d %10d %8.2f %9d" {*}$row]
  }
  close $report
  puts [exec cat $build/reports/${stage}_layers.txt]

  if {![gui::enabled]} {
    error "backend: the congestion heat map needs openroad -gui"
  }
  set heatmap [file normalize $build/reports/${stage}_congestion.csv]
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $heatmap
  exec klayout -zz -r flow/common/congestion_image.py -rd heatmap=$heatmap \
    -rd png=$build/reports/${stage}_congestion.png
  return $total
}

# ----------------------------------------------------------------------
# Clock pairs left out of a repair's hold
# ----------------------------------------------------------------------
# With both corners loaded, a divided clock gets the slow corner's
# latency up to its divider at the fast corner too, so hold between it
# and its master reads wrong by the difference. A level lists such pairs
# in hold_skip_clock_pairs; their hold is repaired in a session with one
# corner loaded.
# Hold buffers. The resizer repairs hold with the buffer that has the
# most delay at the fast corner among the cells it may use. A level may
# name kit delay cells (repair_hold_cells, at repair_hold_vt) that only
# hold repair may use; every other repair keeps them out.
proc backend_hold_cells_begin {} {
  if {[info exists ::repair_hold_cells]} {
    foreach cell $::repair_hold_cells {
      unset_dont_use [get_lib_cells */[kit_cell $cell $::repair_hold_vt]]
    }
  }
}
proc backend_hold_cells_end {} {
  if {[info exists ::repair_hold_cells]} {
    foreach cell $::repair_hold_cells {
      set_dont_use [get_lib_cells */[kit_cell $cell $::repair_hold_vt]]
    }
  }
}

proc backend_hold_skip_begin {} {
  if {[info exists ::hold_skip_clock_pairs]} {
    foreach {from to} $::hold_skip_clock_pairs {
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
proc backend_hold_skip_end {} {
  if {[info exists ::hold_skip_clock_pairs]} {
    foreach {from to} $::hold_skip_clock_pairs {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
