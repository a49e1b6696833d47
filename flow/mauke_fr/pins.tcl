# ----------------------------------------------------------------------
# pins.tcl
# Top pin plan: west strip edge and south centre
# ----------------------------------------------------------------------
# Sourced by the pins stage as the level's pin plan.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Bits of a port, lowest index first
proc port_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} { return [list $bterm_name] }
        if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index]} {
            lappend found [list $index $bterm_name]
        }
    }
    if {![llength $found]} { error "pins: port $name not found" }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Track positions on the given layers between low and high, every
# pins_track_spacing tracks, as sorted {position layer} pairs.
proc pin_slots {layers low high} {
    set slots {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid  [[ord::get_db_block] findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set count 0
        foreach position $tracks {
            if {$position < $low || $position > $high} continue
            if {$count % $::pins_track_spacing == 0} { lappend slots [list $position $layer_name] }
            incr count
        }
    }
    return [lsort -integer -index 0 $slots]
}

# Spread the pins over the slots in order, keeping their sequence.
proc place_in_order {pins slots side} {
    set pin_count  [llength $pins]
    set slot_count [llength $slots]
    if {$slot_count < $pin_count} {
        error "pins: $pin_count pins on the $side edge, only $slot_count slots"
    }
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $pin_count} {incr i} {
        lassign [lindex $slots [expr {($i * $slot_count) / $pin_count}]] position layer_name
        set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
        set at    [expr {$position / double($dbu)}]
        if {$side eq "west"} {
            set location [list [expr {[$die xMin] / double($dbu) + $::pins_length / 2}] $at]
            set size     [list $::pins_length $width]
        } else {
            set location [list $at [expr {[$die yMin] / double($dbu) + $::pins_length / 2}]]
            set size     [list $width $::pins_length]
        }
        place_pin -pin_name [lindex $pins $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
    }
}

# ----------------------------------------------------------------------
# West edge of the strip, south to north
# ----------------------------------------------------------------------
# Test controls low, then the AXI4-Lite slave, the reset and handshake,
# and the edge coefficients on top, interleaved by bit so that A, B and C
# of one bit enter beside each other. setup_ready sits beside rst_n
# because rst_n -> setup_ready is a port-to-port path of 108.8 ps.
set west_pins {}
foreach name {scan_out scan_in scan_en test_mode axi_phase} {
    lappend west_pins {*}[port_bits $name]
}
foreach name {s_axi_aresetn s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready
              s_axi_wdata s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid
              s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp} {
    lappend west_pins {*}[port_bits $name]
}
foreach name {setup_valid setup_ready rst_n setup_triangle_id setup_tile_x setup_tile_y} {
    lappend west_pins {*}[port_bits $name]
}
foreach bit_a [port_bits setup_edge_a] bit_b [port_bits setup_edge_b] bit_c [port_bits setup_edge_c] {
    lappend west_pins $bit_a $bit_b $bit_c
}

set strip_top [[[$block findInst u_tile_r0_c0] getBBox] yMin]
set west_slots [pin_slots $pins_west_layers [expr {[$die yMin] + round($pins_corner_keepout * $dbu)}] \
                    [expr {$strip_top - round($pins_corner_keepout * $dbu)}]]
place_in_order $west_pins $west_slots west

# ----------------------------------------------------------------------
# South edge, centred
# ----------------------------------------------------------------------
# Lanes 0 and 1 west of the clock, lanes 2 and 3 east of it, each lane's
# valid bit beside its data.
set south_pins {}
foreach lane {0 1} {
    lappend south_pins {*}[lrange [port_bits quad_data] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
    lappend south_pins [lindex [port_bits quad_valid] $lane]
}
lappend south_pins quad_ready clk
foreach lane {2 3} {
    lappend south_pins [lindex [port_bits quad_valid] $lane]
    lappend south_pins {*}[lrange [port_bits quad_data] [expr {64 * $lane}] [expr {64 * $lane + 63}]]
}

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set half   [expr {round($pins_south_span * $dbu / 2)}]
place_in_order $south_pins [pin_slots $pins_south_layers [expr {$centre - $half}] [expr {$centre + $half}]] south

puts "Pins: [llength $west_pins] on the west edge, [llength $south_pins] on the south edge"

# Placement guides go in here, after scan replacement has rebuilt the
# flops under their own names.
if {$place_strip_guides} {
    source flow/mauke_fr/regions.tcl
}
