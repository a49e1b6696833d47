# ----------------------------------------------------------------------
# clock_tree.tcl
# The top's own clock tree, sourced by the tree stage in place of the
# common tree
# ----------------------------------------------------------------------
# Plan (specification, clocks and floorplan; review R8 and R9):
#   clk pin -> entry buffer -> clock_entry
#     clock_entry feeds, unbalanced, the divider register and the test
#     clock multiplexer (the early tap of R8);
#     an H in the row channel above row 0 (cts_h_row_channel) to one
#     root per column, in that column's west channel;
#       each column root drives the column's H-tree up its west channel
#       (trunk at the middle of the array, one branch for rows 0 and 1
#       and one for rows 2 and 3, each branch at equal wire to its two
#       tile clk pins) and the column's register tap;
#         the column register tap clocks that column's base and
#         alignment registers (R9) through copies of their clock gates;
#     a strip tap clocks all other registers of the strip.
# The tree builder then builds only below the taps and the clock gates.
# Every register group is then delayed to the tiles' mean register
# arrival (the tile's own mean insertion added to its clk pin arrival),
# by buffers ahead of the group's clock gate or tap buffer.
#
# Lengths in um, times in ps.

set ct_block  [ord::get_db_block]
set ct_dbu    [$ct_block getDbUnitsPerMicron]
set ct_db     [ord::get_db]
set ct_buffer [kit_cell $cts_buffer $cts_vt]
set ct_pad    [kit_cell $cts_pad_buffer $cts_pad_vt]

proc ct_dbu {um} { return [expr {round($um * $::ct_dbu)}] }
proc ct_um {dbu} { return [expr {$dbu / double($::ct_dbu)}] }

proc ct_master {name} {
  set master [$::ct_db findMaster $name]
  if {$master eq "NULL"} {
    error "clock_tree: no master $name"
  }
  return $master
}

# A tree net takes its buffer's name with _net added: with a net and an
# instance of one name, the SPEF's nodes of that net (name:N) read as pins
# of the instance, and OpenSTA dropped them (STA-1652 on clock_strip_tap,
# clock_column_tap_1 and others, run R02).
proc ct_net {name} {
  set name "${name}_net"
  set net [$::ct_block findNet $name]
  if {$net ne "NULL"} {
    error "clock_tree: net $name exists already"
  }
  set net [odb::dbNet_create $::ct_block $name]
  $net setSigType CLOCK
  return $net
}

