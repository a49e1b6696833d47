# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the die, neighbor paths and clocks
# ----------------------------------------------------------------------
# Every item prints one PASS or FAIL line. Anything that cannot be read
# is a FAIL, and any FAIL ends the session with exit status 1.

set failures 0
proc result {item ok detail} {
  global failures summary
  if {!$ok} {
    incr failures
  }
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  if {[info exists summary]} {
    puts $summary $line
    flush $summary
  }
}

proc finish {} {
  global failures summary
  puts "flat_timing: $failures failed"
  if {[info exists summary]} {
    puts $summary "flat_timing: $failures failed"
    close $summary
  }
  exit [expr {$failures ? 1 : 0}]
}

# A Tcl error inside an item is that item's FAIL.
proc checked {item body} {
  if {[catch {uplevel #0 $body} message]} {
    result $item 0 "error: $message"
  }
}

proc format_ps {value} {
  return [format "%+.1f ps" $value]
}

proc append_report {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

set missing {}
foreach name {FLAT_MODE FLAT_CORNER FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_KIT FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  result "inputs" 0 "not set: [join $missing {, }]"
  finish
}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]

if {$mode ni {func shift} || $corner ni {SS FF}} {
  result "inputs" 0 "mode $mode and corner $corner, expected func or shift and SS or FF"
  finish
}

set sdc sdc/mauke_fr_$mode.sdc
set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_NETLIST) \
              $::env(FLAT_TOP_SPEF) $sdc]
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  result "inputs" 0 "missing or empty: [join $missing {, }]"
  finish
}
result "inputs" 1 "$mode at $corner from [join $inputs {, }]"

# ----------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------
set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    lappend tiles u_tile_r${row}_c${column}
  }
}

if {[catch {
  source flow/common/kit.tcl
  suppress_msg 1212
  foreach lib [kit_liberty $corner {RVT LVT SLVT} $::env(FLAT_KIT)] {
    read_liberty $lib
  }

  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes mauke_fr
  foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mauke_tile"} {
      error "no mauke_tile instance $tile"
    }
  }

  # The top's SPEF goes first. A tile's networks are joined to the top
  # nets at its pins only when those nets already have theirs, and read
  # the other way round the top's networks replace the tile halves.
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }

  # Nothing is timed before this point, because a net reduced before all
  # of its parts are read keeps the partial network.
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$mode eq "func"} {
    # Scan shift is off in functional mode, as in sign-off
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # In shift the clock gates' test enable (SE) is held at 1, and
    # OpenSTA's model of the kit's gate then passes no rising edge, so
    # the registers behind every gate would be left untimed. With SE set
    # to 0 on the gates alone, and their enable free, the clock passes
    # through the same CLK to GCLK arc as it does in shift.
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    if {![llength $gates]} {
      error "no clock gates found"
    }
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "shift: SE held at 0 on [llength $gates] clock gates"
  }
  set_propagated_clock [all_clocks]
} message]} {
  result "read" 0 $message
  finish
}
result "read" 1 "mauke_fr linked flat with 16 tiles, $sdc"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A driver without parasitics passes only when it drives nothing, such
# as the clock tree's dummy loads and unused input bits.
proc annotation_counts {file} {
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set section ""
  set counts  {}
  set loaded  {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      # A driver is a cell's output pin or a top-level input port, whose
      # net in the netlist carries the port's name.
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        error "unannotated driver $name not found"
      }
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    } elseif {$section ne "partially unannotated" && [string trim $line] ne ""} {
      error "unread line in $file: $line"
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    error "no driver counts in $file"
  }
  return [list [dict get $counts unannotated] $loaded [dict get $counts "partially unannotated"]]
}

checked "parasitics" {
  lassign [annotation_counts $reports/annotation.txt] unannotated loaded partial
  set detail "$partial partly and [llength $loaded] wholly unannotated drivers with loads"
  append detail " ($unannotated drivers without parasitics in all)"
  if {[llength $loaded]} {
    append detail ", for example [lindex $loaded 0]"
  }
  result "parasitics" [expr {$partial == 0 && ![llength $loaded]}] $detail
}

# ----------------------------------------------------------------------
# Die slack
# ----------------------------------------------------------------------
foreach {check min_max} {setup max hold min} {
  checked "die $check" {
    set empty {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![llength [find_timing_paths -path_group $name -path_delay $min_max -group_path_count 1]]} {
        lappend empty $name
      }
    }
    set worst [worst_slack -$min_max]
    set total [total_negative_slack -$min_max]
    if {[llength $empty]} {
      result "die $check" 0 "no $check paths captured by [join $empty {, }]"
    } elseif {$worst > 1e20} {
      result "die $check" 0 "no constrained $check path"
    } else {
      result "die $check" [expr {$worst >= 0}] \
        [format "WNS %s, TNS %.1f ps, limit 0 ps" [format_ps $worst] $total]
    }
    report_checks -path_delay $min_max -group_path_count 20 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/die_$check.txt
  }
}

