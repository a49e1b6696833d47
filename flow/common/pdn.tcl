# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from the level's grid plan
# ----------------------------------------------------------------------
source flow/common/flow.tcl
flow_read_kit
read_db $build/pins.odb

source flow/$level/pdn.tcl
pdngen

# Every supply pin on a net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "pdn: $open_supplies supply pins unconnected"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

flow_write_db pdn