# A cell at (x, y) in um, placed; the tree stage legalises it later.
proc ct_cell {name master x y} {
  set inst [odb::dbInst_create $::ct_block [ct_master $master] $name]
  if {$inst eq "NULL"} {
    error "clock_tree: cannot create $name"
  }
  $inst setLocation [ct_dbu $x] [ct_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A tree buffer from in_net to a new net named out_name.
proc ct_buffer {name x y in_net out_name} {
  set inst [ct_cell $name $::ct_buffer $x $y]
  [$inst findITerm A] connect $in_net
  set out [ct_net $out_name]
  [$inst findITerm Y] connect $out
  return $out
}

proc ct_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ct_range {n} {
  set values {}
  for {set i 0} {$i < $n} {incr i} {
    lappend values $i
  }
  return $values
}

proc ct_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc ct_location {inst} {
  set box [$inst getBBox]
  return [list [ct_um [expr {([$box xMin] + [$box xMax]) / 2}]] [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ct_centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [ct_location [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc ct_is_tile {inst} { return [expr {[[$inst getMaster] getName] eq $::tile_master}] }
proc ct_is_gate {inst} { return [string match ICG* [[$inst getMaster] getName]] }
proc ct_is_flop {inst} { return [expr {[$inst findITerm CLK] ne "NULL" && ![ct_is_gate $inst]}] }

# Single-input buffers and inverters, through which a register's link to
# a tile pin is followed.
proc ct_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Row-0 tile of a net's loads or driver, followed through repeaters.
# Returns the set of tile columns reached.
proc ct_columns_forward {net depth} {
  set columns {}
  if {$net eq "NULL" || $depth < 0} {
    return $columns
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[ct_is_tile $inst]} {
      if {[regexp {^u_tile_r0_c([0-9]+)$} [$inst getName] -> column]} {
        lappend columns $column
      } else {
        lappend columns other
      }
    } elseif {[ct_is_repeater $inst]} {
      lappend columns {*}[ct_columns_forward [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $columns]
}

proc ct_columns_backward {net depth} {
  set columns {}
  if {$net eq "NULL" || $depth < 0} {
    return $columns
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[ct_is_tile $inst]} {
      if {[regexp {^u_tile_r0_c([0-9]+)$} [$inst getName] -> column]} {
        lappend columns $column
      } else {
        lappend columns other
      }
    } elseif {[ct_is_repeater $inst]} {
      lappend columns {*}[ct_columns_backward [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $columns]
}

# The column of a register whose only tile links are to one row-0 tile
# (a column's base and alignment registers), else -1.
proc ct_register_column {inst} {
  # A register whose name places it in one column's logic belongs to
  # that column (cts_column_register_patterns, each a regular expression
  # whose first group is the column).
  foreach pattern $::cts_column_register_patterns {
    if {[regexp $pattern [$inst getName] -> column] && [lsearch -exact $::ct_columns $column] >= 0} {
      return $column
    }
  }
  set columns {}
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend columns {*}[ct_columns_forward [$iterm getNet] 3]
    }
  }
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL"} {
    lappend columns {*}[ct_columns_backward [$iterm getNet] 3]
  }
  set columns [lsort -unique $columns]
  if {[llength $columns] == 1 && [string is integer [lindex $columns 0]]} {
    return [lindex $columns 0]
  }
  return -1
}

# ----------------------------------------------------------------------
# The tiles and the clock's sinks
# ----------------------------------------------------------------------
set ct_clk_net [$ct_block findNet clk]
set ct_tiles   [dict create]
set ct_tile_x  [dict create]
foreach inst [$ct_block getInsts] {
  if {[regexp {^u_tile_r([0-9]+)_c([0-9]+)$} [$inst getName] -> row column]} {
    dict set ct_tiles $row $column $inst
    dict set ct_tile_x $column [ct_um [[$inst getBBox] xMin]]
  }
}
set ct_columns [lsort -integer [dict keys $ct_tile_x]]
set ct_rows    [lsort -integer [dict keys $ct_tiles]]
set ct_array_base [ct_um [[[dict get $ct_tiles 0 0] getBBox] yMin]]

# Channel centre of each column
set ct_channel_x [dict create]
set previous_east 0.0
foreach column $ct_columns {
  set west [dict get $ct_tile_x $column]
  if {$column > 0} {
    set previous_east [ct_um [[[dict get $ct_tiles 0 [expr {$column - 1}]] getBBox] xMax]]
  }
  dict set ct_channel_x $column [expr {($previous_east + $west) / 2}]
}

# Tile clk pin heights
set ct_pin_y [dict create]
foreach row $ct_rows {
  set box [[[dict get $ct_tiles $row 0] findITerm clk] getBBox]
  dict set ct_pin_y $row [ct_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ct_strip_y [expr {$ct_array_base - $cts_strip_top_inset}]

# Sinks of the root net, sorted by kind
set ct_divider  {}
set ct_mux      {}
set ct_gates    {}
set ct_flops    {}
set ct_tile_pins {}
foreach iterm [$ct_clk_net getITerms] {
  set inst [$iterm getInst]
  if {[ct_is_tile $inst]} {
    lappend ct_tile_pins $iterm
  } elseif {[string match $cts_early_tap_divider [$inst getName]]} {
    lappend ct_divider $iterm
  } elseif {[string match $cts_early_tap_mux [$inst getName]]} {
    lappend ct_mux $iterm
  } elseif {[ct_is_gate $inst]} {
    lappend ct_gates $iterm
  } elseif {[ct_is_flop $inst]} {
    lappend ct_flops $iterm
  } else {
    error "clock_tree: unexpected sink [$inst getName]/[[$iterm getMTerm] getName] on clk"
  }
}
if {[llength $ct_divider] != 1 || [llength $ct_mux] != 1} {
  error "clock_tree: the divider ([llength $ct_divider]) and the test multiplexer ([llength $ct_mux]) must each be one sink"
}
if {[llength $ct_tile_pins] != [llength $ct_rows] * [llength $ct_columns]} {
  error "clock_tree: [llength $ct_tile_pins] tile clk pins on clk"
}
puts "clock_tree: [llength $ct_tile_pins] tile pins, [llength $ct_gates] clock gates, [llength $ct_flops] registers on clk"

# ----------------------------------------------------------------------
# Entry and early tap
# ----------------------------------------------------------------------
set pin_box [[lindex [[$ct_block findBTerm clk] getBPins] 0] getBBox]
set core    [$ct_block getCoreArea]
set entry_x [ct_um [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]]
set entry_y [ct_um [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]]
set ct_entry [ct_net clock_entry]
set inst [ct_cell clock_entry $ct_buffer $entry_x $entry_y]
[$inst findITerm A] connect $ct_clk_net
[$inst findITerm Y] connect $ct_entry

ct_move [lindex $ct_divider 0] $ct_entry
ct_move [lindex $ct_mux 0] $ct_entry

# ----------------------------------------------------------------------
# The divider's output as the AXI clock's source
# ----------------------------------------------------------------------
# The divider register's output is data (its own toggle and axi_phase)
# and also the AXI clock, through the test multiplexer. Hold repair of
# the data paths would put its buffers on that clock path: in run C03
# it moved the AXI registers from 545 to 1,139 ps. So the clock path
# from the register to the multiplexer carries that path alone; every
# other load of its nets moves behind a buffer of its own, and the path
# is kept from repair.
proc ct_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set divider_path {}
foreach iterm [[[lindex $ct_mux 0] getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set path [list $iterm]
  set net  [$iterm getNet]
  for {set step 0} {$step < 4} {incr step} {
    set driver [ct_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match $cts_early_tap_divider [$inst getName]]} {
      set divider_path [linsert $path 0 $driver]
      break
    }
    if {![ct_is_repeater $inst]} {
      break
    }
    set input [$inst findITerm A]
    set path [linsert $path 0 $input $driver]
    set net [$input getNet]
  }
  if {[llength $divider_path]} {
    break
  }
}
if {![llength $divider_path]} {
  error "clock_tree: no path from the divider to the test multiplexer"
}
# The path alternates driver and load pins: driver, load, driver, ...
# insert_buffer needs parasitics estimated after the edits above.
estimate_parasitics -placement
set protected_nets {}
set protected_cells {}
foreach {driver load} $divider_path {
  set net    [$driver getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $load} {
      lappend others [get_pins [ct_pin_name $iterm]]
    }
  }
  if {[llength $others]} {
    insert_buffer -buffer_cell $ct_pad -net [get_nets [$net getName]] -load_pins $others \
      -buffer_name clock_divider_data_[llength $protected_nets] -net_name clock_divider_data_[llength $protected_nets]_net
  }
  lappend protected_nets [$net getName]
  if {![string match $cts_early_tap_divider [[$driver getInst] getName]]} {
    lappend protected_cells [[$driver getInst] getName]
  }
}
# The data loads behind those buffers (the divider's own toggle and
# axi_phase) are launched from the early tap, about 230 ps ahead of the
# strip registers at the fast corner, and hold repair does not buffer
# them, since the path carries the AXI clock's source: axi_phase missed
# hold by 142.1 ps at the fast corner on P21's global route (probe H15)
# and the repair left it. A chain of cts_divider_data_buffers buffers
# delays those loads; setup from the divider has over 700 ps to spare.
# insert_buffer appends a number to the names that it is given, so the
# data nets are found from the buffers' outputs.
set data_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_divider_data_* [$inst getName]]} {
    lappend data_nets [[[$inst findITerm Y] getNet] getName]
  }
}
if {![llength $data_nets]} {
  error "clock_tree: no data buffer behind the divider"
}
set divider_delay_count 0
set divider_delay_nets {}
foreach data_net $data_nets {
  for {set stage 0} {$stage < $cts_divider_data_buffers} {incr stage} {
    lappend divider_delay_nets $data_net
    set load_iterms {}
    foreach iterm [[$block findNet $data_net] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_iterms $iterm
      }
    }
    insert_buffer -buffer_cell $ct_pad -net [get_nets $data_net] \
      -load_pins [lmap iterm $load_iterms {get_pins [ct_pin_name $iterm]}] \
      -buffer_name clock_divider_delay -net_name clock_divider_delay_net
    # The loads now hang on the new buffer's net.
    set data_net [[[lindex $load_iterms 0] getNet] getName]
    incr divider_delay_count
  }
}
puts "clock_tree: $divider_delay_count delay buffers on the divider's data loads"
# The chain is kept from repair, nets too: hold repair stopped with
# RSZ-3009 when it buffered a net whose only load was a kept buffer
# (run P24). Its supply pins are connected first: the later stages'
# global_connect passes over kept cells, and the final stage of run E04
# stopped on their 56 open supply pins.
global_connect
set_dont_touch [get_cells clock_divider_delay*]
set_dont_touch [get_nets $divider_delay_nets]
set_dont_touch [get_nets $protected_nets]
if {[llength $protected_cells]} {
  set_dont_touch [get_cells $protected_cells]
}
puts "clock_tree: divider path to the multiplexer kept from repair: nets $protected_nets, cells $protected_cells"

# ----------------------------------------------------------------------
# H to the column roots
# ----------------------------------------------------------------------
proc ct_mean {values} { return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] }

# The H's horizontal nets run in the row channel above row
# cts_h_row_channel, between the tiles, where the placement has no rows:
# its buffers stand only where that channel crosses a west channel. On
# the strip top, the global route's rip-up rounds took these nets around
# the strip's congested centre (clock_strip_h about 759 um for a 200 um
# span, probes H01 to H07). The centre is the crossing of the middle
# column channel nearest the clk pin; one arm goes to the channel on
# each side of it, the west arm serving the columns west of the centre
# and the east arm the rest. Each arm buffer drives one column root
# beside it and one a channel away, so the arms are equal and the roots
# differ by one channel pitch of wire (measured below).
proc ct_h_plan {entry_x} {
  set columns $::ct_columns
  if {[llength $columns] != 4} {
    error "clock_tree: the H plans 4 columns, found [llength $columns]"
  }
  set row $::cts_h_row_channel
  if {$row < 0 || $row + 1 >= [llength $::ct_rows]} {
    error "clock_tree: cts_h_row_channel $row has no row above it"
  }
  set top    [ct_um [[[dict get $::ct_tiles $row 0] getBBox] yMax]]
  set bottom [ct_um [[[dict get $::ct_tiles [expr {$row + 1}] 0] getBBox] yMin]]
  set y [expr {($top + $bottom) / 2}]
  set x1 [dict get $::ct_channel_x 1]
  set x2 [dict get $::ct_channel_x 2]
  set centre [expr {abs($entry_x - $x2) <= abs($entry_x - $x1) ? 2 : 1}]
  set west_arm [expr {$centre - 1}]
  set east_arm [expr {$centre + 1}]
  return [dict create y $y centre_x [dict get $::ct_channel_x $centre] \
    west [list [dict get $::ct_channel_x $west_arm] [lrange $columns 0 $centre-1]] \
    east [list [dict get $::ct_channel_x $east_arm] [lrange $columns $centre end]]]
}
set ct_h [ct_h_plan $entry_x]
set ct_h_y [dict get $ct_h y]
puts "clock_tree: H at y [format %.2f $ct_h_y] um, centre x [format %.2f [dict get $ct_h centre_x]] um"

set ct_strip_h [ct_buffer clock_strip_h [dict get $ct_h centre_x] $ct_h_y $ct_entry clock_strip_h]
set ct_column_root [dict create]
foreach side {west east} {
  lassign [dict get $ct_h $side] arm_x group
  set net [ct_buffer clock_strip_$side $arm_x $ct_h_y $ct_strip_h clock_strip_$side]
  foreach column $group {
    dict set ct_column_root $column \
      [ct_buffer clock_column_$column [dict get $ct_channel_x $column] $ct_h_y $net clock_column_$column]
  }
}

# ----------------------------------------------------------------------
# One H-tree per column in its west channel
# ----------------------------------------------------------------------
foreach column $ct_columns {
  set x [dict get $ct_channel_x $column]
  set pairs [list [lrange $ct_rows 0 1] [lrange $ct_rows 2 3]]
  set branch_ys {}
  foreach pair $pairs {
    lappend branch_ys [ct_mean [lmap row $pair {dict get $ct_pin_y $row}]]
  }
  set trunk [ct_buffer clock_trunk_$column $x [ct_mean $branch_ys] [dict get $ct_column_root $column] clock_trunk_$column]
  foreach pair $pairs y $branch_ys index {0 1} {
    set branch [ct_buffer clock_branch_${column}_$index $x $y $trunk clock_branch_${column}_$index]
    foreach row $pair {
      ct_move [[dict get $ct_tiles $row $column] findITerm clk] $branch
    }
  }
}

# ----------------------------------------------------------------------
# Column register taps (R9): base and alignment registers
# ----------------------------------------------------------------------
# Every register behind a clock gate on clk, or on clk itself, whose only
# links to tiles go to one row-0 tile, joins that column's tap. A gate
# with such registers is copied once for each column, with the same
# enables, and the registers move to the copy.
set ct_column_tap [dict create]
foreach column $ct_columns {
  dict set ct_column_tap $column \
    [ct_buffer clock_column_tap_$column [dict get $ct_channel_x $column] [expr {$ct_strip_y - $cts_strip_top_inset}] \
      [dict get $ct_column_root $column] clock_column_tap_$column]
}

# Each column tap net gets a tree of its own down to the clock pins of
# its gate copies. A single buffer at the column's west channel driving
# all copies across the column's 89 um clocked the copies at the east end
# up to 143 ps after those at the west, which the balance's delay
# buffers, added only ahead of early groups, could not take back (run
# G20, column 2 on the global route); the scan links between those
# groups then missed hold at the fast corner by up to 163 ps (862
# endpoints below -20 ps, probe H13).
set ct_tree_nets [lmap column $ct_columns {dict get $ct_column_tap $column}]
set ct_group_roots {}
set ct_live_gates {}
set moved_registers 0
foreach gate_iterm $ct_gates {
  set gate  [$gate_iterm getInst]
  set gclk  [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set column [ct_register_column [$iterm getInst]]
    if {$column >= 0} {
      dict lappend by_column $column $iterm
    }
  }
  foreach column [dict keys $by_column] {
    set sinks [dict get $by_column $column]
    lassign [ct_centroid $sinks] x y
    set name "[$gate getName]_column_$column"
    set copy [ct_cell $name [[$gate getMaster] getName] $x $y]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [dict get $ct_column_tap $column]
    set copy_net [ct_net "[$gclk getName]_column_$column"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $sinks {
      ct_move $iterm $copy_net
    }
    incr moved_registers [llength $sinks]
    lappend ct_tree_nets $copy_net
    lappend ct_group_roots [list column_$column [$copy findITerm CLK]]
  }
  set left 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      incr left
    }
  }
  if {$left == 0} {
    puts "clock_tree: gate [$gate getName] left with no register, removed"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gclk
  } else {
    lappend ct_live_gates $gate_iterm
  }
}
set ct_gates $ct_live_gates
puts "clock_tree: $moved_registers registers moved to column taps"

# ----------------------------------------------------------------------
# Strip tap: all other gates and registers
# ----------------------------------------------------------------------
set strip_sinks {}
foreach iterm [concat $ct_gates $ct_flops] {
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] eq $ct_clk_net} {
    lappend strip_sinks $iterm
  }
}
# The strip tap's gates span the front end and the collector, about
# 300 um. On a single net, repair strung the tap's wire on four BUFx16f
# in series, which clocked the gates from 118 to 309 ps after the entry
# (run C18). The tap net gets a tree from the builder, as the column taps
# do, and so carries gates only.
# The strip tap hangs on a buffer of the H (cts_strip_tap_source), not on
# the entry. Fed from the entry, the strip's clock was mostly delay
# buffers and the columns' mostly the H's wire; cell delay shrinks from SS
# to FF and wire delay does not, so the front end ran ahead of column 0 at
# FF although the two were balanced at SS (92 ps on P21's worst path), and
# the feed's links into column 0 took about 2,000 hold buffers. On the H
# the strip shares the H's first stretch with every column. Lower on it
# the tap came late: on column 0's root the strip's earliest gate came
# 120.5 ps after the target (a trial of the tree stage on P29's
# placement), and on the west arm the latest strip group reached 598.0 ps
# on the global route (run P31, SS, late derate), where from the H's first
# buffer the latest register of the die reached 568.2 ps (run P32).
lassign [ct_centroid $strip_sinks] x y
set ct_strip_source [[[$ct_block findInst $cts_strip_tap_source] findITerm Y] getNet]
set ct_strip [ct_buffer clock_strip_tap $x $y $ct_strip_source clock_strip_tap]
lappend ct_tree_nets $ct_strip
set direct {}
set early  {}
foreach iterm $strip_sinks {
  set inst [$iterm getInst]
  if {[ct_is_gate $inst]} {
    ct_move $iterm $ct_strip
    lappend ct_group_roots [list strip $iterm]
  } else {
    set lead 0
    foreach {pattern pattern_lead} $cts_early_registers {
      if {[string match $pattern [$inst getName]]} {
        set lead $pattern_lead
      }
    }
    if {$lead > 0} {
      lappend early [list $iterm $lead]
    } else {
      lappend direct $iterm
    }
  }
}
# Registers clocked ahead of the rest (useful skew, cts_early_registers)
# hang one each on a buffer of their own on the entry net; the balance
# below aims that group at the target less its lead.
set ct_group_lead [dict create]
set ct_strip_feed_roots {}
foreach entry $early {
  lassign $entry iterm lead
  lassign [ct_location [$iterm getInst]] x y
  set index [dict size $ct_group_lead]
  set early_net [ct_buffer clock_early_$index $x $y $ct_entry clock_early_$index]
  ct_move $iterm $early_net
  lappend ct_tree_nets $early_net
  set early_root [[$ct_block findInst clock_early_$index] findITerm A]
  lappend ct_group_roots [list strip $early_root]
  lappend ct_strip_feed_roots $early_root
  dict set ct_group_lead [ct_pin_name $early_root] $lead
  puts "clock_tree: [[$iterm getInst] getName] on clock_early_$index, $lead ps ahead of the target"
}
if {[llength $early] != [llength $cts_early_registers] / 2} {
  error "clock_tree: cts_early_registers names [expr {[llength $cts_early_registers] / 2}] registers, [llength $early] found on clk"
}
proc ct_lead {root} {
  set key [ct_pin_name $root]
  if {[dict exists $::ct_group_lead $key]} {
    return [dict get $::ct_group_lead $key]
  }
  return 0
}

# ----------------------------------------------------------------------
# Large gates split by region
# ----------------------------------------------------------------------
# A gate's enable must be set up at its own clock pin, which comes as
# much before the registers as the tree below the gate is deep. Below the
# skid gate (556 registers) that tree took about 250 ps, and the gate's
# enable missed setup by 52.8 ps (run C04, func, placement parasitics).
# A gate with more registers than cts_gate_max_sinks is copied, with the
# same enables and clock, and its registers are split among the copies by
# halving their region along its longer side, so that each tree is
# shallow. Each copy is a register group of its own for the balance.
proc ct_bisect {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [ct_location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [ct_location [$iterm getInst]] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ct_bisect [lrange $sorted 0 $half-1] $limit] [ct_bisect [lrange $sorted $half end] $limit]]
}

set split_gates 0
set gate_copies 0
foreach group $ct_group_roots {
  lassign $group kind root
  set gate [$root getInst]
  if {![ct_is_gate $gate]} {
    continue
  }
  set gclk  [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set limit $cts_gate_max_sinks
  foreach {pattern pattern_limit} $cts_gate_max_sinks_by_name {
    if {[string match $pattern [$gate getName]]} {
      set limit $pattern_limit
    }
  }
  set parts [ct_bisect $sinks $limit]
  if {[llength $parts] < 2} {
    continue
  }
  incr split_gates
  # The first part stays on the gate itself.
  foreach part [lrange $parts 1 end] index [lrange [ct_range [llength $parts]] 1 end] {
    lassign [ct_centroid $part] x y
    set name "[$gate getName]_part_$index"
    set copy [ct_cell $name [[$gate getMaster] getName] $x $y]
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [ct_net "[$gclk getName]_part_$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $part {
      ct_move $iterm $copy_net
    }
    lappend ct_group_roots [list $kind [$copy findITerm CLK]]
    incr gate_copies
  }
}
puts "clock_tree: $split_gates gates over their register limit split, $gate_copies copies"

# The directly clocked registers hang on buffers of their own, each for
# one region of at most cts_direct_max_sinks registers. On one buffer the
# 66 of run P29 spread over the strip's width, and the builder's tree
# clocked them 60.8 ps apart on the global route (probe G30, slow, late).
# They and the early registers start on the entry net and move behind
# the strip tap's delay buffers once those are in (see the balance).
set direct_parts [ct_bisect $direct $cts_direct_max_sinks]
foreach part $direct_parts index [ct_range [llength $direct_parts]] {
  set name [expr {$index == 0 ? "clock_strip_registers" : "clock_strip_registers_part_$index"}]
  lassign [ct_centroid $part] x y
  set direct_net [ct_buffer $name $x $y $ct_entry $name]
  foreach iterm $part {
    ct_move $iterm $direct_net
  }
  lappend ct_tree_nets $direct_net
  set direct_root [[$ct_block findInst $name] findITerm A]
  lappend ct_group_roots [list strip $direct_root]
  lappend ct_strip_feed_roots $direct_root
}
puts "clock_tree: [llength $direct] directly clocked registers on [llength $direct_parts] buffers"

# Gated nets of the strip's gates
foreach inst [$ct_block getInsts] {
  if {[ct_is_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $ct_tree_nets $net] < 0} {
      lappend ct_tree_nets $net
    }
  }
}

