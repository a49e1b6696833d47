# ----------------------------------------------------------------------
# eco_hold_buffers.tcl
# Hold buffers that cost setup, swapped for plain buffers
# ----------------------------------------------------------------------
# The global route stage's hold repair can leave a hold buffer ahead of a
# whole fan-out whose setup it then breaks. On run P36 it left hold7188
# (HB4xp67, 144.8 ps at SS) behind setup_valid's input buffer, driving all
# four of the port's fan-out buffers. The transfer and sample increment
# gate enables then missed setup by up to 144.0 ps, while the hold slack
# at the buffer's output stood at 71.0 ps or more in every scene, against
# 58.3 ps of its own delay at FF (probe H19). The change stage's repairs
# neither add nor remove buffers, so such a buffer is swapped here for a
# plain one, where its output misses setup and its hold slack, less its
# whole delay, stays at eco_hold_swap_guard or more in every scene.

# Hold buffers whose output misses setup, as func mode times it
foreach {port value} $place_setup_case {
  set_case_analysis $value [get_ports $port]
}
set hold_masters [lmap cell $repair_hold_cells {kit_cell $cell $repair_hold_vt}]
set hold_candidates {}
foreach master $hold_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slack_max] < 0} {
      lappend hold_candidates $cell
    }
  }
}
foreach {port value} $place_setup_case {
  unset_case_analysis [get_ports $port]
}

# Hold slack left without each, scene by scene
backend_hold_skip_begin
set hold_swapped {}
foreach cell $hold_candidates {
  set name   [get_full_name $cell]
  set input  [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
  set output [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
  set worst  ""
  foreach scene [backend_scenes] {
    set path ""
    foreach end [find_timing_paths -path_delay min -through [get_pins $output] -scenes $scene] {
      if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
        set path $end
      }
    }
    if {$path eq ""} {
      continue
    }
    set input_arrival  ""
    set output_arrival ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$pin eq $input} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin eq $output} {
        set output_arrival [get_property $point arrival]
      }
    }
    if {$input_arrival eq "" || $output_arrival eq ""} {
      error "eco: no arrival at $input or $output on the $scene hold path"
    }
    set delay [expr {$output_arrival - $input_arrival}]
    set left  [expr {[get_property $path slack] - $delay}]
    puts [format "eco: %-12s %-12s hold %7.1f ps, own delay %6.1f ps, left %7.1f ps" \
      $name $scene [get_property $path slack] $delay $left]
    if {$worst eq "" || $left < $worst} {
      set worst $left
    }
  }
  if {$worst ne "" && $worst >= $eco_hold_swap_guard} {
    lappend hold_swapped $name
  }
}
backend_hold_skip_end
puts "eco: [llength $hold_candidates] hold buffers miss setup, swapped: $hold_swapped"

# A swap keeps both nets and their wires. Taking the buffer out merges
# its nets, after which the parasitics estimator stopped with EST-0104
# (probe H19), and the resizer's remove_buffers refuses the kit's hold
# cells (RSZ-0097).
# Each corner's library has the cell, and replace_cell takes one of them.
set hold_swap_master [lindex [get_lib_cells */[kit_cell $eco_hold_swap_cell $repair_hold_vt]] 0]
foreach name $hold_swapped {
  replace_cell [get_cells $name] $hold_swap_master
}
