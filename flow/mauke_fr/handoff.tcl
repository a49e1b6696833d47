# ----------------------------------------------------------------------
# handoff.tcl
# Top abstract or one corner's timing model
# ----------------------------------------------------------------------
# HANDOFF_VIEW is lef, SS, TT or FF. Each timing model is written in a
# session with only its own corner's Liberty files loaded.
set view      $::env(HANDOFF_VIEW)
set top_build $::env(HANDOFF_TOP_BUILD)
set views     $::env(HANDOFF_DIR)
set work      $::env(HANDOFF_WORK)
set origin    $::env(HANDOFF_ORIGIN)

source flow/common/kit.tcl
source flow/mauke_fr/config.tcl
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Integration connects the supplies on the M9 straps, where the bumps
# land, so the M1 and M2 rail ends and the M8 stubs at the die edge are
# left out of the supply pins. The writer blocks each layer only up to
# the last shape on it (0.5 um short of the north edge), so every
# obstruction is widened to the whole die.
if {$view eq "lef"} {
  read_db $top_build/final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  write_abstract_lef -bloat_occupied_layers $work/$design_name.abstract.lef

  set input [open $work/$design_name.abstract.lef r]
  set lines [split [read $input] "\n"]
  close $input

  set kept {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
      set section supply
    } elseif {[regexp {^  OBS$} $line]} {
      set section obstruction
    } elseif {[regexp {^  END} $line]} {
      set section ""
    }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$section eq "supply" && $layer ne "M9"} {
        continue
      }
    } elseif {[regexp {^\s+RECT } $line]} {
      if {$section eq "supply" && $layer ne "M9"} {
        continue
      }
      if {$section eq "obstruction"} {
        set line "     $die_rect"
      }
    }
    lappend kept $line
  }

  set output [open $views/$design_name.lef.part w]
  puts $output "# $design_name abstract, $origin"
  puts -nonewline $output [join $kept "\n"]
  close $output
  file rename -force $views/$design_name.lef.part $views/$design_name.lef
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
if {$view ni {SS TT FF}} {
  error "handoff: HANDOFF_VIEW is $view, expected lef, SS, TT or FF"
}
set corner_name [string tolower $view]

source $kit_dir/liberty_suppressions.tcl
foreach lib [kit_liberty $view $design_vt $work/kit] {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_TILE_VIEWS)/mauke_tile_$corner_name.lib
read_db $top_build/final.odb

# The functional mode as sign-off times it (scan_en at 0), on the built
# tree. A driving cell on clk would be counted into every arc of the
# model, so none is set.
set ::sdc_no_driving_cell 1
set ::clock_tree_built 1
read_sdc sdc/mauke_fr_func.sdc
set_propagated_clock [all_clocks]
read_spef $top_build/final.spef

# The model comes from a session that has timed nothing yet. Written after
# the AXI4-Lite arcs below, its clock to output came out 12 to 15 ps late.
write_timing_model -library_name ${design_name}_$corner_name -cell_name $design_name $work/${design_name}_$corner_name.lib

# ----------------------------------------------------------------------
# AXI4-Lite arcs
# ----------------------------------------------------------------------
# The writer relates every arc to the pins of its clock, and axi_clk is
# defined on the clock multiplexer's output, so the s_axi_ ports get no
# arcs. They are added here against clk in the writer's own terms, with
# the derates set aside as it sets them: setup is data delay less the
# capture clock's insertion plus the register's setup time, hold is
# insertion less data delay plus hold time, and clock to output is the
# latest arrival after the axi_clk edge (which is a clk edge) at the 4 fF
# load of the port budget.
unset_timing_derate

# The writer sets the port loads aside and back, and a load set again
# after the parasitics is timed wrongly until they are read again
# (s_axi_rdata[3] 2.8 ps early at SS).
read_spef $top_build/final.spef

