# ----------------------------------------------------------------------
# check_die.tcl
# Top die against its floorplan and cell-mix targets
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
  puts "check_die: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# The first five entries of a list, for the detail of a line
proc first_five {entries} {
  if {![llength $entries]} {
    return ""
  }
  set more [expr {[llength $entries] > 5 ? "; ..." : ""}]
  return " ([join [lrange $entries 0 4] {; }]$more)"
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# A second database, read beside the one under test
proc read_block {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return [[$db getChip] getBlock]
}

# ----------------------------------------------------------------------
# Settings and database
# ----------------------------------------------------------------------
if {[catch {
  set level $::env(FLOW_LEVEL)
  set build $::env(FLOW_BUILD)
  source flow/$level/config.tcl
  set tile_config [interp create]
  $tile_config eval [list source flow/$tile_master/config.tcl]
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
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc level_of {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------
set tiles  {}
set faults {}
set count  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  incr count
  set name [$inst getName]
  if {![regexp {^u_tile_r([0-9])_c([0-9])$} $name -> row column] || $row >= $tile_rows || $column >= $tile_columns} {
    lappend faults "$name outside u_tile_r<row>_c<column> of the $tile_rows x $tile_columns array"
    continue
  }
  dict set tiles $row,$column $inst
  if {[$inst getOrient] ne "R0"} {
    lappend faults "$name in [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    lappend faults "$name not placed"
  }
}

proc tile {row column} {
  if {[dict exists $::tiles $row,$column]} {
    return [dict get $::tiles $row,$column]
  }
  return NULL
}

# One x per column and one y per row, rising to the east and north
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set inst [tile $row $column]
    if {$inst eq "NULL"} {
      lappend faults "u_tile_r${row}_c$column missing"
      continue
    }
    lassign [$inst getLocation] x y
    set south [tile 0 $column]
    set west  [tile $row 0]
    if {$south ne "NULL" && $x != [lindex [$south getLocation] 0]} {
      lappend faults "[$inst getName] at x [um $x], row 0 of its column at [um [lindex [$south getLocation] 0]]"
    }
    if {$west ne "NULL" && $y != [lindex [$west getLocation] 1]} {
      lappend faults "[$inst getName] at y [um $y], column 0 of its row at [um [lindex [$west getLocation] 1]]"
    }
    set below [tile [expr {$row - 1}] $column]
    set left  [tile $row [expr {$column - 1}]]
    if {$below ne "NULL" && $y <= [lindex [$below getLocation] 1]} {
      lappend faults "[$inst getName] not north of row [expr {$row - 1}]"
    }
    if {$left ne "NULL" && $x <= [lindex [$left getLocation] 0]} {
      lappend faults "[$inst getName] not east of column [expr {$column - 1}]"
    }
  }
}
# The strip lies under the lowest tile.
proc array_base {level_block} {
  set base [[$level_block getDieArea] yMax]
  foreach inst [$level_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set base [expr {min($base, [[$inst getBBox] yMin])}]
    }
  }
  return $base
}
set array_base [array_base $block]

set planned [expr {$tile_rows * $tile_columns}]
result "tiles" [expr {$count == $planned && [llength $faults] == 0}] \
  "$count instances of $tile_master, planned $planned in R0 on a $tile_rows x $tile_columns grid,\
 [llength $faults] misplaced[first_five $faults]"

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------
# Each figure is measured per tile: the west channel from the tile to
# its west neighbour or the die edge, the row channel from the tile to
# the one above, and the north margin from row 3 to the die edge.
set channel_limit 10.0

proc span {values} {
  set values [lsort -real $values]
  if {[lindex $values 0] == [lindex $values end]} {
    return [lindex $values 0]
  }
  return "[lindex $values 0] to [lindex $values end]"
}

set figures {}
set faults  {}
proc channel {label inst width} {
  global faults channel_limit
  set microns [um $width]
  if {$microns <= 0 || $microns > $channel_limit} {
    lappend faults "[$inst getName] $label $microns"
  }
  return $microns
}

set last_row [expr {$tile_rows - 1}]
for {set column 0} {$column < $tile_columns} {incr column} {
  set widths {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    set inst [tile $row $column]
    set left [tile $row [expr {$column - 1}]]
    if {$inst eq "NULL" || ($column > 0 && $left eq "NULL")} {
      continue
    }
    set edge [expr {$column == 0 ? [$die xMin] : [[$left getBBox] xMax]}]
    lappend widths [channel west $inst [expr {[[$inst getBBox] xMin] - $edge}]]
  }
  if {[llength $widths]} {
    lappend figures "west c$column [span $widths]"
  } else {
    lappend faults "west channel of column $column not measured"
  }
}
for {set row 0} {$row < $last_row} {incr row} {
  set widths {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    set inst  [tile $row $column]
    set above [tile [expr {$row + 1}] $column]
    if {$inst ne "NULL" && $above ne "NULL"} {
      lappend widths [channel north $inst [expr {[[$above getBBox] yMin] - [[$inst getBBox] yMax]}]]
    }
  }
  if {[llength $widths]} {
    lappend figures "rows $row-[expr {$row + 1}] [span $widths]"
  } else {
    lappend faults "channel above row $row not measured"
  }
}
set widths {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set inst [tile $last_row $column]
  if {$inst ne "NULL"} {
    lappend widths [channel margin $inst [expr {[$die yMax] - [[$inst getBBox] yMax]}]]
  }
}
if {[llength $widths]} {
  lappend figures "north margin [span $widths]"
} else {
  lappend faults "north margin not measured"
}
result "channel widths" [expr {[llength $faults] == 0}] \
  "[join $figures {, }] um, limit $channel_limit um[first_five $faults]"

# ----------------------------------------------------------------------
# Pin facing
# ----------------------------------------------------------------------
# Northbound bit i leaves the lower tile's north edge and enters the
# upper tile's south edge. Southbound slots 0 to 2 of the upper tile
# leave its south edge and enter the same slots of the lower tile, and
# its slot 3 is left unread. Partners share one net, x and layer.
set master [[ord::get_db] findMaster $tile_master]
if {$master eq "NULL"} {
  result "pin facing" 0 "no master $tile_master in the database"
  finish
}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set boxes [[lindex [$mterm getMPins] 0] getGeometry]
  dict set pin_layers [$mterm getName] [[[lindex $boxes 0] getTechLayer] getName]
}

