# ----------------------------------------------------------------------
# views.tcl
# Abstract LEF or one corner's timing model
# ----------------------------------------------------------------------
# VIEW is lef, SS or FF. Each timing model is written in a session with
# only its own corner's Liberty files loaded.
source flow/common/flow.tcl
source flow/common/backend_defaults.tcl
set view  $::env(VIEW)
set views $build/views
file mkdir $views

source $kit_dir/liberty_suppressions.tcl
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $design_vt] {
  read_lef $lef
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------
# Every layer that the level uses is blocked whole, and the supply pins
# are the grid's top straps (M6 on the tile).
if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef.part
  file rename -force $views/$design_name.lef.part $views/$design_name.lef
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------
if {$view ni $views_corners} {
  error "views: VIEW is $view, expected lef or one of $views_corners"
}
foreach lib [kit_liberty $view $design_vt $build/kit] {
  read_liberty $lib
}
read_db $build/final.odb

# A driving cell on clk would be counted into every arc of the model.
# The tree is built, so port budgets follow its mean arrival. scan_en is
# left free, so the model keeps the shift paths' arcs.
set ::sdc_no_driving_cell 1
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed database with the kit's rules
read_spef $build/final.spef

set corner_name [string tolower $view]
write_timing_model -library_name ${design_name}_$corner_name -cell_name $design_name \
  $views/${design_name}_$corner_name.lib.part
file rename -force $views/${design_name}_$corner_name.lib.part $views/${design_name}_$corner_name.lib
