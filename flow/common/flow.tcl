# ----------------------------------------------------------------------
# flow.tcl
# Settings and views shared by the OpenROAD stages
# ----------------------------------------------------------------------

set level   $::env(FLOW_LEVEL)
set build   $::env(FLOW_BUILD)
set threads $::env(FLOW_THREADS)

source flow/common/kit.tcl
source flow/$level/config.tcl
file mkdir $build/reports

set_thread_count $threads

proc flow_read_kit {} {
  global kit_dir kit_tech_lef design_vt build
  source $kit_dir/liberty_suppressions.tcl
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $design_vt] {
    read_lef $lef
  }
  foreach lib [kit_liberty SS $design_vt $build/kit] {
    read_liberty $lib
  }

  # Hardened blocks
  if {[info exists ::design_macro_lefs]} {
    foreach lef $::design_macro_lefs {
      read_lef $lef
    }
  }
  if {[info exists ::design_macro_libs]} {
    foreach lib $::design_macro_libs {
      read_liberty $lib
    }
  }
}

# The flow times the functional mode with scan_en switching. Any
# warning while the constraints are read (a name that matches nothing)
# stops the stage.
proc flow_read_constraints {} {
  global design_sdc kit_dir
  set ::flow_scan_en_free 1
  utl::teeStringBegin
  read_sdc $design_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    error "constraints: $design_sdc read with warnings"
  }
  source $kit_dir/setRC.tcl
  if {[info exists ::place_max_fanout]} {
    set_max_fanout $::place_max_fanout [current_design]
  }
}

# Unconstrained endpoints, missing clocks or loops stop the stage.
proc flow_check_constraints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup reported problems"
  }
}

proc flow_dont_use {} {
  global place_dont_use
  set_dont_use $place_dont_use
}

proc flow_write_db {stage} {
  global build
  write_db $build/$stage.odb.part
  file rename -force $build/$stage.odb.part $build/$stage.odb
}

# Cell boxes by kind for layout_image.py, and the PNG made from them.
proc flow_layout_image {stage} {
  global build
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [open $build/reports/${stage}_boxes.txt w]
  set die   [$block getDieArea]
  puts $boxes [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^(SDF|DFF)} { set kind flop }
      {^(BUF|HB)}  { set kind buffer }
      {^ICG}       { set kind gate }
      {^TAP}       { set kind tap }
      default      { set kind logic }
    }
    set box [$inst getBBox]
    puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $boxes [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  close $boxes
  exec klayout -zz -r flow/common/layout_image.py -rd boxes=$build/reports/${stage}_boxes.txt -rd png=$build/reports/$stage.png
}
