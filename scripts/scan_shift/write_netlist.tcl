# ----------------------------------------------------------------------
# write_netlist.tcl
# Logic netlist of a database for the shift simulation
# ----------------------------------------------------------------------
read_db $::env(SCAN_DATABASE)

# Taps, fill and decap have no logic and no simulation model
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST).part
file rename -force $::env(SCAN_NETLIST).part $::env(SCAN_NETLIST)
