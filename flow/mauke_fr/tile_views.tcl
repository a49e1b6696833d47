# ----------------------------------------------------------------------
# tile_views.tcl
# Abstract and timing model of the hardened tile
# ----------------------------------------------------------------------
# One session per corner: with several corners loaded, every model gets
# the slow corner's clock-to-output, which hides hold at the top.

set corner   $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set views    $::env(VIEW_DIR)

source flow/common/kit.tcl
source flow/mauke_tile/config.tcl
file mkdir $views

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Tile database
# ----------------------------------------------------------------------
source $kit_dir/liberty_suppressions.tcl
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $design_vt] {
    read_lef $lef
}
foreach lib [kit_liberty $corner $design_vt $views/kit] {
    read_liberty $lib
}
read_db $database

# The model must not count a port driver into its arcs.
set ::sdc_no_driving_cell 1
read_sdc $design_sdc
source $kit_dir/setRC.tcl

# A routed tile brings its extracted parasitics. A placed one is
# estimated, and the views then give estimates only.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set parasitics $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
set corner_name [string tolower $corner]
write_timing_model -library_name mauke_tile_$corner_name -cell_name mauke_tile $views/mauke_tile_$corner_name.lib
if {$corner eq "SS"} {
    # Every layer that the tile uses is blocked whole, so no top wire
    # enters a tile.
    write_abstract_lef -bloat_occupied_layers $views/mauke_tile.lef
}

set report [open $views/mauke_tile_$corner_name.source w]
puts $report "database   $database"
puts $report "corner     $corner"
puts $report "parasitics $parasitics"
close $report
