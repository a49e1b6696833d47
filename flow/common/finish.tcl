# ----------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlists, GDS and sign-off figures
# ----------------------------------------------------------------------
source flow/common/flow.tcl
source flow/common/backend.tcl
backend_read_kit
read_db $build/eco.odb
backend_read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Supplies and placement
# ----------------------------------------------------------------------
# global_connect passes over dont-touch instances (ODB-0383), and the
# clock cells kept from repair since the tree stage have open supply pins
# until here, so their flag is lifted around it.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
check_placement -verbose

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "finish: $open_supplies supply pins unconnected"
}

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# The plain netlist leaves out the cells that have no logic (fill, decap
# and taps), and the one with supply pins keeps every cell.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_db  $build/final.odb.part
write_def $build/final.def.part
write_verilog -remove_cells $physical_cells $build/final.v.part
write_verilog -include_pwr_gnd $build/final_power.v.part
foreach file {final.def final.v final_power.v} {
  file rename -force $build/$file.part $build/$file
}

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# The cells stay instances of the kit's own layouts. The LEF files are
# given by absolute path, because the technology file names them
# relative to the DEF's folder.
set kit_gds {}
foreach vt $design_vt {
  lappend kit_gds $kit_dir/gds/asap7sc7p5t_28_$kit_vt_tag($vt)_220121a.gds
}
# Hardened blocks: their abstracts for the DEF, their layouts after the
# kit's.
set macro_lefs {}
set macro_gds  {}
if {[info exists design_macro_lefs]} {
  set macro_lefs $design_macro_lefs
}
if {[info exists design_macro_gds]} {
  set macro_gds $design_macro_gds
}
exec klayout -zz -r flow/common/gds.py \
  -rd def_file=$build/final.def \
  -rd top=$design_name \
  -rd technology=$kit_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat [list $kit_tech_lef] [kit_cell_lefs $design_vt] $macro_lefs]] \
  -rd layouts=[join [concat $kit_gds $macro_gds]] \
  -rd gds=$build/final.gds.part >@ stdout 2>@ stderr
file rename -force $build/final.gds.part $build/final.gds

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $finish_rcx_rules
write_spef $build/final.spef
backend_parasitics $build/final.spef

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
backend_report_clocks final
backend_report_timing final

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set cells     0
set slvt      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![string match TAPCELL* [$master getName]]} {
    incr cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set drc_count [regexp -all -line {^\s*violation type:} [exec cat $build/reports/eco_drc.rpt]]
check_antennas -report_file $build/reports/final_antennas.txt
set antenna_violations [ant::antenna_violation_count]

set report [open $build/reports/final_checks.txt w]
puts $report [format "%-28s %10d"      "router violations"   $drc_count]
puts $report [format "%-28s %10d"      "antenna violations"  $antenna_violations]
puts $report [format "%-28s %10d"      "cells without fill and taps" $cells]
puts $report [format "%-28s %10.1f um2" "core area"          $core_area]
puts $report [format "%-28s %10.1f um2" "cell area with taps" $cell_area]
puts $report [format "%-28s %10.1f %%" "utilization"         [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $build/reports/final_checks.txt]

file rename -force $build/final.odb.part $build/final.odb