proc pin_place {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [dict get $::pin_layers $pin] [$iterm getNet]]
}

set pairs    0
set apart    {}
set unjoined {}
for {set column 0} {$column < $tile_columns} {incr column} {
  for {set row 0} {$row < $last_row} {incr row} {
    set lower [tile $row $column]
    set upper [tile [expr {$row + 1}] $column]
    if {$lower eq "NULL" || $upper eq "NULL"} {
      lappend apart "rows $row-[expr {$row + 1}] of column $column missing"
      continue
    }
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {[regexp {^northbound_out_(.*)$} $pin -> field]} {
        set from [list $lower $pin]
        set to   [list $upper northbound_in_$field]
      } elseif {[regexp {^southbound_in_(.*)$} $pin -> field]} {
        set from [list $upper southbound_out_$field]
        set to   [list $lower $pin]
      } else {
        continue
      }
      incr pairs
      set out [pin_place {*}$from]
      set in  [pin_place {*}$to]
      set names "[[lindex $from 0] getName]/[lindex $from 1] to [[lindex $to 0] getName]/[lindex $to 1]"
      if {![llength $out] || ![llength $in]} {
        lappend apart "$names: pin missing"
      } elseif {[lrange $out 0 1] ne [lrange $in 0 1]} {
        lappend apart "$names: x [um [lindex $out 0]] [lindex $out 1] against [um [lindex $in 0]] [lindex $in 1]"
      } elseif {[lindex $out 2] eq "NULL" || [lindex $out 2] ne [lindex $in 2]} {
        lappend unjoined $names
      }
    }
  }
}
result "pin facing" [expr {$pairs > 0 && [llength $apart] == 0 && [llength $unjoined] == 0}] \
  "$pairs tile-to-tile pairs, [llength $apart] apart[first_five $apart], [llength $unjoined] not on one net[first_five $unjoined]"