# ----------------------------------------------------------------------
# AXI clock
# ----------------------------------------------------------------------
# A buffer after the test multiplexer takes its loads, so that the AXI
# registers' group has a root pin to be delayed at.
set mux_out [[lindex $ct_mux 0] getInst]
set mux_net NULL
foreach iterm [$mux_out getITerms] {
  if {[$iterm isOutputSignal]} {
    set mux_net [$iterm getNet]
  }
}
set axi_loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads $iterm
  }
}
lassign [ct_centroid $axi_loads] x y
set axi_net [ct_buffer clock_axi $x $y $mux_net clock_axi]
foreach iterm $axi_loads {
  ct_move $iterm $axi_net
}
lappend ct_tree_nets $axi_net
lappend ct_group_roots [list axi [[$ct_block findInst clock_axi] findITerm A]]

# ----------------------------------------------------------------------
# Trees below the taps and the gates
# ----------------------------------------------------------------------
foreach net $ct_tree_nets {
  $net setSigType CLOCK
}
set ct_tree_names [lmap net $ct_tree_nets {$net getName}]
puts "clock_tree: the tree builder builds below [llength $ct_tree_names] nets"
# The builder splits its net list at spaces, so the names go in as one
# string, without the braces of a Tcl list around escaped names. The
# trees get no non-default rule: with rules on their root nets, the
# global route of run G01 took the rules off one net at a time (GRT-0273)
# and ran ten more rounds after each, about four minutes a net.
clock_tree_synthesis \
  -clk_nets [join $ct_tree_names " "] \
  -apply_ndr none \
  -buf_list $ct_buffer \
  -root_buf $ct_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -repair_clock_nets

