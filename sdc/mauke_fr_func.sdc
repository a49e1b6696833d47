# ----------------------------------------------------------------------
# mauke_fr_func.sdc
# Top constraints, functional mode
# ----------------------------------------------------------------------
# Units: ps, fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 888.8 [get_ports clk]

# axi_clk is defined on the clock mux output, because a generated clock on
# the divider register's own output stops the clock tree builder. With
# test_mode at 0 the mux passes div_q, so the clock is core_clk divided by 2.
set axi_clock_pin [get_pins -of_objects [get_cells u_clock_mux*] -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin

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
# Functional mode holds the scan and clock test controls low. The flow's
# own reading sets flow_scan_en_free to leave scan_en open, so that shift paths
# also get hold repair.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
# Timing models are written with sdc_no_driving_cell set, because a
# driving cell on clk would be counted into every arc of the model.
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The tile models carry no slew limit on their pins, so the kit's own
# limit is set for the whole design. Without it the stall and reset nets
# to the 16 tiles are left unbuffered.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Setup, quad, reset and test ports (core_clk)
# ----------------------------------------------------------------------
set core_inputs  [get_ports {rst_n setup_valid setup_edge_a* setup_edge_b* setup_edge_c*
                             setup_triangle_id* setup_tile_x* setup_tile_y* quad_ready
                             test_mode scan_en scan_in*}]
set core_outputs [get_ports {setup_ready quad_valid* quad_data* axi_phase scan_out*}]

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 355 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------
# AXI4-Lite slave (axi_clk)
# ----------------------------------------------------------------------
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]

set axi_outside [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_outside -max 890 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs
