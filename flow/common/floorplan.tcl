# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, taps and scan flop replacement
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_verilog $build/synth.v
link_design $design_name
flow_read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core = die less the margin on every side, core area = synth area / utilization,
# die width = aspect * die height: solve for the die height.
set aspect $floorplan_aspect
set margin $floorplan_margin
set target [expr {$synth_area / $floorplan_utilization}]
set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * (4.0 * $margin * $margin - $target))) / (2.0 * $aspect)}]

set die_height [expr {round($height / $floorplan_grid_y) * $floorplan_grid_y}]
set die_width  [expr {round($aspect * $height / $floorplan_grid_x) * $floorplan_grid_x}]
set core_area  [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $kit_site

source $kit_dir/openRoad/make_tracks.tcl

if {[file exists flow/$level/floorplan.tcl]} {
  source flow/$level/floorplan.tcl
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
set primary_vt [lindex $design_vt 0]
set ::env(TAP_CELL_NAME)     [kit_cell TAPCELL $primary_vt]
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $kit_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt under its
# own name with the same drive. SI is left open until chains are stitched.
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "no scan flop for $old_master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10.3f um" "die width"            $die_width]
puts $report [format "%-28s %10.3f um" "die height"           $die_height]
puts $report [format "%-28s %10.3f"    "die aspect"           [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.3f um2" "core area"           $core_area]
puts $report [format "%-28s %10.3f um2" "synthesized cell area" $synth_area]
puts $report [format "%-28s %10.2f %%" "starting utilization" [expr {100.0 * $synth_area / $core_area}]]
puts $report [format "%-28s %10d"      "flops replaced by scan flops" $replaced]
close $report
puts [exec cat $build/reports/floorplan.txt]

flow_write_db floorplan
