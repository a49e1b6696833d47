# ----------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_db $build/pdn.odb
flow_read_constraints
flow_dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer

# A level can replace the placer's modes, for example where the
# timing-driven mode fails on its hardened blocks.
if {![info exists place_global_modes]} {
  set place_global_modes {-timing_driven -routability_driven}
}
# A level may undo ABC's buffer chains before placing. ABC strings a high
# fanout net's loads along buffers in series, each driving the next and
# about ten loads, ordered by required time; placement then spreads the
# chain over its loads. On the top 1,233 of 2,183 synthesis buffers stood
# second or later in such a chain (up to ten deep), and a Booth digit
# register reached its last adders through four or five of them, 230 to
# 300 ps (runs P19 and P22, the worst setup paths at placement). Each
# chain's buffers are put in parallel on the chain's first net, so that
# every buffer is one stage from the driver; repair_design then sizes the
# driver or buffers that net by the placement.
if {[info exists place_flatten_buffer_chains] && $place_flatten_buffer_chains} {
  set block [ord::get_db_block]
  # Buffer instances by their output net.
  set buffer_of_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      dict set buffer_of_net [$output getName] $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input_iterm [$inst findITerm A]
    set input [$input_iterm getNet]
    if {$input eq "NULL" || ![dict exists $buffer_of_net [$input getName]]} {
      continue
    }
    # Walk up to the chain's first net: the net of a driver that is not a
    # buffer of the chain.
    set first $input
    while {[dict exists $buffer_of_net [$first getName]]} {
      set upstream [[[dict get $buffer_of_net [$first getName]] findITerm A] getNet]
      if {$upstream eq "NULL" || [$upstream isSpecial] || [$upstream getSigType] ne "SIGNAL"} {
        break
      }
      set first $upstream
    }
    if {$first ne $input} {
      $input_iterm disconnect
      $input_iterm connect $first
      incr moved
    }
  }
  puts "buffers moved from chains onto their chain's first net: $moved"
}
global_placement {*}$place_global_modes -density $place_density

# ----------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------
# Flops are split into one group per chain by x, west group first, and
# each group is threaded in horizontal bands from south to north, with
# the direction alternating from band to band. SDFH has only QN, so the
# chain inverts at every flop, which the shift pattern allows for.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set flops       [lsort -real -index 1 $flops]
set chain_count [llength $place_scan_chains]
set flop_count  [llength $flops]

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $place_scan_chains $chain] scan_input scan_output
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set group [lrange $flops $first $last]

  set x_values [lmap flop $group {lindex $flop 1}]
  set y_values [lmap flop $group {lindex $flop 2}]
  set group_width  [expr {max(1.0, [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values])}]
  set group_bottom [tcl::mathfunc::min {*}$y_values]
  set group_height [expr {max(1.0, [tcl::mathfunc::max {*}$y_values] - $group_bottom)}]

  # An even band count ends the chain on its starting (west) side.
  set bands [expr {max(2, 2 * round(sqrt([llength $group] * $group_height / (2.0 * $group_width)) / 2.0))}]
  set band_height [expr {$group_height / $bands * 1.000001}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach flop $group {
      if {int(([lindex $flop 2] - $group_bottom) / $band_height) == $band} {
        lappend members $flop
      }
    }
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 1 $members]
  }

  set previous [[$block findBTerm $scan_input] getNet]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output_term [$block findBTerm $scan_output]
  set tie_net [$output_term getNet]
  $output_term disconnect
  $output_term connect $previous

  puts $report [format "%-12s %-12s %6d flops %4d bands" $scan_input $scan_output [llength $ordered] $bands]
}
close $report

# A level whose chains do not end on its own ports threads them itself.
if {[info exists place_scan_script]} {
  source $place_scan_script
}
puts [exec cat $build/reports/scan_chains.txt]

# The scan outputs were tied low in RTL: remove ties and buffers that
# now drive nothing.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

flow_check_constraints
flow_write_db global_place
