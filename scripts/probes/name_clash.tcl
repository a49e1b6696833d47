# ----------------------------------------------------------------------
# name_clash.tcl
# Probe: nets that carry the name of an instance
# ----------------------------------------------------------------------
# A net named as an instance makes its SPEF nodes (name:N) read as that
# instance's pins in OpenSTA (STA-1652), and Yosys refuses the netlist
# ("Cannot add cell ... a signal with the same name"). Prints the count
# and the first names; reads the database named by PROBE_DB:
#   PROBE_DB=build/mauke_fr/cts.odb openroad -no_init -exit scripts/probes/name_clash.tcl
# It is an analysis aid, not a check.
if {![info exists ::env(PROBE_DB)]} {
  error "name_clash: set PROBE_DB to a database"
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set insts {}
foreach i [$block getInsts] { dict set insts [$i getName] 1 }
set clash {}
foreach n [$block getNets] { if {[dict exists $insts [$n getName]]} { lappend clash [$n getName] } }
puts "nets named as an instance: [llength $clash] [lrange $clash 0 20]"
