# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed database against floorplan and scan targets
# ----------------------------------------------------------------------
# Every item prints one PASS or FAIL line. Anything that cannot be read
# is a FAIL, and any FAIL ends the session with exit status 1.

set failures 0
proc result {item ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global failures
  puts "check_floorplan: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

if {[catch {
  set level $::env(FLOW_LEVEL)
  set build $::env(FLOW_BUILD)
  source flow/common/kit.tcl
  source flow/$level/config.tcl
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $design_vt] {
    read_lef $lef
  }
  read_db $::env(CHECK_DATABASE)
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
} message]} {
  result "database" 0 $message
  finish
}
result "database" 1 $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set synth_area ""
if {[catch {open $build/reports/floorplan.txt} channel]} {
  result "starting utilization" 0 "no floorplan report: $channel"
} else {
  foreach line [split [read $channel] "\n"] {
    regexp {^synthesized cell area\s+([0-9.]+)} $line -> synth_area
  }
  close $channel
  if {$synth_area eq ""} {
    result "starting utilization" 0 "no synthesized cell area in $build/reports/floorplan.txt"
  } else {
    set utilization [expr {$synth_area / $core_area}]
    result "starting utilization" [expr {abs($utilization - 0.52) <= $floorplan_utilization_tolerance}] \
      [format "%.2f %% (%.1f of %.1f um2), target 52 %% within %.1f points" \
        [expr {100 * $utilization}] $synth_area $core_area [expr {100 * $floorplan_utilization_tolerance}]]
  }
}

set aspect [expr {$die_width / $die_height}]
result "tile aspect" [expr {abs($aspect - 1.5) <= 0.015}] \
  [format "%.3f (%.3f x %.3f um), target 1.5 within 1 %%" $aspect $die_width $die_height]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
proc planned_edge {name} {
  if {[regexp {^(northbound_out_|southbound_in_mask)} $name]} {
    return north
  }
  if {[regexp {^(northbound_in_|southbound_out_mask)} $name]} {
    return south
  }
  return west
}

array set planned_layers {north {M3 M5} south {M3 M5} west {M4}}
set pins {}
set misplaced {}
set wrong_layer {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend misplaced "$name has [llength $bpins] pins"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set plan [planned_edge $name]
  if {$edge ne $plan} {
    lappend misplaced "$name on $edge, planned $plan"
  }
  if {$layer ni $planned_layers($plan)} {
    lappend wrong_layer "$name on $layer"
  }
  dict set pins $name [list $edge $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

result "pin edges" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $port_count ports off their planned edge[expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {; }])" : ""}]"
result "pin layers" [expr {[llength $wrong_layer] == 0}] \
  "[llength $wrong_layer] ports off M3/M5 (north, south) or M4 (west)[expr {[llength $wrong_layer] ? " ([join [lrange $wrong_layer 0 4] {; }])" : ""}]"

# Northbound bits face across the channel: same x and layer on both edges.
set pairs 0
set unfaced {}
dict for {name pin} $pins {
  if {![regexp {^northbound_in_(.*)$} $name -> field]} {
    continue
  }
  incr pairs
  set partner northbound_out_$field
  if {![dict exists $pins $partner]} {
    lappend unfaced "$partner missing"
  } elseif {[lrange [dict get $pins $partner] 1 2] ne [lrange $pin 1 2]} {
    lappend unfaced "$name / $partner"
  }
}
result "northbound facing" [expr {$pairs > 0 && [llength $unfaced] == 0}] \
  "[llength $unfaced] of $pairs pairs apart[expr {[llength $unfaced] ? " ([join [lrange $unfaced 0 4] {; }])" : ""}]"

# Southbound slot s on the north edge faces slot s of the south edge, and
# the four slots of one mask bit are neighbours on the south edge.
set mask_width [expr {[llength [dict keys $pins {southbound_out_mask*}]] / 4}]
set south_x {}
dict for {name pin} $pins {
  if {[lindex $pin 0] eq "south"} {
    lappend south_x [lindex $pin 2]
  }
}
set south_x [lsort -integer -unique $south_x]
set unfaced {}
set apart {}
for {set bit 0} {$bit < $mask_width} {incr bit} {
  set slot_x {}
  for {set slot 0} {$slot < 4} {incr slot} {
    set out "southbound_out_mask\[[expr {$mask_width * $slot + $bit}]\]"
    set in  "southbound_in_mask\[[expr {$mask_width * $slot + $bit}]\]"
    if {![dict exists $pins $out]} {
      lappend unfaced "$out missing"
      continue
    }
    lappend slot_x [lindex [dict get $pins $out] 2]
    if {$slot < 3} {
      if {![dict exists $pins $in]} {
        lappend unfaced "$in missing"
      } elseif {[lrange [dict get $pins $in] 1 2] ne [lrange [dict get $pins $out] 1 2]} {
        lappend unfaced "$in / $out"
      }
    }
  }
  if {[llength $slot_x] == 4} {
    set first [lsearch -exact $south_x [lindex $slot_x 0]]
    if {[lrange $south_x $first [expr {$first + 3}]] ne $slot_x} {
      lappend apart "mask bit $bit"
    }
  }
}
result "southbound facing" [expr {$mask_width > 0 && [llength $unfaced] == 0}] \
  "[llength $unfaced] of [expr {3 * $mask_width}] slots apart[expr {[llength $unfaced] ? " ([join [lrange $unfaced 0 4] {; }])" : ""}]"
result "southbound interleave" [expr {$mask_width > 0 && [llength $apart] == 0}] \
  "[llength $apart] of $mask_width mask bits without four adjacent slots in order[expr {[llength $apart] ? " ([join [lrange $apart 0 4] {; }])" : ""}]"

# At most one pin in every two tracks, each on a track.
set crowded {}
set off_track {}
foreach edge {north south west} {
  foreach layer_name $planned_layers($edge) {
    set layer  [$tech findLayer $layer_name]
    set grid   [$block findTrackGrid $layer]
    set index  [expr {$edge eq "west" ? 3 : 2}]
    set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set places {}
    dict for {name pin} $pins {
      if {[lindex $pin 0] eq $edge && [lindex $pin 1] eq $layer_name} {
        lappend places [list [lindex $pin $index] $name]
        if {[lsearch -exact -integer -sorted $tracks [lindex $pin $index]] < 0} {
          lappend off_track $name
        }
      }
    }
    set places [lsort -integer -index 0 $places]
    for {set i 1} {$i < [llength $places]} {incr i} {
      set gap [expr {[lindex $places $i 0] - [lindex $places [expr {$i - 1}] 0]}]
      if {$gap < 2 * $pitch} {
        lappend crowded "[lindex $places $i 1] on $layer_name"
      }
    }
  }
}
result "pin spacing" [expr {[llength $crowded] == 0 && [llength $off_track] == 0}] \
  "[llength $crowded] pins closer than two tracks, [llength $off_track] off track[expr {[llength $crowded] + [llength $off_track] ? " ([join [lrange [concat $crowded $off_track] 0 4] {; }])" : ""}]"

# ----------------------------------------------------------------------
# Routing layers and keep-outs
# ----------------------------------------------------------------------
set highest 0
set top_layer [$tech findLayer M6]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr highest
      }
    }
  }
}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 1]] getRoutingLevel] > [$top_layer getRoutingLevel]} {
    incr highest
  }
}
result "routing layers" [expr {$route_min_layer eq "M2" && $route_max_layer eq "M6" && $highest == 0}] \
  "settings $route_min_layer to $route_max_layer (specification M2 to M6), $highest pin or supply shapes above M6"

set blockages [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}]
result "keep-outs" [expr {$blockages == [llength $floorplan_keepouts]}] \
  "$blockages in the database, [llength $floorplan_keepouts] in the settings"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    if {[string match SDFH* $master]} {
      dict set flops [$inst getName] 0
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
result "scan flops" [expr {[dict size $flops] > 0 && [llength $plain] == 0}] \
  "[dict size $flops] SDFH, [llength $plain] other flops or latches[expr {[llength $plain] ? " ([join [lrange $plain 0 4] {; }])" : ""}]"

# Scan inputs and scan outputs reached from a net, through buffers and
# inverters. Functional loads and ports are passed over.
proc scan_loads {net outputs} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] in $outputs} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_outputs [lmap chain $place_scan_chains {lindex $chain 1}]
set lengths {}
set broken {}
set chain_count 0
foreach chain $place_scan_chains {
  lassign $chain scan_input scan_output
  set bterm [$block findBTerm $scan_input]
  if {$bterm eq "NULL"} {
    lappend broken "$scan_input missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net $scan_outputs]
    if {[llength $loads] != 1} {
      lappend broken "$scan_input: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne $scan_output} {
        lappend broken "$scan_input ends on $target"
      } else {
        incr chain_count
      }
      break
    }
    set name [$target getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend broken "$scan_input: $name reached twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$target findITerm QN] getNet]
  }
  lappend lengths "$scan_input $length"
}
set unchained [dict size [dict filter $flops value 0]]
result "scan chains" [expr {$chain_count == 2 && [llength $place_scan_chains] == 2 && $unchained == 0 && [llength $broken] == 0}] \
  "$chain_count complete of 2 ([join $lengths {, }] flops), $unchained flops outside a chain[expr {[llength $broken] ? ", [join [lrange $broken 0 4] {; }]" : ""}]"

finish
