# ----------------------------------------------------------------------
# mauke_fr_shift.sdc
# Top constraints, scan shift mode
# ----------------------------------------------------------------------
# Units: ps, fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
# test_mode at 1 makes the clock mux pass clk, so the AXI registers shift
# on core_clk and the mode has one clock.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The tile models carry no slew limit on their pins, so the kit's own
# limit is set for the whole design.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Every port (core_clk)
# ----------------------------------------------------------------------
set axi_inputs   [get_ports s_axi_* -filter "direction == input"]
set axi_outputs  [get_ports s_axi_* -filter "direction == output"]
set core_inputs  [get_ports {rst_n setup_valid setup_edge_a* setup_edge_b* setup_edge_c*
                             setup_triangle_id* setup_tile_x* setup_tile_y* quad_ready
                             test_mode scan_en scan_in*}]
set core_outputs [get_ports {setup_ready quad_valid* quad_data* axi_phase scan_out*}]

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 355 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# The AXI4-Lite ports keep their functional budget, now against core_clk.
set_input_delay  {*}$core_outside -max 890 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 890 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs
