# Rename unit scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan_en high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {dec_* ren_* iss_* wb_* ret_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {dec_* ren_* opr_* wb_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# aclk ports
set axi_edge [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" {axi_* aresetn scan_in[7]}]
set axi_outputs [get_ports -filter "direction == output" {axi_* scan_out[7]}]
set_input_delay {*}$axi_edge -max 5000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 5000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs
