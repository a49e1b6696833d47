# ----------------------------------------------------------------------
# backend.tcl
# Corners, modes, constraints and reports of the back-end stages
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

  if {[info exists ::backend_modes]} {
    backend_read_modes
    return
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
# Modes beside the functional one
# ----------------------------------------------------------------------
# A level may time further modes in its back-end stages. backend_modes
# gives each one's name, constraint files and scenes (scene and corner
# pairs); the functional mode (design_sdc) keeps the scenes slow and fast.
# A further mode is read by backend_modes_begin, before the hold repairs,
# and stays in the session from then on.
#
# OpenSTA takes new scenes only before the first parasitics, so every
# scene is defined here, before the database is read. Its set_mode and
# read_sdc -mode choose a mode only when they create it. Later commands
# go to the mode of the command scene, which backend_command_mode sets.
proc backend_read_modes {} {
  global design_vt build
  set libs [dict create slow [kit_liberty SS $design_vt $build/kit] fast [kit_liberty FF $design_vt $build/kit]]
  if {[info exists ::design_macro_libs]} {
    if {![info exists ::design_macro_fast_libs]} {
      error "backend: design_macro_libs is set without design_macro_fast_libs"
    }
    dict lappend libs slow {*}$::design_macro_libs
    dict lappend libs fast {*}$::design_macro_fast_libs
  }
  foreach lib [concat [dict get $libs slow] [dict get $libs fast]] {
    read_liberty $lib
  }

  set_mode func
  foreach mode [backend_mode_names] {
    set_mode $mode
  }
  foreach corner {slow fast} {
    define_scene $corner -mode func -liberty [dict get $libs $corner]
  }
  foreach {mode files scenes} $::backend_modes {
    foreach {scene corner} $scenes {
      define_scene $scene -mode $mode -liberty [dict get $libs $corner]
    }
  }
  backend_command_mode func
}

proc backend_mode_names {} {
  set names {}
  if {[info exists ::backend_modes]} {
    foreach {mode files scenes} $::backend_modes {
      lappend names $mode
    }
  }
  return $names
}

# Scenes and their corners, functional mode first
proc backend_scene_corners {} {
  set pairs {slow slow fast fast}
  if {[info exists ::backend_modes]} {
    foreach {mode files scenes} $::backend_modes {
      lappend pairs {*}$scenes
    }
  }
  return $pairs
}

proc backend_scenes {} {
  return [dict keys [backend_scene_corners]]
}

proc backend_mode_scenes {mode} {
  if {$mode eq "func"} {
    return {slow fast}
  }
  foreach {name files scenes} $::backend_modes {
    if {$name eq $mode} {
      return [dict keys $scenes]
    }
  }
  error "backend: no mode $mode"
}

proc backend_modes_active {} {
  return [expr {[info exists ::backend_modes_read] && $::backend_modes_read}]
}

# Modes in the session: the functional one, and the others once read
proc backend_active_modes {} {
  if {[backend_modes_active]} {
    return [concat func [backend_mode_names]]
  }
  return func
}

# SDC commands from here on go to this mode. The SDC helper of sign-off
# keeps one record of the input delays that have a reference pin, and
# stops a later set_input_delay on such a port with another clock. Each
# mode holds its own delays, so the record is kept for each mode.
proc backend_command_mode {mode} {
  if {[namespace exists ::clock_arrival] && [info exists ::clock_arrival::referenced]} {
    if {[info exists ::backend_command_mode_name]} {
      dict set ::backend_referenced $::backend_command_mode_name $::clock_arrival::referenced
    }
    if {[info exists ::backend_referenced] && [dict exists $::backend_referenced $mode]} {
      set ::clock_arrival::referenced [dict get $::backend_referenced $mode]
    } else {
      set ::clock_arrival::referenced {}
    }
  }
  set ::backend_command_mode_name $mode
  sta::set_cmd_scene [sta::find_scene [lindex [backend_mode_scenes $mode] 0]]
}

# One further mode's constraints, read into that mode.
#
# The SDC helper looks up every clock that reaches a register in the
# mode being read, the other modes' too, so each functional clock that
# the mode lacks gets a virtual clock of its name there first.
#
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# would leave every register behind such a gate untimed. For a mode that
# holds a clock gate's test enable high, backend_mode_cases names the
# port, which is then left free with its paths unconstrained, and the
# pins that take its value instead.
proc backend_mode_read {mode} {
  foreach {name files scenes} $::backend_modes {
    if {$name ne $mode} {
      continue
    }
    backend_command_mode func
    set functional_clocks [lmap clock [all_clocks] {get_name $clock}]
    backend_command_mode $mode
    foreach clock $functional_clocks {
      if {[llength [get_clocks -quiet $clock]] == 0} {
        create_clock -name $clock -period 10000
      }
    }
    utl::teeStringBegin
    foreach file $files {
      read_sdc $file
    }
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
      error "constraints: $files read with warnings in mode $mode"
    }
    if {[info exists ::backend_mode_cases] && [dict exists $::backend_mode_cases $mode]} {
      foreach {port pins} [dict get $::backend_mode_cases $mode] {
        unset_case_analysis [get_ports $port]
        set_false_path -from [get_ports $port]
        foreach {pin value} $pins {
          set_case_analysis $value [get_pins $pin]
        }
      }
    }
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  backend_command_mode func
}

# The further modes join the session, and the parasitics are read again
# after their loads unless the caller keeps the present ones.
proc backend_modes_begin {{read_parasitics 1}} {
  if {![info exists ::backend_modes]} {
    return
  }
  set ::backend_modes_read 1
  foreach mode [backend_mode_names] {
    backend_mode_read $mode
  }
  if {$read_parasitics && [info exists ::backend_parasitics]} {
    backend_parasitics $::backend_parasitics
  }
}

# Timing derates off in every mode, until the constraints are read again
proc backend_unset_derates {} {
  foreach mode [backend_active_modes] {
    if {[info exists ::backend_modes]} {
      backend_command_mode $mode
    }
    unset_timing_derate
  }
  if {[info exists ::backend_modes]} {
    backend_command_mode func
  }
}

# Arrival of the rising clock edge at a clock pin (an object) in one
# scene, in ps: the latest (max) or the earliest (min). A pin property
# gives the extreme over every scene, and so over the modes too. Given a
# clock, only its edges count, and a pin that it does not reach gives an
# empty result.
proc backend_clock_arrival {pin scene side {clock ""}} {
  if {![info exists ::backend_modes]} {
    return [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  # The property brings the pin's arrivals up to date.
  get_property $pin arrival_max_rise
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_scene path_clock]
        || $path_scene ne $scene || ($clock ne "" && $path_clock ne $clock)} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq "" && $clock eq ""} {
    error "backend: no clock arrival at [get_full_name $pin] in scene $scene"
  }
  return $arrival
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
  if {[info exists ::backend_modes]} {
    backend_command_mode func
  }
  flow_read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $cts_wire_layer
  if {[backend_modes_active]} {
    foreach mode [backend_mode_names] {
      backend_mode_read $mode
    }
  }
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
      foreach scene [backend_scenes] {
        read_spef -corner $scene $::build/global_route_parasitics_$scene.spef
      }
    }
    default {
      foreach scene [backend_scenes] {
        read_spef -corner $scene $source
      }
    }
  }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