# ----------------------------------------------------------------------
# Top pins
# ----------------------------------------------------------------------
# Setup, AXI4-Lite, reset and test ports on the west edge of the strip,
# quad_ ports and clk on the south edge within the centre span.
proc planned_edge {name} {
  if {[regexp {^(quad_|clk$)} $name]} {
    return south
  }
  if {[regexp {^(setup_|s_axi_|rst_n$|scan_|test_mode$|axi_phase$)} $name]} {
    return west
  }
  return none
}

array set planned_layers [list west $pins_west_layers south $pins_south_layers]
set centre      [expr {([$die xMin] + [$die xMax]) / 2}]
set south_half  [expr {round($pins_south_span * $dbu / 2)}]
set port_count  0
set misplaced   {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr port_count
  set name [$bterm getName]
  set plan [planned_edge $name]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$plan eq "none"} {
    lappend misplaced "$name has no planned edge"
    continue
  }
  if {[llength $boxes] != 1} {
    lappend misplaced "$name has [llength $boxes] shapes"
    continue
  }
  set box   [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  if {$edge ne $plan} {
    lappend misplaced "$name on $edge, planned $plan"
  } elseif {$edge eq "west" && [$box yMax] > $array_base} {
    lappend misplaced "$name at y [um [$box yMin]], above the strip"
  } elseif {$edge eq "south" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $south_half} {
    lappend misplaced "$name at x [um [$box xMin]], outside the centre $pins_south_span um"
  }
  if {$layer ni $planned_layers($plan)} {
    lappend wrong_layer "$name on $layer"
  }
}
result "top pins" [expr {$port_count > 0 && [llength $misplaced] == 0 && [llength $wrong_layer] == 0}] \
  "$port_count ports, [llength $misplaced] off their planned edge[first_five $misplaced],\
 [llength $wrong_layer] off [join $pins_west_layers /] (west) or [join $pins_south_layers /] (south)[first_five $wrong_layer]"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Standard-cell area, taps, fill and decap left out, over the rows of
# the strip under the array. The strip height is set by routing, not by
# cell area, and the figure over every row of the die is given beside it.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return block
  }
  if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
    return fill
  }
  return cell
}

proc utilization {level_block} {
  set cell_area 0.0
  foreach inst [$level_block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] eq "cell"} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set base [array_base $level_block]
  set strip_area 0.0
  set row_area   0.0
  foreach row [$level_block getRows] {
    set box  [$row getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    set row_area [expr {$row_area + $area}]
    if {[$box yMax] <= $base} {
      set strip_area [expr {$strip_area + $area}]
    }
  }
  if {$strip_area <= 0 || $row_area <= 0} {
    error "no rows under the array"
  }
  set scale [expr {double($::dbu) * $::dbu}]
  return [list [expr {$cell_area / $strip_area}] [expr {$cell_area / $scale}] [expr {$strip_area / $scale}] \
    [expr {$cell_area / $row_area}]]
}

set utilization_target    0.52
set utilization_tolerance [$tile_config eval set floorplan_utilization_tolerance]
if {[info exists ::env(CHECK_FLOORPLAN_DATABASE)] && $::env(CHECK_FLOORPLAN_DATABASE) ne ""} {
  set floorplan_database $::env(CHECK_FLOORPLAN_DATABASE)
} else {
  set floorplan_database $build/floorplan.odb
}
# A floorplan of another outline would give the figure of another run.
proc same_outline {first second} {
  set one [$first getDieArea]
  set two [$second getDieArea]
  if {[$one dx] != [$two dx] || [$one dy] != [$two dy] || [array_base $first] != [array_base $second]} {
    error "die [um [$one dx]] x [um [$one dy]] um with the array at [um [array_base $first]] um,\
      against [um [$two dx]] x [um [$two dy]] um at [um [array_base $second]] um in the database under test"
  }
}

