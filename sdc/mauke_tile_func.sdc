# ----------------------------------------------------------------------
# mauke_tile_func.sdc
# Tile constraints in functional mode (ps, fF)
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan multiplexers select functional data. The flow
# sets flow_scan_en_free to leave scan_en switching, so that the shift
# paths from QN to SI also get hold repair.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
# Timing models are written with sdc_no_driving_cell set, because a
# driving cell on clk would be counted into every arc of the model.
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------
# Neighbor tiles
# ----------------------------------------------------------------------
set neighbor_inputs  [get_ports {northbound_in_* southbound_in_mask*}]
set neighbor_outputs [get_ports {northbound_out_* southbound_out_mask*}]

set_input_delay  {*}$outside -max 600 $neighbor_inputs
set_input_delay  {*}$outside -min 15  $neighbor_inputs
set_output_delay {*}$outside -max 320 $neighbor_outputs
set_output_delay {*}$outside -min 0   $neighbor_outputs

# The block valid feeds the clock-gate enables, whose clock pins lead
# the registers by about 185 ps, so it gets a budget of its own. The
# neighbor drives it from its valid register through an output buffer,
# about 150 ps at the slow corner, so 400 ps in and 490 ps out on the
# driving side still cover one period.
set_input_delay  {*}$outside -max 400 [get_ports northbound_in_valid]
set_output_delay {*}$outside -max 490 [get_ports northbound_out_valid]

# ----------------------------------------------------------------------
# Control from the top
# ----------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_input_delay  {*}$outside -max 450 [get_ports stall]
set_input_delay  {*}$outside -min 0   [get_ports stall]

# ----------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -min 15  [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
