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

# A tile with a built tree is timed with propagated clocks, so its arcs
# include the insertion and the model's clock tree path matches them.
set tile_block [ord::get_db_block]
set tree_built 0
foreach iterm [[[$tile_block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 1 }
}

# The model must not count a port driver into its arcs.
set ::sdc_no_driving_cell 1
set ::clock_tree_built $tree_built
read_sdc $design_sdc
source $kit_dir/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }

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
set model $views/mauke_tile_$corner_name.lib
write_timing_model -library_name mauke_tile_$corner_name -cell_name mauke_tile $model.part

# This OpenSTA writes a clock tree path from the unbuffered clock net
# even when the clock is ideal (592 ps at SS on the placed tile), and a
# top timed with ideal clocks subtracts it from every output arc. An
# ideal model therefore drops the clock tree path groups.
if {!$tree_built} {
    set input [open $model.part r]
    set lines [split [read $input] "\n"]
    close $input
    set kept {}
    set group {}
    foreach line $lines {
        if {[llength $group]} {
            lappend group $line
            if {[string trimright $line] eq "$group_indent\}"} {
                if {![regexp {clock_tree_path} [join $group "\n"]]} { lappend kept {*}$group }
                set group {}
            }
            continue
        }
        if {[regexp {^(\s*)timing\(\) \{$} $line -> group_indent]} {
            set group [list $line]
            continue
        }
        lappend kept $line
    }
    set output [open $model.part w]
    puts -nonewline $output [join $kept "\n"]
    close $output
}
file rename -force $model.part $model

if {$corner eq "SS"} {
    # Every layer that the tile uses is blocked whole, so no top wire
    # enters a tile.
    write_abstract_lef -bloat_occupied_layers $views/mauke_tile.lef.part
    file rename -force $views/mauke_tile.lef.part $views/mauke_tile.lef
}

set report [open $views/mauke_tile_$corner_name.source w]
puts $report "database   $database"
puts $report "corner     $corner"
puts $report "parasitics $parasitics"
puts $report "clock      [expr {$tree_built ? "propagated" : "ideal, no clock tree path"}]"
close $report
