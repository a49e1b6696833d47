# ----------------------------------------------------------------------
# strip_demand.tcl
# Probe: the top's strip, in 25 um bins along x, from a placed database
# ----------------------------------------------------------------------
# Gives each bin's standard cell area and utilisation (fill, decap and
# taps left out), the nets whose pin box spans the bin and a weighted
# vertical wirelength estimate. It reads the database named by PROBE_DB:
#   PROBE_DB=build/mauke_fr/place.odb openroad -no_init -exit scripts/probes/strip_demand.tcl
# It is an analysis aid for placement runs, not a check.
if {![info exists ::env(PROBE_DB)]} {
  error "strip_demand: set PROBE_DB to a database"
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set t0 [$block findInst u_tile_r0_c0]
set strip_top [[$t0 getBBox] yMin]
set bin [expr {25 * $dbu}]
set nbins [expr {([$die xMax] - [$die xMin]) / $bin + 1}]
for {set i 0} {$i < $nbins} {incr i} { set area($i) 0.0; set hdem($i) 0.0; set vdem($i) 0.0; set hcnt($i) 0}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$m getName]]} continue
  set b [$inst getBBox]
  if {[$b yMin] >= $strip_top} continue
  set i [expr {([$b xMin] - [$die xMin]) / $bin}]
  set area($i) [expr {$area($i) + [$m getWidth] * [$m getHeight] / double($dbu*$dbu)}]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] {
    set b [$it getBBox]
    lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}]
  }
  foreach bt [$net getBTerms] {
    set b [$bt getBBox]
    lappend xs [expr {([$b xMin]+[$b xMax])/2}]; lappend ys [expr {([$b yMin]+[$b yMax])/2}]
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  if {$y0 >= $strip_top} continue
  set n [llength $xs]
  set f [expr {$n > 3 ? 1.0 + 0.25*($n-3)**0.5 : 1.0}]
  set i0 [expr {($x0 - [$die xMin]) / $bin}]; set i1 [expr {($x1 - [$die xMin]) / $bin}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set hdem($i) [expr {$hdem($i) + $f}]
    incr hcnt($i)
  }
  # vertical extent within the strip counted in the bin of the net's x centre
  set ic [expr {(($x0+$x1)/2 - [$die xMin]) / $bin}]
  set vdem($ic) [expr {$vdem($ic) + $f * (min($y1,$strip_top) - $y0) / double($dbu)}]
}
set h [expr {($strip_top - [$die yMin]) / double($dbu)}]
puts [format "strip height %.1f um" $h]
puts "bin_x_um  cell_area_um2  util  h_nets_crossing  v_wire_um"
for {set i 0} {$i < $nbins} {incr i} {
  puts [format "%6d %12.0f %6.2f %8d %10.0f" [expr {$i*25}] $area($i) [expr {$area($i)/(25.0*$h)}] $hcnt($i) $vdem($i)]
}
