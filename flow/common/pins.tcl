# ----------------------------------------------------------------------
# pins.tcl
# Pin placement from the level's pin plan
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_db $build/floorplan.odb

source $pins_plan

# Every port placed
set block    [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports without a pin, first [lrange $unplaced 0 4]"
}

flow_write_db pins
