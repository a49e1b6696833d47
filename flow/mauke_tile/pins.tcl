# ----------------------------------------------------------------------
# pins.tcl
# Tile pin plan: bit-sliced, mirrored north and south
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set lanes  [expr {[llength [get_ports northbound_in_increment*]] / 111}]

# ----------------------------------------------------------------------
# Slots on the north and south edges
# ----------------------------------------------------------------------
# Every second track of M3 and M5, merged by x. M5 tracks beside the M5
# straps are skipped, because a pin there would face a supply wire.
set core_left [expr {[$core xMin] / double($dbu)}]
set strap_zones {}
for {set x [expr {$core_left + $pdn_m5_offset}]} {$x < $width} {set x [expr {$x + $pdn_m5_pitch}]} {
  lappend strap_zones [list [expr {$x - 0.1}] [expr {$x + 2 * $pdn_m5_width + $pdn_m5_spacing + 0.1}]]
}

set slots {}
foreach layer_name $pins_edge_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set index 0
  foreach x_dbu [$grid getGridX] {
    set x [expr {$x_dbu / double($dbu)}]
    if {$index % $pins_track_spacing == 0 && $x > $pins_corner_keepout && $x < $width - $pins_corner_keepout} {
      set clear 1
      if {$layer_name eq "M5"} {
        foreach zone $strap_zones {
          if {$x > [lindex $zone 0] && $x < [lindex $zone 1]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        lappend slots [list $x $layer_name]
      }
    }
    incr index
  }
}
set slots [lsort -real -index 0 $slots]

# ----------------------------------------------------------------------
# Field order, west to east
# ----------------------------------------------------------------------
# Each edge has its own slice: its increments, with base, A and B in the
# middle, interleaved by weight (base bit k beside A and B bit k-4), so
# the row step and the pixel sums stay local. The mask bits of a lane sit
# beside that lane's increment in the middle slice. Every mask bit takes
# four neighbouring slots, slot 0 to 3 from west to east, so the slot
# shift is a jog of one slot.
set positions {valid}
for {set e 0} {$e < 3} {incr e} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} {
      for {set k 0} {$k < 42} {incr k} {
        lappend positions [list base [expr {42 * $e + $k}]]
        if {$k >= 4 && $k < 36} {
          lappend positions [list edge_a [expr {32 * $e + $k - 4}]]
          lappend positions [list edge_b [expr {32 * $e + $k - 4}]]
        }
      }
    }
    for {set k 0} {$k < 37} {incr k} {
      lappend positions [list increment [expr {37 * ($lanes * $e + $lane) + $k}]]
    }
    if {$e == 1} {
      for {set pixel 0} {$pixel < 4} {incr pixel} {
        for {set slot 0} {$slot < 4} {incr slot} {
          lappend positions [list mask [expr {$lanes * $pixel + $lane}] $slot]
        }
      }
    }
  }
}

set needed    [llength $positions]
set available [llength $slots]
if {$needed > $available} {
  error "pins: $needed slots needed on the north and south edges, $available fit in [format %.3f $width] um"
}
puts "pins: $needed of $available slots used on the north and south edges"

# ----------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------
# Positions are spread evenly over the slots. Both edges use the same
# slot for the same position, so every pin faces its partner.
set mask_width [expr {4 * $lanes}]
set pin_length $pins_length
for {set position 0} {$position < $needed} {incr position} {
  lassign [lindex $slots [expr {int($position * $available / $needed)}]] x layer_name
  set layer_width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set field [lindex $positions $position]

  switch [lindex $field 0] {
    valid {
      set south_pin northbound_in_valid
      set north_pin northbound_out_valid
    }
    mask {
      lassign $field kind bit slot
      set south_pin "southbound_out_mask\[[expr {$mask_width * $slot + $bit}]\]"
      if {$slot < 3} {
        set north_pin "southbound_in_mask\[[expr {$mask_width * $slot + $bit}]\]"
      } else {
        set north_pin ""
      }
    }
    default {
      lassign $field name bit
      set south_pin "northbound_in_$name\[$bit\]"
      set north_pin "northbound_out_$name\[$bit\]"
    }
  }

  place_pin -pin_name $south_pin -layer $layer_name -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $layer_width $pin_length]
  if {$north_pin ne ""} {
    place_pin -pin_name $north_pin -layer $layer_name -location [list $x [expr {$height - $pin_length / 2}]] \
      -pin_size [list $layer_width $pin_length]
  }
}

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------
# Chains enter low and leave high on the west edge, where the column's
# channel stitches them from tile to tile. clk sits at the middle.
set side_layer [lindex $pins_side_layers 0]
set layer      [[ord::get_db_tech] findLayer $side_layer]
set grid       [$block findTrackGrid $layer]
set tracks     [$grid getGridY]
set layer_width [expr {[$layer getWidth] / double($dbu)}]

set west_pins {
  {scan_in[0]   0.25}
  {scan_in[1]   0.27}
  {test_mode    0.44}
  {scan_en      0.46}
  {rst_n        0.48}
  {clk          0.50}
  {stall        0.52}
  {scan_out[0]  0.73}
  {scan_out[1]  0.75}
}
foreach entry $west_pins {
  lassign $entry pin fraction
  set target [expr {round($fraction * $height * $dbu)}]
  set best [lindex $tracks 0]
  foreach y $tracks {
    if {abs($y - $target) < abs($best - $target)} {
      set best $y
    }
  }
  place_pin -pin_name $pin -layer $side_layer -location [list [expr {$pin_length / 2}] [expr {$best / double($dbu)}]] \
    -pin_size [list $pin_length $layer_width]
}