proc backend_setup_case {modes action} {
  if {![info exists ::place_setup_case]} {
    return
  }
  foreach mode $modes {
    if {[info exists ::backend_modes]} {
      backend_command_mode $mode
    }
    foreach {port value} $::place_setup_case {
      if {$action eq "set"} {
        set_case_analysis $value [get_ports $port]
      } else {
        unset_case_analysis [get_ports $port]
      }
    }
  }
  if {[info exists ::backend_modes]} {
    backend_command_mode func
  }
}

# A level's place_setup_case (scan_en at 0 on the top) holds for the
# setup figures and paths, as the repairs do: with scan_en free, its own
# fan-out to every scan flop's SE pin was timed as data, and P27's global
# route read -657.2 ps of setup there against -60.2 ps in func mode
# (probes G27a, G27b). Hold is reported with the inputs free, so that the
# shift paths are counted too. Further modes are reported once they are
# in the session, and the case holds in those that read design_sdc.
proc backend_report_timing {stage} {
  global build
  set setup {}
  set hold  {}
  set scenes {slow fast}
  set case_modes func
  if {[backend_modes_active]} {
    set scenes [backend_scenes]
    foreach {mode files mode_scenes} $::backend_modes {
      if {[lsearch -exact $files $::design_sdc] >= 0} {
        lappend case_modes $mode
      }
    }
  }
  backend_setup_case $case_modes set
  foreach scene $scenes {
    lappend setup [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max]
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_setup_paths.txt
  backend_setup_case $case_modes unset
  foreach scene $scenes {
    lappend hold [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]
  }
  set report [open $build/reports/${stage}_timing.txt w]
  if {[info exists ::place_setup_case]} {
    puts $report "setup with $::place_setup_case held, hold with the inputs free"
  }
  puts $report [format "%-10s %14s %14s %14s %14s" scene "setup WNS ps" "setup TNS ps" "hold WNS ps" "hold TNS ps"]
  foreach scene $scenes {s_wns s_tns} $setup {h_wns h_tns} $hold {
    puts $report [format "%-10s %14.1f %14.1f %14.1f %14.1f" $scene $s_wns $s_tns $h_wns $h_tns]
  }
  close $report

  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $build/reports/${stage}_hold_paths.txt
  file delete $build/reports/${stage}_hold_paths_modes.txt
  foreach scene [lrange $scenes 2 end] {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      >> $build/reports/${stage}_hold_paths_modes.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $build/reports/${stage}_electrical.txt
  puts [exec cat $build/reports/${stage}_timing.txt]
}

# Clock pins of registers, clock gates left out
proc backend_register_clock_pins {pins} {
  return [lmap pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set pin
  }]
}

# Insertion delay and skew of every clock at each corner, over the
# clock pins of its registers (clock gates left out), without the OCV
# derates. Both corners share one set of parasitics and differ only in
# Liberty, so a pin's latest rising arrival is the slow corner's and its
# earliest the fast corner's. A further mode in the session adds its own
# scenes' rows, and a functional clock that the mode lacks is given in
# parentheses, over the registers that it clocks in the functional mode.
# The derates are read again afterwards.
proc backend_report_clocks {stage} {
  global build
  backend_unset_derates
  set report [open $build/reports/${stage}_clocks.txt w]
  puts $report [format "%-10s %-10s %8s %10s %10s %10s %10s" clock scene sinks "min ps" "mean ps" "max ps" "skew ps"]
  set functional_pins [dict create]
  foreach mode [backend_active_modes] {
    if {[info exists ::backend_modes]} {
      backend_command_mode $mode
    }
    set scene_corners [dict filter [backend_scene_corners] script {scene corner} {
      expr {[lsearch -exact [backend_mode_scenes $mode] $scene] >= 0}
    }]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set label $name
      if {[$clock is_virtual]} {
        if {$mode eq "func" || ![dict exists $functional_pins $name]} {
          continue
        }
        set label "($name)"
        set pins [dict get $functional_pins $name]
      } elseif {$mode eq "func"} {
        set pins [backend_register_clock_pins [all_registers -clock $name -clock_pins]]
        dict set functional_pins $name $pins
      } else {
        # all_registers -clock follows the functional mode's clocks.
        set scene [lindex [dict keys $scene_corners] 0]
        set pins {}
        foreach pin [backend_register_clock_pins [all_registers -clock_pins]] {
          if {[backend_clock_arrival $pin $scene max $name] ne ""} {
            lappend pins $pin
          }
        }
      }
      set latencies [dict map {scene corner} $scene_corners {list}]
      foreach pin $pins {
        dict for {scene corner} $scene_corners {
          dict lappend latencies $scene [backend_clock_arrival $pin $scene [expr {$corner eq "slow" ? "max" : "min"}]]
        }
      }
      dict for {scene values} $latencies {
        if {[llength $values] == 0} {
          error "backend: clock $name reaches no register"
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
        puts $report [format "%-10s %-10s %8d %10.1f %10.1f %10.1f %10.1f" $label $scene \
          [llength $values] $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  if {[info exists ::backend_modes]} {
    backend_command_mode func
  }
  close $report

  set report $build/reports/${stage}_clock_latency.txt
  file delete $report
  set scenes {slow fast}
  if {[backend_modes_active]} {
    set scenes [backend_scenes]
  }
  foreach scene $scenes {
    report_clock_latency -scenes $scene -digits 1 >> $report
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
# With both corners in one mode, a divided clock gets the slow corner's
# latency up to its divider at the fast corner too, so hold between it
# and its master reads wrong by the difference. A level lists such pairs
# in hold_skip_clock_pairs, and the functional mode's hold repairs leave
# them out. A level that times the functional constraints at the fast
# corner alone, in a mode of backend_modes, has them repaired there.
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

# Clock cells kept from repair. Setup repair swaps the threshold voltage
# of clock buffers on a failing path's launch side, which moves every
# register below them against the balance (run P33: ten cells of the
# strip's trunk and tap went to SLVT in the global route stage, and the
# strip's registers came about 70 ps early). Clock gates and the clock
# multiplexer stay free, because the resizer cannot buffer a net into a
# kept cell's pin (RSZ-3006 on a gate's enable, probe G33).
proc backend_keep_clock_cells {} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} {
        continue
      }
      set clock_only 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && ([$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK")} {
          set clock_only 0
        }
      }
      if {$clock_only} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "clock cells kept from repair: $kept"
}
