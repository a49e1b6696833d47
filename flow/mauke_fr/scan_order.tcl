# ----------------------------------------------------------------------
# scan_order.tcl
# The top's chain segments threaded in order of clock arrival
# ----------------------------------------------------------------------
# Sourced at the end of clock_tree.tcl, once the tree is built and
# balanced. The place stage threads each chain's top flops in bands by
# location (scan_chains.tcl), before any tree exists, so a link often
# joins two register groups whose clocks arrive tens of ps apart. With
# the capture flop clocked later than the launch flop by more than the
# launch's clock to output less hold time and uncertainty, a scan link
# (no logic on it) misses hold: 1,681 scan inputs missed at the fast
# corner in run G20, 862 of them by more than 20 ps (probe H13), and the
# tree stage put in 10,039 hold buffers, most of them in the front end.
#
# Each chain keeps its flops and its two ends. Its flops are threaded
# from the latest clock arrival to the earliest, in bins of
# cts_scan_order_bin ps, each bin in the band order of the place stage.
# A link then launches no earlier than one bin before its capture. The
# bin is under the scan flop's clock to output at the fast corner (about
# 33 ps with derate) less its hold time, the hold uncertainty and the
# repair margin (about 7, 8 and 6 ps). The chain's first flop (after the
# scan_in port, whose data comes at the registers' mean arrival) and the
# tile's scan input after its last flop are left to hold repair.
#
# Arrivals are the fast corner's, on the parasitics loaded when this file
# is sourced, in each scene of cts_scan_order_scenes (one for each mode).
# A flop is threaded by the latest of them, the mode in which it is
# clocked latest, since a link misses hold when its capture comes late.
# A chain that forks, loops, passes through anything but buffers, or does
# not reach its tile stops the stage.

set so_block [ord::get_db_block]
set so_bin   $cts_scan_order_bin
set so_chain_count 8

proc so_is_scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# Scan inputs reached from a net through buffers: a list of {iterm net}
# pairs, where net is the one on the scan input itself.
proc so_reached {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[so_is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list $iterm $net]
    } elseif {[ct_is_tile $inst] && [string match scan_in* $pin]} {
      lappend found [list $iterm $net]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[so_reached [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc so_next {net chain count} {
  set found [so_reached $net 40]
  if {[llength $found] != 1} {
    error "scan_order: chain $chain reaches [llength $found] scan inputs from net [$net getName] after $count flops"
  }
  return [lindex $found 0]
}

# Arrivals of flops by name, in the SDC's unit (ps): one list in the
# order of cts_scan_order_scenes, and its latest
proc so_arrivals {flops} {
  set arrivals [dict create]
  foreach inst $flops {
    set pin [get_pins "[$inst getName]/CLK"]
    set values [lmap scene $::cts_scan_order_scenes {backend_clock_arrival $pin $scene min}]
    dict set arrivals [$inst getName] [list [tcl::mathfunc::max {*}$values] $values]
  }
  return $arrivals
}

# Links whose capture flop is clocked after its launch flop, in ps, by
# the latest arrival (index "") or in one scene (its index)
proc so_late_links {order arrivals {index ""}} {
  set count 0
  set worst 0.0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set capture [dict get $arrivals [$inst getName]]
      set launch  [dict get $arrivals [$previous getName]]
      if {$index eq ""} {
        set late [expr {[lindex $capture 0] - [lindex $launch 0]}]
      } else {
        set late [expr {[lindex $capture 1 $index] - [lindex $launch 1 $index]}]
      }
      if {$late > 0} {
        incr count
        set worst [expr {max($worst, $late)}]
      }
    }
    set previous $inst
  }
  return [list $count $worst]
}

set so_report [open $build/reports/cts_scan_order.txt w]
puts $so_report "Scan chain segments of the top in order of clock arrival (scan_order.tcl)"
puts $so_report "Arrivals at the fast corner in $cts_scan_order_scenes on the tree stage's placement parasitics; bin $so_bin ps"
set so_columns [format "%-6s %6s %5s %9s %9s %13s %13s %13s %13s" chain flops bins "first ps" "last ps" "late before" "worst before" "late after" "worst after"]
foreach scene $cts_scan_order_scenes {
  append so_columns [format " %13s %13s" "late $scene" "worst $scene"]
}
puts $so_report $so_columns
for {set chain 0} {$chain < $so_chain_count} {incr chain} {
  set port [$so_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_order: no net on scan_in\[$chain\]"
  }
  set flops {}
  set links {}
  lassign [so_next [$port getNet] $chain 0] iterm link
  while {![ct_is_tile [$iterm getInst]]} {
    set inst [$iterm getInst]
    if {[llength $flops] > 20000} {
      error "scan_order: chain $chain loops"
    }
    lappend flops $inst
    lappend links $link
    lassign [so_next [[$inst findITerm QN] getNet] $chain [llength $flops]] iterm link
  }
  set tile_iterm $iterm
  lappend links $link
  if {[llength $flops] == 0} {
    error "scan_order: chain $chain has no top flop ahead of its tile"
  }

  # Flop i drives links i+1: the net that reached its successor.
  set arrivals [so_arrivals $flops]
  set keyed {}
  set index 0
  foreach inst $flops {
    set arrival [lindex [dict get $arrivals [$inst getName]] 0]
    lappend keyed [list [expr {-int(floor($arrival / $so_bin))}] $index $inst $arrival]
    incr index
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set order [lmap entry $sorted {lindex $entry 2}]
  set bins  [llength [lsort -unique [lmap entry $sorted {lindex $entry 0}]]]
  lassign [so_late_links $flops $arrivals] late_before worst_before

  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  $tile_iterm disconnect
  set out_link [dict create]
  foreach inst $flops link [lrange $links 1 end] {
    dict set out_link [$inst getName] $link
  }
  set previous [lindex $links 0]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [dict get $out_link [$inst getName]]
  }
  $tile_iterm connect $previous

  lassign [so_late_links $order $arrivals] late_after worst_after
  set row [format "%-6d %6d %5d %9.1f %9.1f %13d %13.1f %13d %13.1f" $chain [llength $flops] $bins \
             [lindex $sorted 0 3] [lindex $sorted end 3] $late_before $worst_before $late_after $worst_after]
  foreach scene $cts_scan_order_scenes index [ct_range [llength $cts_scan_order_scenes]] {
    append row [format " %13d %13.1f" {*}[so_late_links $order $arrivals $index]]
  }
  puts $so_report $row
}
close $so_report
puts "scan_order: [exec cat $build/reports/cts_scan_order.txt]"
