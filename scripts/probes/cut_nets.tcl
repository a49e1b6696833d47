# ----------------------------------------------------------------------
# cut_nets.tcl
# Probe: the top's nets that cross vertical cuts of the strip, by driver
# ----------------------------------------------------------------------
# For cuts at x = 50, 125, 200 and 275 um, counts the nets whose pin box
# spans the cut and that have a pin in the strip, grouped by the driving
# instance's name (synthesised logic under an empty name, repair buffers
# by kind). It reads the database named by PROBE_DB:
#   PROBE_DB=build/mauke_fr/place.odb openroad -no_init -exit scripts/probes/cut_nets.tcl
# It is an analysis aid for placement runs, not a check.
if {![info exists ::env(PROBE_DB)]} {
  error "cut_nets: set PROBE_DB to a database"
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top [[[$block findInst u_tile_r0_c0] getBBox] yMin]
set cuts {50 125 200 275}
foreach c $cuts { set total($c) 0 }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}; set ys {}; set drv ""
  foreach it [$net getITerms] {
    set b [$it getBBox]
    lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [$b yMin]
    if {[$it isOutputSignal]} {
      set name [[$it getInst] getName]
      set drv $name
    }
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [$b yMin]
    if {$drv eq ""} { set drv "port:[$bt getName]" }
  }
  if {[llength $xs] < 2} continue
  if {[tcl::mathfunc::min {*}$ys] >= $strip_top} continue
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  # group key: hierarchy prefix or register base name
  set key $drv
  regsub {\\?\[.*$} $key {} key
  regsub {^(u_[a-z_]+)\..*$} $key {\1} key
  regsub {^(u_tile_r[0-9]_c[0-9]).*$} $key {tile} key
  regsub {_[0-9]+_$} $key {} key
  if {[regexp {^(place|split|rebuffer|wire|hold|clone|load_slew|max_length|gate)[0-9_]*} $key]} { set key "buffer:[regsub {[0-9]+$} $key {}]" }
  regsub {^_[0-9]+_$} $key {logic} key
  foreach c $cuts {
    set cx [expr {$c * $dbu}]
    if {$x0 < $cx && $x1 > $cx} {
      incr total($c)
      if {![info exists cnt($c,$key)]} { set cnt($c,$key) 0 }
      incr cnt($c,$key)
    }
  }
}
foreach c $cuts {
  puts "cut x=$c um: $total($c) nets"
  set rows {}
  foreach k [array names cnt "$c,*"] { lappend rows [list [string range $k [string length "$c,"] end] $cnt($k)] }
  foreach r [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] { puts [format "   %-50s %6d" {*}$r] }
}