proc picoseconds {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

proc constraint_group {type rise fall} {
  return [list "      timing() \{" "        related_pin : \"clk\";" "        timing_type : $type;" \
    "        rise_constraint(scalar) \{" "          values(\"$rise\");" "        \}" \
    "        fall_constraint(scalar) \{" "          values(\"$fall\");" "        \}" "      \}"]
}

set axi_groups [dict create]
foreach port [get_ports s_axi_* -filter "direction == input"] {
  set name [get_full_name $port]
  set margins {}
  foreach check {max min} {
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -${edge}_from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach path_end $path_ends {
        if {![$path_end is_check]} {
          continue
        }
        set data_delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set insertion [$path_end target_clk_delay]
        if {$check eq "max"} {
          set margin [expr {$data_delay - $insertion + [$path_end margin]}]
        } else {
          set margin [expr {$insertion - $data_delay + [$path_end margin]}]
        }
        if {$worst eq "" || $margin > $worst} {
          set worst $margin
        }
      }
      dict set margins $check $edge $worst
    }
  }
  set lines {}
  foreach {check type} {min hold_rising max setup_rising} {
    set rise [dict get $margins $check rise]
    set fall [dict get $margins $check fall]
    if {$rise ne "" && $fall ne ""} {
      lappend lines {*}[constraint_group $type [picoseconds $rise] [picoseconds $fall]]
    }
  }
  if {[llength $lines]} {
    dict set axi_groups $name $lines
  }
}

foreach port [get_ports s_axi_* -filter "direction == output"] {
  set name [get_full_name $port]
  set values {}
  foreach edge {rise fall} {
    set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
      break
    }
    dict set values $edge delay [picoseconds [$path_end data_arrival_time]]
    dict set values $edge slew [format %.5f [get_property $port slew_max_$edge]]
  }
  if {[dict size $values] == 2} {
    dict set axi_groups $name [list "      timing() \{" "        related_pin : \"clk\";" "        timing_type : rising_edge;" \
      "        cell_rise(scalar) \{" "          values(\"[dict get $values rise delay]\");" "        \}" \
      "        rise_transition(scalar) \{" "          values(\"[dict get $values rise slew]\");" "        \}" \
      "        cell_fall(scalar) \{" "          values(\"[dict get $values fall delay]\");" "        \}" \
      "        fall_transition(scalar) \{" "          values(\"[dict get $values fall slew]\");" "        \}" "      \}"]
  }
}

# ----------------------------------------------------------------------
# Model file
# ----------------------------------------------------------------------
# The supply ports come out of the writer as signal inputs, and become
# supply pins of the corner's voltage. The origin goes into the
# library's comment.
set input [open $work/${design_name}_$corner_name.lib r]
set lines [split [read $input] "\n"]
close $input

set kept {}
set open_pin ""
set skip_supply 0
foreach line $lines {
  if {$skip_supply} {
    if {$line eq "    \}"} {
      set skip_supply 0
    }
    continue
  }
  if {[regexp {^  comment\s*:} $line]} {
    set line "  comment : \"$design_name $corner_name timing model, $origin\";"
  }
  if {[regexp {^  nom_voltage\s*:\s*([0-9.]+);} $line -> voltage]} {
    lappend kept $line "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^    pin\("(VDD|VSS)"\) \{$} $line -> supply]} {
    set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
    lappend kept "    pg_pin(\"$supply\") \{" "      voltage_name : $supply;" "      pg_type : $type;" "    \}"
    set skip_supply 1
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name]} {
    set open_pin $pin_name
  }
  if {$line eq "    \}" && [dict exists $axi_groups $open_pin]} {
    lappend kept {*}[dict get $axi_groups $open_pin]
    dict unset axi_groups $open_pin
  }
  if {$line eq "    \}"} {
    set open_pin ""
  }
  lappend kept $line
}
if {[dict size $axi_groups]} {
  error "handoff: no pin group for [dict keys $axi_groups]"
}

set output [open $views/${design_name}_$corner_name.lib.part w]
puts -nonewline $output [join $kept "\n"]
close $output
file rename -force $views/${design_name}_$corner_name.lib.part $views/${design_name}_$corner_name.lib