# ----------------------------------------------------------------------
# Neighbor paths
# ----------------------------------------------------------------------
proc owner {pin_name} {
  if {[regexp {^(u_tile_r\d_c\d)/} $pin_name -> tile]} {
    return $tile
  }
  return top
}

# Every endpoint's worst path through the given pins of each column. A
# column without paths, or a path that starts or ends elsewhere than the
# named levels (C stands for the column), fails the class.
proc neighbor_check {item patterns start end checks} {
  global reports
  foreach {check min_max} {setup max hold min} {
    if {$check ni $checks} {
      continue
    }
    set worst    1e30
    set location ""
    set count    0
    set failing  0
    set faults   {}
    foreach column {0 1 2 3} {
      set pins [get_pins -quiet [string map [list C $column] $patterns]]
      if {![llength $pins]} {
        lappend faults "column $column has no pins [string map [list C $column] $patterns]"
        continue
      }
      set ends [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1000000 \
                  -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend faults "column $column has no $check paths"
        continue
      }
      set start_level [string map [list C $column] $start]
      set end_level   [string map [list C $column] $end]
      foreach path_end $ends {
        set slack [sta::time_sta_ui [$path_end slack]]
        set to    [get_full_name [$path_end pin]]
        set from  [get_full_name [[[$path_end path] start_path] pin]]
        if {[owner $from] ne $start_level || [owner $to] ne $end_level} {
          lappend faults "column $column has a path $from -> $to"
        }
        incr count
        if {$slack < 0} {
          incr failing
        }
        if {$slack < $worst} {
          set worst    $slack
          set location "column $column, $from -> $to"
        }
      }
      append_report $reports/neighbors.txt "# $item, $check, column $column: [llength $ends] endpoints"
      report_checks -through $pins -path_delay $min_max -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $reports/neighbors.txt
    }
    if {[llength $faults]} {
      result "$item $check" 0 "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
      result "$item $check" [expr {$worst >= 0}] \
        "worst [format_ps $worst] ($location), $failing of $count endpoints failing, limit 0 ps"
    }
  }
}

# Each class is found by the pins on its receiving side. A scan flop
# checks both its data and its scan input in either mode, so every class
# has paths in both.
close [open $reports/neighbors.txt w]

foreach row {0 1 2} {
  set above [expr {$row + 1}]
  checked "northbound row $row to $above" {
    neighbor_check "northbound row $row to $above" u_tile_r${above}_cC/northbound_in_* \
      u_tile_r${row}_cC u_tile_r${above}_cC {setup hold}
  }
  checked "southbound row $above to $row" {
    neighbor_check "southbound row $above to $row" u_tile_r${row}_cC/southbound_in_mask* \
      u_tile_r${above}_cC u_tile_r${row}_cC {setup hold}
  }
  checked "scan row $row to $above" {
    neighbor_check "scan row $row to $above" u_tile_r${above}_cC/scan_in* \
      u_tile_r${row}_cC u_tile_r${above}_cC {setup hold}
  }
}
checked "top to row 0" {
  neighbor_check "top to row 0" u_tile_r0_cC/northbound_in_* top u_tile_r0_cC {setup hold}
}
checked "row 0 to top" {
  neighbor_check "row 0 to top" u_tile_r0_cC/southbound_out_mask* u_tile_r0_cC top {setup hold}
}
checked "scan top to row 0" {
  neighbor_check "scan top to row 0" u_tile_r0_cC/scan_in* top u_tile_r0_cC {setup hold}
}
checked "scan row 3 to top" {
  neighbor_check "scan row 3 to top" u_tile_r3_cC/scan_out* u_tile_r3_cC top {setup hold}
}

# ----------------------------------------------------------------------
# Reset to setup_ready (review R5)
# ----------------------------------------------------------------------
close [open $reports/reset_ready.txt w]
foreach {check min_max} {setup max hold min} {
  checked "R5 rst_n to setup_ready $check" {
    set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports setup_ready] -path_delay $min_max]
    if {![llength $ends]} {
      result "R5 rst_n to setup_ready $check" 0 "no path"
    } else {
      set path_end [lindex $ends 0]
      set slack    [sta::time_sta_ui [$path_end slack]]
      set arrival  [sta::time_sta_ui [$path_end data_arrival_time]]
      result "R5 rst_n to setup_ready $check" [expr {$slack >= 0}] \
        [format "slack %s, arrival %.1f ps, limit 0 ps" [format_ps $slack] $arrival]
      report_checks -from [get_ports rst_n] -to [get_ports setup_ready] -path_delay $min_max \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $reports/reset_ready.txt
    }
  }
}

