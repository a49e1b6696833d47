# ----------------------------------------------------------------------
# scan_chains.tcl
# Top chain segments ahead of the tile columns
# ----------------------------------------------------------------------
# Chain i runs scan_in[i] -> top flops -> u_tile_r0_c(i/2)/scan_in[i%2],
# and the RTL joins the tiles of a column. The top's flops are cut into
# eight slices by x, west first, so chains 2c and 2c+1 take the flops
# nearest column c. Each slice is threaded in horizontal bands,
# alternating direction. SDFH has only QN, so every flop inverts the
# shifted data.
#
# Each chain ends on the top flop nearest its scan_out pin, because
# scan_out is timed against the 400 ps output budget in func and a row 3
# tile lies some 250 um from the west edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The pins stage pre-placed the strip registers FIRM for global
# placement only, so legalization and repair may move them again.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set chain_count 8
set band_height 5.4

# ----------------------------------------------------------------------
# Last flop of each chain
# ----------------------------------------------------------------------
set last_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan chains: no scan_out\[$chain\] port"
    }
    lassign [$port getFirstPinLocation] found port_x port_y
    if {!$found} {
        error "scan chains: scan_out\[$chain\] is not placed"
    }
    set nearest -1
    set nearest_distance 0
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $port_x / double($dbu)) + abs([lindex $flop 2] - $port_y / double($dbu))}]
        if {$nearest < 0 || $distance < $nearest_distance} {
            set nearest $index
            set nearest_distance $distance
        }
        incr index
    }
    lappend last_flops [list [lindex $flops $nearest 0] $nearest_distance]
    set flops [lreplace $flops $nearest $nearest]
}

set flops       [lsort -real -index 1 $flops]
set flop_count  [llength $flops]

set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $flop_count / $chain_count}] \
                             [expr {($chain + 1) * $flop_count / $chain_count - 1}]]

    # Bands from south to north, alternating direction
    set ordered {}
    set bands [dict create]
    foreach flop $slice { dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop }
    set band_index 0
    foreach band [lsort -integer [dict keys $bands]] {
        set direction [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 1 [dict get $bands $band]]
        incr band_index
    }

    # Splice the slice between the port and the tile
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set tile       [$block findInst u_tile_r0_c[expr {$chain / 2}]]
    set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    if {$scan_input eq "NULL" || $tile eq "NULL" || $tile_input eq "NULL"} {
        error "scan chains: chain $chain has no scan_in port or tile input"
    }
    if {[$tile_input getNet] ne [$scan_input getNet]} {
        error "scan chains: scan_in\[$chain\] does not reach [$tile getName]/scan_in\[[expr {$chain % 2}]\] in the netlist"
    }
    set previous [$scan_input getNet]
    foreach flop $ordered {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain${chain}_[$inst getId]]
        }
        set previous [$output getNet]
    }
    $tile_input disconnect
    $tile_input connect $previous

    # Row 3's scan_out to the last flop, and its QN to the port
    set port      [$block findBTerm "scan_out\[$chain\]"]
    set port_net  [$port getNet]
    set top_tile  [$block findInst u_tile_r3_c[expr {$chain / 2}]]
    set tile_scan [$top_tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
    if {$tile_scan eq "NULL" || [$tile_scan getNet] ne $port_net} {
        error "scan chains: [$top_tile getName]/scan_out\[[expr {$chain % 2}]\] does not reach scan_out\[$chain\] in the netlist"
    }
    lassign [lindex $last_flops $chain] last_flop last_distance
    set tile_net [odb::dbNet_create $block scan_chain${chain}_tile_out]
    $tile_scan disconnect
    $tile_scan connect $tile_net
    [$last_flop findITerm SI] connect $tile_net
    set output [$last_flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_chain${chain}_[$last_flop getId]]
    }
    $port disconnect
    $port connect [$output getNet]
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }

    puts $report [format "scan_in\[%d\] -> %-16s %6d flops %4d bands, last flop %s %.1f um from scan_out" $chain \
                      [$tile getName]/scan_in\[[expr {$chain % 2}]\] [llength $ordered] $band_index \
                      [$last_flop getName] $last_distance]
}
close $report
