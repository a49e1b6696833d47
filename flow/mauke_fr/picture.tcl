# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a top stage
# ----------------------------------------------------------------------
# Run under openroad -gui with QT_QPA_PLATFORM=offscreen. At coarser than
# 0.25 um a pixel the viewer leaves the standard cells out. The area stops
# 10 nm inside the die, because save_image writes nothing for an area
# that reaches past it.

source flow/common/flow.tcl
flow_read_kit
read_db $build/$::env(PICTURE_STAGE).odb

set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu) - 0.01}] [expr {[$die yMax] / double($dbu) - 0.01}]]

gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 -area $area $build/reports/$::env(PICTURE_STAGE).png