# ----------------------------------------------------------------------
# Column base and alignment hold (review R9)
# ----------------------------------------------------------------------
checked "R9 column base to row 0" {
  neighbor_check "R9 column base to row 0" u_tile_r0_cC/northbound_in_base* top u_tile_r0_cC {hold}
}
checked "R9 row 0 to alignment" {
  neighbor_check "R9 row 0 to alignment" u_tile_r0_cC/southbound_out_mask* u_tile_r0_cC top {hold}
}

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------
# The divider runs from an early tap and is left out of balancing, so it
# is no sink of either tree. It is the register behind the clock mux,
# found through any buffers and inverters.
proc divider_registers {} {
  set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
  set found {}
  foreach pin [get_pins -of_objects [get_cells u_clock_mux*] -filter "direction == input"] {
    for {set step 0} {$step < 20} {incr step} {
      set net    [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_full_name $cell] in $registers} {
        lappend found [get_full_name $cell]
        break
      }
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $pin] != 1} {
        break
      }
    }
  }
  return $found
}

array set insertion_limit {core_clk 595.0 axi_clk 714.0}
set skew_limit 100.0

if {[catch {
  set dividers [divider_registers]
  if {[llength $dividers] != 1} {
    error "[llength $dividers] registers found behind the clock mux, expected the divider alone"
  }

  # Latency is taken midway between the early and late arrival, which
  # leaves out the OCV derates. Every register of the flow is
  # rising-edge, and any other cell is counted as unknown.
  set clocked  {}
  set unknown  {}
  set levels   {}
  set clocks   {}
  set earliest {}
  set latest   {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set no_edge   {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell      [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      if {$cell_name in $dividers} {
        continue
      }
      dict set clocked [get_full_name $pin] 1
      if {![regexp {^(DFFH|SDFH|ASYNC_DFFH)} [get_property $cell ref_name]]} {
        lappend unknown $cell_name
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend no_edge $cell_name
        continue
      }
      set latency [expr {($early + $late) / 2.0}]
      lappend latencies $latency
      dict lappend levels [list $name [owner $cell_name]] $latency
      if {![dict exists $earliest $name] || $latency < [lindex [dict get $earliest $name] 0]} {
        dict set earliest $name [list $latency [get_full_name $pin]]
      }
      if {![dict exists $latest $name] || $latency > [lindex [dict get $latest $name] 0]} {
        dict set latest $name [list $latency [get_full_name $pin]]
      }
    }
    dict set clocks $name [list $latencies $no_edge]
  }

  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clocked [get_full_name $pin]] && $cell_name ni $dividers} {
      lappend unclocked $cell_name
    }
  }
} message]} {
  result "register clocks" 0 "error: $message"
  finish
}

set no_edge {}
dict for {name lists} $clocks {
  lappend no_edge {*}[lindex $lists 1]
}
set detail [format "%d register clock pins, %d without a clock, %d without a rising clock edge, %d of unknown cells" \
  [dict size $clocked] [llength $unclocked] [llength $no_edge] [llength $unknown]]
foreach list [list $unclocked $no_edge $unknown] {
  if {[llength $list]} {
    append detail ", for example [lindex $list 0]"
    break
  }
}
append detail ", divider [lindex $dividers 0] left out"
result "register clocks" [expr {![llength $unclocked] && ![llength $no_edge] && ![llength $unknown]}] $detail

dict for {name lists} $clocks {
  lassign $lists latencies no_edge
  if {![info exists insertion_limit($name)]} {
    result "$name insertion delay" 0 "no limit for clock $name"
  } elseif {[llength $no_edge] || ![llength $latencies]} {
    set detail "[llength $no_edge] of [expr {[llength $no_edge] + [llength $latencies]}] registers without a rising clock edge"
    result "$name insertion delay" 0 $detail
    result "$name skew" 0 $detail
  } else {
    lassign [dict get $earliest $name] low low_pin
    lassign [dict get $latest $name] high high_pin
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    result "$name insertion delay" [expr {$high <= $insertion_limit($name)}] \
      [format "min %.1f, mean %.1f, max %.1f ps over %d registers (latest %s), limit %.0f ps" \
        $low $mean $high [llength $latencies] $high_pin $insertion_limit($name)]
    result "$name skew" [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps (earliest %s), limit %.0f ps" [expr {$high - $low}] $low_pin $skew_limit]
  }
}

# Latency by level, to find the cause of a miss
set report [open $reports/clocks.txt w]
puts $report [format "%-10s %-14s %8s %10s %10s %10s" clock level registers "min ps" "mean ps" "max ps"]
foreach key [lsort [dict keys $levels]] {
  set latencies [dict get $levels $key]
  puts $report [format "%-10s %-14s %8d %10.1f %10.1f %10.1f" {*}$key [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies]]
}
close $report

finish
