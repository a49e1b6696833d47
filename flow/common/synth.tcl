# ----------------------------------------------------------------------
# synth.tcl
# Yosys synthesis onto ASAP7 cells at the slow corner
# ----------------------------------------------------------------------
yosys -import

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)
source flow/common/kit.tcl
source flow/$level/config.tcl
file mkdir $build/reports

set primary_vt [lindex $design_vt 0]
set seq_lib    [kit_liberty SS $primary_vt $build/kit SEQ]
set logic_libs [kit_liberty SS $design_vt $build/kit {AO OA SIMPLE INVBUF}]
set all_libs   [concat $seq_lib $logic_libs]

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------
foreach lib $all_libs {
  read_liberty -lib $lib
}

# Clock gates and muxes stay black boxes here and become kit cells below,
# so their behavioural latches never reach synthesis; so does the late
# select, whose structure ABC would otherwise fold into its fan-in.
set blackbox_args {}
foreach module [concat mauke_clock_gate mauke_clock_mux mauke_late_select $synth_blackboxes] {
  lappend blackbox_args --blackboxed-module $module
}
read_slang --top $design_name {*}$blackbox_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design_name

techmap -map flow/common/clock_cells.v t:mauke_clock_gate t:mauke_clock_mux t:mauke_late_select

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------
# Adders get a parallel prefix carry, because the default ripple carry
# is far too deep for the period and ABC does not restructure it.
synth -flatten -top $design_name -noabc -extra-map $synth_adder_map
opt -purge

# Flop names follow their registers, for equivalence checking.
splitnets
yosys rename -wire t:\$_*DFF*

# ----------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------
dfflibmap -liberty [lindex $seq_lib 0] {*}$dont_use_args
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [kit_cell BUFx2 $primary_vt]"
puts $constraints "set_load 3.898"
close $constraints

set abc_liberty_args {}
foreach lib $logic_libs {
  lappend abc_liberty_args -liberty $lib
}
# Cones of outputs with tight budgets are mapped first, each with its
# own target, and stop at the flops.
foreach cone $synth_output_cones {
  lassign $cone port delay
  select -set cone o:$port %ci*:-DFFHQNx1_ASAP7_75t_$kit_vt_tag($primary_vt)\[D,CLK\]
  select -assert-min 1 @cone
  abc -D $delay -script flow/common/abc_delay.script {*}$abc_liberty_args {*}$dont_use_args -constr $build/abc.constr @cone
}
# Registers at the far end of a long wire get their fan-in cones mapped
# with their own target too, because ABC sees no wire after the cone. A
# pattern that selects nothing stops synthesis, since ABC would run on an
# empty cone without a word.
if {[info exists synth_register_cones]} {
  foreach cone $synth_register_cones {
    lassign $cone pattern delay
    select -set cone c:$pattern %ci1:+\[D\] %ci*:-DFFHQNx1_ASAP7_75t_$kit_vt_tag($primary_vt)\[D,CLK\]
    select -assert-min 1 @cone
    abc -D $delay -script flow/common/abc_delay.script {*}$abc_liberty_args {*}$dont_use_args -constr $build/abc.constr @cone
  }
}
abc -D $synth_abc_delay_ps -script flow/common/abc_delay.script {*}$abc_liberty_args {*}$dont_use_args -constr $build/abc.constr

# ----------------------------------------------------------------------
# Ties and clean-up
# ----------------------------------------------------------------------
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell [kit_cell TIEHIx1 $primary_vt] H \
  -locell [kit_cell TIELOx1 $primary_vt] L
insbuf -buf [kit_cell BUFx2 $primary_vt] A Y
opt_clean -purge

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------
tee -o $build/reports/synth_check.txt check -assert -mapped
set liberty_args {}
foreach lib $all_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.part

# Hardened blocks are written without parameters, because OpenSTA
# cannot read a parameter on a cell of a Liberty view.
if {[llength $synth_blackboxes] > 0} {
  set netlist_file [open $build/synth.v.part r]
  set lines [split [read $netlist_file] "\n"]
  close $netlist_file
  set kept {}
  set skipping ""
  foreach line $lines {
    if {$skipping ne ""} {
      if {[regexp {^\s*\) (\S+) \($} $line -> instance]} {
        lappend kept "  $skipping $instance ("
        set skipping ""
      }
      continue
    }
    if {[regexp {^\s*(\S+) #\($} $line -> module] && $module in $synth_blackboxes} {
      set skipping $module
      continue
    }
    lappend kept $line
  }
  set netlist_file [open $build/synth.v.part w]
  puts -nonewline $netlist_file [join $kept "\n"]
  close $netlist_file
}

file rename -force $build/synth.v.part $build/synth.v