if {[catch {
  set floorplan_block [read_block $floorplan_database]
  same_outline $floorplan_block $block
  lassign [utilization $floorplan_block] share cells strip every
} message]} {
  result "starting utilization" 0 "$floorplan_database: $message"
} else {
  result "starting utilization" [expr {abs($share - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f %% of the strip's rows (%.1f um2 of cells over %.1f um2), %.2f %% of all rows, target %.0f %% within %.1f points, %s" \
      [expr {100 * $share}] $cells $strip [expr {100 * $every}] [expr {100 * $utilization_target}] \
      [expr {100 * $utilization_tolerance}] $floorplan_database]
}

# The specification sets no final figure, so this line fails only on
# cells that outgrow the strip's rows.
if {[catch {
  lassign [utilization $block] share cells strip every
} message]} {
  result "final utilization" 0 "$::env(CHECK_DATABASE): $message"
} else {
  result "final utilization" [expr {$share <= 1.0}] \
    [format "%.2f %% of the strip's rows (%.1f um2 of cells over %.1f um2), %.2f %% of all rows, limit 100 %% (no target), %s" \
      [expr {100 * $share}] $cells $strip [expr {100 * $every}] $::env(CHECK_DATABASE)]
}

# ----------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------
set slvt_limit 0.35

proc slvt_share {name level_block source} {
  set kinds {block 0 tap 0 fill 0 cell 0}
  set slvt 0
  foreach inst [$level_block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict incr kinds $kind
    if {$kind eq "cell" && [string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set cells [dict get $kinds cell]
  if {$cells == 0} {
    result "SLVT share, $name" 0 "no standard cells in $source"
    return
  }
  set share [expr {double($slvt) / $cells}]
  result "SLVT share, $name" [expr {$share <= $::slvt_limit}] \
    [format "%.1f %% (%d SLVT of %d cells; %d taps, %d fill and decap, %d blocks left out), limit %.0f %%, %s" \
      [expr {100 * $share}] $slvt $cells [dict get $kinds tap] [dict get $kinds fill] [dict get $kinds block] \
      [expr {100 * $::slvt_limit}] $source]
}

slvt_share $design_name $block $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_TILE_DATABASE)] && $::env(CHECK_TILE_DATABASE) ne ""} {
  if {[catch {read_block $::env(CHECK_TILE_DATABASE)} tile_block]} {
    result "SLVT share, $tile_master" 0 $tile_block
  } else {
    slvt_share $tile_master $tile_block $::env(CHECK_TILE_DATABASE)
  }
} else {
  puts "note SLVT share, $tile_master: not checked, no tile database given"
}

# ----------------------------------------------------------------------
# Wires over the tiles
# ----------------------------------------------------------------------
# A signal or clock wire may enter a tile's outline only on a pin of
# that tile on its own net, on the pin's layer. Supply shapes may cross
# a tile on M7 and above, and join its M6 pins through the M6-M7 vias.
# The path walk passes over the router's patch rectangles, which Tcl
# cannot decode. Each patch sits on a point of its path, and that point
# is checked with the segment or via that ends there.
set outlines {}
dict for {key inst} $tiles {
  set box [$inst getBBox]
  lappend outlines [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every tile outline that the box overlaps, as {inst overlap} pairs. A
# straight wire across a row channel overlaps the tiles at both ends.
proc over_tiles {x0 y0 x1 y1} {
  set hits {}
  if {$y1 <= $::array_base} {
    return $hits
  }
  foreach outline $::outlines {
    lassign $outline inst a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
      lappend hits $inst [list [expr {max($x0, $a)}] [expr {max($y0, $b)}] [expr {min($x1, $c)}] [expr {min($y1, $d)}]]
    }
  }
  return $hits
}

# Pin access: the overlap lies within a pin of the tile on this net and
# layer, widened by the layer's width for the wire's end extension.
proc on_own_pin {net inst layers overlap} {
  lassign $overlap x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      continue
    }
    set layer [dict get $::pin_layers [[$iterm getMTerm] getName]]
    if {$layer ni $layers} {
      continue
    }
    set grow [[[ord::get_db_tech] findLayer $layer] getWidth]
    set box  [$iterm getBBox]
    if {$x0 >= [$box xMin] - $grow && $x1 <= [$box xMax] + $grow && $y0 >= [$box yMin] - $grow && $y1 <= [$box yMax] + $grow} {
      return 1
    }
  }
  return 0
}

# The layer of a wire, or the bottom and top layers of a via. Path
# shapes name their generated vias getVia, supply boxes getBlockVia.
proc box_layers {box block_via} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box $block_via]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set routed_layers {}
set signal_nets   0
set unrouted      0
set over          {}
set supply_over   {}
set shape_count   0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set hits [over_tiles [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $hits]} {
          continue
        }
        set lowest [lindex [box_layers $box getBlockVia] 0]
        if {[level_of $lowest] < [level_of M6] || ([level_of $lowest] == [level_of M6] && ![$box isVia])} {
          lappend supply_over "[$net getName] on $lowest over [[lindex $hits 0] getName]"
        }
      }
    }
    continue
  }

  if {[$net getITermCount] + [$net getBTermCount] >= 2} {
    incr signal_nets
    if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
      incr unrouted
    }
  }

  set boxes {}
  if {[$net getWire] ne "NULL"} {
    set walk [odb::dbWirePathItr]
    $walk begin [$net getWire]
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $piece]} {
        set shape [$piece cget -shape]
        lappend boxes [list [box_layers $shape getVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes [list [box_layers $box getBlockVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  foreach box $boxes {
    lassign $box layers x0 y0 x1 y1
    incr shape_count
    dict set routed_layers [join $layers -] 1
    foreach {inst overlap} [over_tiles $x0 $y0 $x1 $y1] {
      if {![on_own_pin $net $inst $layers $overlap]} {
        lappend over "[$net getName] on [join $layers -] at ([um $x0], [um $y0]) over [$inst getName]"
        break
      }
    }
  }
}

if {$shape_count == 0} {
  result "no top wire over a tile" 0 "not routed: no signal wires in $::env(CHECK_DATABASE) ($signal_nets nets)"
} else {
  result "no top wire over a tile" [expr {$unrouted == 0 && [llength $over] == 0 && [llength $supply_over] == 0}] \
    "$shape_count signal shapes, [llength $over] inside a tile outside its pins[first_five $over],\
 $unrouted of $signal_nets nets without wires, [llength $supply_over] supply shapes over a tile below M7[first_five $supply_over]"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# Settings M2 to M7 at the top. Routed segments stay on those layers,
# and vias only reach down to M1 for the cell pins. The tile's abstract
# uses nothing above M6.
set low  [level_of M2]
set high [level_of M7]
set faults {}
if {$route_min_layer ne "M2" || $route_max_layer ne "M7"} {
  lappend faults "settings $route_min_layer to $route_max_layer"
}
foreach layers [dict keys $routed_layers] {
  set levels [lmap layer [split $layers -] {level_of $layer}]
  if {[llength $levels] == 1 && ([lindex $levels 0] < $low || [lindex $levels 0] > $high)} {
    lappend faults "wires on $layers"
  } elseif {[llength $levels] == 2 && ([lindex $levels 0] < $low - 1 || [lindex $levels 1] > $high)} {
    lappend faults "vias $layers"
  }
}
set tile_highest [level_of [$tile_config eval set route_max_layer]]
set tile_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set tile_layers [$box getTechLayer] 1
    }
  }
}
foreach box [$master getObstructions] {
  dict set tile_layers [$box getTechLayer] 1
}
foreach layer [dict keys $tile_layers] {
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $tile_highest} {
    lappend faults "$tile_master abstract on [$layer getName]"
  }
}
set wire_layers [lsort [dict keys $routed_layers]]
result "routing layers" [expr {[llength $faults] == 0}] \
  "settings $route_min_layer to $route_max_layer (specification M2 to M7),\
 [expr {[llength $wire_layers] ? "wires and vias on [join $wire_layers {, }]" : "no routed wires to check"}],\
 $tile_master abstract up to [$tile_config eval set route_max_layer][first_five $faults]"

finish