# ----------------------------------------------------------------------
# Stall and reset trees
# ----------------------------------------------------------------------
# stall and the core reset reach the 16 tiles by the same kind of tree
# as the clock: the H in the row channel and one H-tree per column in
# its west channel. The placement stage's repair had buffered these nets
# like any other; the tiles' pins leave that buffering for the tree, and
# repair buffers left driving nothing are removed.
proc ct_buffer_root {net} {
  # The net ahead of any buffers that repair put on it
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc ct_remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::ct_block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set loads 0
      if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$out getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

proc ct_data_tree {pin} {
  set roots {}
  foreach row $::ct_rows {
    foreach column $::ct_columns {
      set iterm [[dict get $::ct_tiles $row $column] findITerm $pin]
      lappend roots [ct_buffer_root [$iterm getNet]]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "clock_tree: the tiles' $pin pins come from [llength $roots] nets"
  }
  set root [lindex $roots 0]
  set y $::ct_h_y
  set h [ct_buffer ${pin}_tree_h [dict get $::ct_h centre_x] $y $root ${pin}_tree_h]
  foreach side {west east} {
    lassign [dict get $::ct_h $side] arm_x group
    set net [ct_buffer ${pin}_tree_$side $arm_x $y $h ${pin}_tree_$side]
    foreach column $group {
      set x [dict get $::ct_channel_x $column]
      set column_net [ct_buffer ${pin}_tree_column_$column $x $y $net ${pin}_tree_column_$column]
      set pairs [list [lrange $::ct_rows 0 1] [lrange $::ct_rows 2 3]]
      set branch_ys {}
      foreach pair $pairs {
        lappend branch_ys [ct_mean [lmap row $pair {dict get $::ct_pin_y $row}]]
      }
      set trunk [ct_buffer ${pin}_tree_trunk_$column $x [ct_mean $branch_ys] $column_net ${pin}_tree_trunk_$column]
      foreach pair $pairs branch_y $branch_ys index {0 1} {
        set branch [ct_buffer ${pin}_tree_branch_${column}_$index $x $branch_y $trunk ${pin}_tree_branch_${column}_$index]
        foreach row $pair {
          ct_move [[dict get $::ct_tiles $row $column] findITerm $pin] $branch
        }
      }
    }
  }
  # These are data nets.
  foreach net [$::ct_block getNets] {
    if {[string match ${pin}_tree_* [$net getName]]} {
      $net setSigType SIGNAL
    }
  }
  puts "clock_tree: $pin tree from net [$root getName]"
}

foreach pin $cts_tile_data_trees {
  ct_data_tree $pin
}
puts "clock_tree: [ct_remove_idle_buffers] idle repair buffers removed"

# ----------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------
# Registers below a root pin, followed through buffers and gates.
proc ct_registers_below {iterm} {
  set inst [$iterm getInst]
  if {[ct_is_flop $inst]} {
    return [list $iterm]
  }
  if {[ct_is_tile $inst]} {
    return {}
  }
  set out [expr {[ct_is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  set registers {}
  foreach load [[$out getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend registers {*}[ct_registers_below $load]
    }
  }
  return $registers
}


proc ct_arrival {iterm} {
  return [backend_clock_arrival [get_pins [ct_pin_name $iterm]] slow max]
}

# The target: the tiles' clk pin arrivals plus the tile's own mean
# insertion, at the slow corner without derates.
proc ct_target {} {
  set values {}
  foreach row $::ct_rows {
    foreach column $::ct_columns {
      lappend values [ct_arrival [[dict get $::ct_tiles $row $column] findITerm clk]]
    }
  }
  return [expr {[ct_mean $values] + $::cts_tile_insertion}]
}

proc ct_measure {} {
  detailed_placement
  backend_read_constraints
  backend_unset_derates
  estimate_parasitics -placement
}

# The first pass takes a stage delay that is known to be long, so that
# no group overshoots; later passes use the delay that the first pass
# measured.
set ct_pad_count 0
set ct_stage_delay $cts_pad_stage_delay

# Delay that every group of a tap needs goes ahead of the tap buffer once,
# rather than ahead of each of its gates.
proc ct_pad {root stages} {
  lassign [ct_location [$root getInst]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr ::ct_pad_count
    insert_buffer -buffer_cell $::ct_pad -load_pins [list [get_pins [ct_pin_name $root]]] \
      -location [list $x $y] -buffer_name clock_pad_$::ct_pad_count -net_name clock_pad_${::ct_pad_count}_net
  }
}

set ct_tap_roots [dict create strip [[$ct_block findInst clock_strip_tap] findITerm A]]
foreach column $ct_columns {
  dict set ct_tap_roots column_$column [[$ct_block findInst clock_column_tap_$column] findITerm A]
}
# Tile clk pin arrivals by column. Each arm of the H drives one column
# root beside it and one a channel pitch away, and the near roots came
# 22.5 ps ahead of the far ones (run C09), so a delay buffer goes ahead of
# every column root that is a stage or more ahead of the latest. One
# BUFx2 there took 34 ps and left the near columns 12.4 ps late (run
# C10), so each cell of cts_column_pad_cells is tried in that place and
# the one that leaves the least spread between the columns' means stays.
proc ct_column_arrivals {{quiet 0}} {
  set arrivals [dict create]
  foreach column $::ct_columns {
    dict set arrivals $column [lmap row $::ct_rows {ct_arrival [[dict get $::ct_tiles $row $column] findITerm clk]}]
    set values [dict get $arrivals $column]
    if {!$quiet} {
      puts "clock_tree: column $column tile clk pins [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps"
    }
  }
  return $arrivals
}
proc ct_column_spread {arrivals} {
  set means [lmap column $::ct_columns {ct_mean [dict get $arrivals $column]}]
  return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}
ct_measure
set arrivals [ct_column_arrivals]
set latest [tcl::mathfunc::max {*}[lmap column $ct_columns {ct_mean [dict get $arrivals $column]}]]
# insert_buffer numbers the names it is given, so the pads are found by
# walking back from each root's input.
set column_pads {}
foreach column $ct_columns {
  set stages [expr {int(round(($latest - [ct_mean [dict get $arrivals $column]]) / $ct_stage_delay))}]
  if {$stages > 0} {
    set root [[$ct_block findInst clock_column_$column] findITerm A]
    ct_pad $root $stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      set pad [[ct_driver [$root getNet]] getInst]
      if {[[$pad getMaster] getName] ne $ct_pad} {
        error "clock_tree: [$pad getName] ahead of column $column is not a delay buffer"
      }
      lappend column_pads [$pad getName]
      set root [$pad findITerm A]
    }
  }
}
puts "clock_tree: [llength $column_pads] delay buffers ahead of the column roots: $column_pads"
if {[llength $column_pads] > 0} {
  set best_spread {}
  set best_cell {}
  foreach {cell vt} $cts_column_pad_cells {
    set master [kit_cell $cell $vt]
    foreach pad $column_pads {
      replace_cell $pad $master
    }
    ct_measure
    set spread [ct_column_spread [ct_column_arrivals 1]]
    puts "clock_tree: column pads of $master, columns' means [format %.1f $spread] ps apart"
    if {$best_spread eq "" || $spread < $best_spread} {
      set best_spread $spread
      set best_cell $master
    }
  }
  foreach pad $column_pads {
    replace_cell $pad $best_cell
  }
  ct_measure
  set spread [ct_column_spread [ct_column_arrivals]]
  puts "clock_tree: column pads of $best_cell, columns' means [format %.1f $spread] ps apart"
}
set target [ct_target]
set tap_short [dict create]
foreach group $ct_group_roots {
  lassign $group kind root
  if {![dict exists $ct_tap_roots $kind]} {
    continue
  }
  set registers [ct_registers_below $root]
  if {[llength $registers] == 0} {
    continue
  }
  set short [expr {$target - [ct_lead $root] - [ct_mean [lmap iterm $registers {ct_arrival $iterm}]]}]
  if {![dict exists $tap_short $kind] || $short < [dict get $tap_short $kind]} {
    dict set tap_short $kind $short
  }
}
dict for {kind short} $tap_short {
  set stages [expr {max(0, int(floor($short / $ct_stage_delay)))}]
  puts "clock_tree: tap $kind, least short [format %.1f $short] ps, $stages delay buffers ahead of the tap"
  ct_pad [dict get $ct_tap_roots $kind] $stages
}
# The directly clocked and the early registers then move from the entry
# net to the net ahead of the strip tap buffer, behind the tap's delay
# buffers, and take the rest of their delay from buffers of their own.
# On separate chains from the entry, a path from a direct register to a
# gated one shared only the entry buffer, and the 5% derates on about
# 500 ps of clock path each side cost it some 45 ps (run P29,
# block_q[1] to feed_base[80], -73.5 ps at SS on the global route).
# Their buffers move beside the tap buffer too, so that the shared net,
# driven by a delay buffer, stays short and each group's long wire is on
# its own buffer's output (a first try left them at their registers: the
# shared net spanned the strip, and one delay buffer ahead of a group
# added about 50 ps at placement).
# A tree buffer beside the tap buffer drives them all, so that the last
# delay buffer drives one load, as on the other taps: driving the six
# buffers' inputs itself, it slowed every strip group by about 35 ps until
# their own delay buffers replaced those inputs, and the second pass then
# put back 355 delay buffers (run P30).
set strip_tap_root [dict get $ct_tap_roots strip]
lassign [ct_location [$strip_tap_root getInst]] tap_x tap_y
set strip_feed [ct_buffer clock_strip_feed $tap_x $tap_y [$strip_tap_root getNet] clock_strip_feed]
ct_move $strip_tap_root $strip_feed
foreach root $ct_strip_feed_roots {
  set registers [ct_registers_below $root]
  set short [expr {$target - [ct_lead $root] - [ct_mean [lmap iterm $registers {ct_arrival $iterm}]]}]
  if {$short < [dict get $tap_short strip]} {
    error "clock_tree: [ct_pin_name $root] short [format %.1f $short] ps, less than the strip tap's [format %.1f [dict get $tap_short strip]] ps"
  }
  ct_move $root $strip_feed
  [$root getInst] setLocation [ct_dbu $tap_x] [ct_dbu $tap_y]
}
puts "clock_tree: [llength $ct_strip_feed_roots] groups moved behind the strip tap's delay buffers"

set ct_previous [dict create]
for {set pass 1} {$pass <= $cts_pad_passes} {incr pass} {
  ct_measure
  set target [ct_target]
  set padded 0
  set report {}
  set gains {}
  set gain_stages 0
  foreach group $ct_group_roots {
    lassign $group kind root
    set registers [ct_registers_below $root]
    if {[llength $registers] == 0} {
      continue
    }
    set mean [ct_mean [lmap iterm $registers {ct_arrival $iterm}]]
    set key [ct_pin_name $root]
    if {[dict exists $ct_previous $key]} {
      lassign [dict get $ct_previous $key] before stages_before
      if {$stages_before > 0} {
        lappend gains [expr {$mean - $before}]
        incr gain_stages $stages_before
      }
    }
  }
  if {$gain_stages > 0} {
    set ct_stage_delay [expr {[::tcl::mathop::+ 0.0 {*}$gains] / $gain_stages}]
    puts "clock_tree: measured delay stage [format %.1f $ct_stage_delay] ps"
  }
  set ct_previous [dict create]
  foreach group $ct_group_roots {
    lassign $group kind root
    set registers [ct_registers_below $root]
    if {[llength $registers] == 0} {
      continue
    }
    set mean [ct_mean [lmap iterm $registers {ct_arrival $iterm}]]
    set short [expr {$target - [ct_lead $root] - $mean}]
    if {$pass == 1} {
      set stages [expr {int(floor($short / $ct_stage_delay))}]
    } else {
      set stages [expr {int(round($short / $ct_stage_delay))}]
    }
    dict set ct_previous [ct_pin_name $root] [list $mean [expr {max($stages, 0)}]]
    lappend report [format "  %-8s %-60s %5d registers mean %7.1f ps short %7.1f ps stages %d" \
      $kind [ct_pin_name $root] [llength $registers] $mean $short [expr {max($stages, 0)}]]
    if {$stages > 0} {
      ct_pad $root $stages
      incr padded $stages
    }
  }
  puts "clock_tree: pass $pass, target [format %.1f $target] ps, $padded delay buffers added"
  puts [join $report \n]
  if {$padded == 0} {
    break
  }
}
backend_read_constraints

# ----------------------------------------------------------------------
# Routing keep-outs
# ----------------------------------------------------------------------
# No top signal runs over a tile (specification, floorplan). The
# obstructions go into the database here, so that the global and
# detailed routes of the later stages keep to them.
source flow/mauke_fr/route_keepouts.tcl

# ----------------------------------------------------------------------
# Balance on global route parasitics
# ----------------------------------------------------------------------
# The strip's clock nets come out slower on routed wires than on the
# placement estimate, more so than the tiles' H-trees in the channels.
# Run D12 balanced the top's registers to 536.3 ps mean and 566.6 ps
# latest at this stage, and they reached 590.5 and 672.1 ps on the
# global route and 617.0 and 740.7 ps routed, so the launch registers
# clocked late into their paths to row 0. The groups are therefore
# measured again on a global route with the keep-outs in place, and delay
# buffers are taken out of late groups and added to early ones.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set ct_route_args {}
if {[info exists cts_balance_resistance_aware] && $cts_balance_resistance_aware} {
  lappend ct_route_args -resistance_aware
}

proc ct_measure_routed {} {
  detailed_placement
  global_route -allow_congestion -congestion_iterations $::cts_balance_route_iterations {*}$::ct_route_args
  backend_read_constraints
  backend_unset_derates
  estimate_parasitics -global_routing
}

# Delay buffers ahead of a root, nearest first, each driving only the next
proc ct_pad_chain {root} {
  set chain {}
  set pin $root
  while 1 {
    set net [$pin getNet]
    set driver [ct_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]] || [[$inst getMaster] getName] ne $::ct_pad} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain $inst
    set pin [$inst findITerm A]
  }
  return $chain
}

proc ct_unpad {root count} {
  set removed 0
  foreach pad [lrange [ct_pad_chain $root] 0 [expr {$count - 1}]] {
    set input  [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        ct_move $iterm $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Lateness of every group against the target, in ps
proc ct_lateness {} {
  set target [ct_target]
  set lateness [dict create]
  set report {}
  foreach group $::ct_group_roots {
    lassign $group kind root
    set registers [ct_registers_below $root]
    if {[llength $registers] == 0} {
      continue
    }
    set mean [ct_mean [lmap iterm $registers {ct_arrival $iterm}]]
    set late [expr {$mean - ($target - [ct_lead $root])}]
    dict set lateness [ct_pin_name $root] [list $kind $root $late]
    lappend report [format "  %-8s %-60s %5d registers mean %7.1f ps late %7.1f ps" \
      $kind [ct_pin_name $root] [llength $registers] $mean $late]
  }
  puts "clock_tree: target [format %.1f $target] ps on the global route"
  puts [join $report \n]
  return $lateness
}

# Each round measures the groups on a new global route and corrects
# them by whole delay buffers. One round left groups up to 44 ps early and
# 42 ps late at the slow corner, and the links between them missed hold at
# the fast corner on 1,290 data inputs (run C18, probe H14).
for {set ct_round 1} {$ct_round <= $cts_balance_rounds} {incr ct_round} {
  ct_measure_routed
  set lateness [ct_lateness]

  # A tap's own delay buffers go first, by what its earliest group allows.
  set tap_removed [dict create]
  dict for {kind tap_root} $ct_tap_roots {
    set least {}
    dict for {key entry} $lateness {
      lassign $entry group_kind root late
      if {$group_kind eq $kind && ($least eq "" || $late < $least)} {
        set least $late
      }
    }
    if {$least eq ""} {
      continue
    }
    set stages [expr {max(0, int(round($least / $ct_stage_delay)))}]
    set removed [ct_unpad $tap_root $stages]
    dict set tap_removed $kind $removed
    puts "clock_tree: tap $kind, earliest group [format %.1f $least] ps late, $removed delay buffers taken out ahead of the tap"
  }

  set added 0
  set removed 0
  set early {}
  dict for {key entry} $lateness {
    lassign $entry kind root late
    if {[dict exists $tap_removed $kind]} {
      set late [expr {$late - [dict get $tap_removed $kind] * $ct_stage_delay}]
    }
    set stages [expr {int(round($late / $ct_stage_delay))}]
    if {$stages > 0} {
      incr removed [ct_unpad $root $stages]
    } elseif {$stages < 0} {
      lappend early $root [expr {-$stages}]
    }
  }

  # The delay buffers come out by database edits, which the global route's
  # parasitics do not follow: insert_buffer then stopped the stage with
  # EST-0104 (release run RL02). Early groups are padded on placement
  # parasitics, after every removal.
  estimate_parasitics -placement
  foreach {root stages} $early {
    ct_pad $root $stages
    incr added $stages
  }
  puts "clock_tree: round $ct_round on the global route, $removed delay buffers taken out, $added added"
}

ct_measure_routed
ct_lateness

# ----------------------------------------------------------------------
# Test clock delay
# ----------------------------------------------------------------------
# With test_mode high the multiplexer takes clk from the entry on A1, and
# the AXI registers skip the divider's clock to output and inverter that
# come ahead of B1 in func. Delay buffers beside the multiplexer, ahead of
# A1, make up that difference at the slow corner, so that both modes
# clock the AXI registers alike. The balance above sees func alone; the
# further modes join here, and the arrivals are compared in the scenes of
# cts_test_clock_scenes on the global route.
backend_modes_begin 0
backend_unset_derates
estimate_parasitics -global_routing

set ct_test_pin [lindex $ct_mux 0]
set ct_axi_root [[$ct_block findInst clock_axi] findITerm A]

# Mean, earliest and latest arrival at the AXI registers in each scene
proc ct_axi_arrivals {} {
  set registers [ct_registers_below $::ct_axi_root]
  set arrivals [dict create]
  foreach scene $::cts_test_clock_scenes {
    set side [expr {[dict get [backend_scene_corners] $scene] eq "slow" ? "max" : "min"}]
    set values [lmap iterm $registers {backend_clock_arrival [get_pins [ct_pin_name $iterm]] $scene $side}]
    dict set arrivals $scene [list [ct_mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $arrivals
}

# Delay buffers ahead of the test input, nearest first
proc ct_test_chain {} {
  set chain {}
  set pin $::ct_test_pin
  while 1 {
    set driver [ct_driver [$pin getNet]]
    if {$driver eq "NULL" || ![string match clock_test_delay* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set pin [[$driver getInst] findITerm A]
  }
}

# Adds delay buffers, or takes out the nearest ones for a negative count.
proc ct_test_delay {count} {
  lassign [ct_location [$::ct_test_pin getInst]] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $::ct_pad -load_pins [list [get_pins [ct_pin_name $::ct_test_pin]]] \
      -location [list $x $y] -buffer_name clock_test_delay -net_name clock_test_delay_net
  }
  foreach buffer [lrange [ct_test_chain] 0 [expr {-$count - 1}]] {
    set output [[$buffer findITerm Y] getNet]
    ct_move $::ct_test_pin [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc ct_test_row {label arrivals} {
  set row [format "%-22s" $label]
  foreach scene $::cts_test_clock_scenes {
    append row [format " %10.1f" [lindex [dict get $arrivals $scene] 0]]
  }
  return $row
}

# The first stage count comes from the pad stage delay, and the second,
# if any, from what the first chain gave.
set slow_scene  [lindex $cts_test_clock_scenes 0]
set shift_scene [lindex $cts_test_clock_scenes 1]
set arrivals [ct_axi_arrivals]
set report [list [ct_test_row "no delay buffer" $arrivals]]
set short [expr {[lindex [dict get $arrivals $slow_scene] 0] - [lindex [dict get $arrivals $shift_scene] 0]}]
set stages [expr {max(0, int(round($short / $ct_stage_delay)))}]
set stage_delay $ct_stage_delay
for {set attempt 0} {$attempt < 2 && $stages != 0} {incr attempt} {
  set before [lindex [dict get $arrivals $shift_scene] 0]
  estimate_parasitics -placement
  ct_test_delay $stages
  ct_measure_routed
  set arrivals [ct_axi_arrivals]
  set count [llength [ct_test_chain]]
  lappend report [ct_test_row "$count delay buffers" $arrivals]
  set gain [expr {[lindex [dict get $arrivals $shift_scene] 0] - $before}]
  if {$gain > 0} {
    set stage_delay [expr {$gain / $stages}]
  }
  set short [expr {[lindex [dict get $arrivals $slow_scene] 0] - [lindex [dict get $arrivals $shift_scene] 0]}]
  set stages [expr {max(-$count, int(round($short / $stage_delay)))}]
}

set chain [ct_test_chain]
if {[llength $chain]} {
  global_connect
  set_dont_touch [get_cells [lmap buffer $chain {$buffer getName}]]
  set_dont_touch [get_nets [lmap buffer $chain {[[$buffer findITerm Y] getNet] getName}]]
  foreach buffer $chain {
    [[$buffer findITerm Y] getNet] setSigType CLOCK
  }
}
set file [open $build/reports/cts_test_clock.txt w]
puts $file "Mean clock arrival at the AXI registers by scene, on the global route without derates (ps)"
puts $file [format "%-22s%s" "" [join [lmap scene $cts_test_clock_scenes {format " %10s" $scene}] ""]]
puts $file [join $report \n]
dict for {scene values} $arrivals {
  puts $file [format "%-10s earliest %7.1f latest %7.1f" $scene [lindex $values 1] [lindex $values 2]]
}
close $file
puts "clock_tree: [exec cat $build/reports/cts_test_clock.txt]"
ct_lateness
backend_read_constraints

# ----------------------------------------------------------------------
# Scan links in order of clock arrival
# ----------------------------------------------------------------------
source flow/mauke_fr/scan_order.tcl
