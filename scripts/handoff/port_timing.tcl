# ----------------------------------------------------------------------
# port_timing.tcl
# Port slacks of the routed top or of its model
# ----------------------------------------------------------------------
# PORT_TIMING_VIEW is netlist (the handed-off netlist and SPEF with the
# kit's and the tile's Liberty) or model (the handed-off Liberty in a
# wrapper).
set view   $::env(PORT_TIMING_VIEW)
set corner $::env(PORT_TIMING_CORNER)
set output $::env(PORT_TIMING_OUTPUT)
set period 888.8

source flow/common/kit.tcl
set_cmd_units -time ps -capacitance fF

if {$view eq "netlist"} {
  suppress_msg 1212
  foreach lib [kit_liberty $corner {RVT LVT SLVT} $::env(PORT_TIMING_KIT)] {
    read_liberty $lib
  }
  read_liberty $::env(PORT_TIMING_TILE_LIBERTY)
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design mauke_fr
} elseif {$view eq "model"} {
  read_liberty $::env(PORT_TIMING_LIBERTY)
  set cell [get_lib_cells */mauke_fr]
  set widths [dict create]
  set directions [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict incr widths $bus
      continue
    }
    dict set directions $name [get_property $port direction]
  }
  set ports {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $widths $name]} {
      set range "\[[expr {[dict get $widths $name] - 1}]:0\] "
    }
    lappend ports "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file rootname $output].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module mauke_fr_model_wrapper ("
  puts $channel "[join [lmap line $ports {lindex [split [string trim $line]] end}] {, }]);"
  puts $channel "[join $ports ";\n"];"
  puts $channel "  mauke_fr u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design mauke_fr_model_wrapper
} else {
  error "port_timing: PORT_TIMING_VIEW is $view, expected netlist or model"
}

# ----------------------------------------------------------------------
# Context
# ----------------------------------------------------------------------
# Both views see plain port delays of 0, a 4 fF load, no driving cell, no
# derate and no uncertainty, as the model was written. In the model the
# AXI4-Lite ports are timed against clk over two cycles, which is how
# axi_phase relates them to clk outside the block. Its clock is
# propagated as well: with an ideal clock the timer took the clock tree
# path off the model's arcs (setup 71.8 ps and hold 548.4 ps off at SS).
create_clock -name core_clk -period $period [get_ports clk]
set axi_inputs   [get_ports s_axi_* -filter "direction == input"]
set axi_outputs  [get_ports s_axi_* -filter "direction == output"]
set core_inputs  [get_ports -filter "direction == input" *]
set core_inputs  [lsearch -all -inline -not -regexp [lmap port $core_inputs {get_full_name $port}] {^(clk|s_axi_.*)$}]
set core_outputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}] {^s_axi_}]

# The netlist's AXI4-Lite ports count from the clk edge, so their delays
# include axi_clk's source latency (the divider). Every path here starts
# or ends outside the block, where the clock shares no path with the
# block's tree, and with that latency set aside the timer
# would credit them the divider's rise and fall spread (10.2 ps at SS)
# as reconvergence pessimism, so pessimism removal is off.
set sta_crpr_enabled 0

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
set_input_delay  0 -clock core_clk [get_ports $core_inputs]
set_output_delay 0 -clock core_clk [get_ports $core_outputs]

if {$view eq "netlist"} {
  set mux_output [get_pins -of_objects [get_cells u_clock_mux*] -filter "direction == output"]
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $mux_output
  set_propagated_clock [all_clocks]
  set_input_delay  0 -clock axi_clk -source_latency_included $axi_inputs
  set_output_delay 0 -clock axi_clk -source_latency_included $axi_outputs
  read_spef $::env(PORT_TIMING_SPEF)
} else {
  set_propagated_clock [all_clocks]
  set_input_delay  0 -clock core_clk $axi_inputs
  set_output_delay 0 -clock core_clk $axi_outputs
  set_multicycle_path -setup 2 -from $axi_inputs
  set_multicycle_path -hold 1 -from $axi_inputs
  set_multicycle_path -setup 2 -to $axi_outputs
  set_multicycle_path -hold 1 -to $axi_outputs
}

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------
# Inputs give the worst slack of the paths from them, outputs of the
# paths to them; none where there is no path.
proc worst {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set path_ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach path_end $path_ends {
    set value [$path_end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.3f [expr {$slack * 1e12}]]
}

set channel [open $output.part w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  puts $channel [join [list port $name [get_property $port direction] [worst $port max] [worst $port min]] "\t"]
}

# The netlist's insertion of core_clk, as the model's clock tree path
# gives it: the earliest and latest register at each clock edge.
if {$view eq "netlist"} {
  with_output_to_variable text { report_clock_latency -clock core_clk -digits 3 }
  set found {}
  foreach {match minimum maximum} [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $text] {
    lappend found $minimum $maximum
  }
  if {[llength $found] != 4 || ![regexp {rise -> rise.*fall -> fall} $text]} {
    error "port_timing: report_clock_latency gave no rise and fall latency"
  }
  puts $channel [join [list insertion core_clk {*}$found] "\t"]
}
close $channel
file rename -force $output.part $output
