# Rename unit functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
# aclk is clk divided by two outside the block, with rising edges aligned, so it
# is timed with clk and needs no clock groups.
create_clock -name aclk -period 2500 -waveform {0 1250} [get_ports aclk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan_en low so that every flop and clock gate works on functional data.
set_case_analysis 0 [get_ports scan_en]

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

# clk interfaces
set core_edge [at_mean_arrival clk]

# Decode, north edge
set_input_delay {*}$core_edge -max 500 [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" dec_*]
set_output_delay {*}$core_edge -max 500 [get_ports dec_ready]
set_output_delay {*}$core_edge -min 0 [get_ports dec_ready]

# Renamed micro-ops, north edge
set_input_delay {*}$core_edge -max 500 [get_ports ren_ready]
set_input_delay {*}$core_edge -min 0 [get_ports ren_ready]
set_output_delay {*}$core_edge -max 500 [get_ports -filter "direction == output" ren_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" ren_*]

# Issue tags and operands, south edge
set_input_delay {*}$core_edge -max 560 [get_ports iss_*]
set_input_delay {*}$core_edge -min 0 [get_ports iss_*]
set_output_delay {*}$core_edge -max 625 [get_ports opr_*]
set_output_delay {*}$core_edge -min 0 [get_ports opr_*]

# Writeback, south edge
set_input_delay {*}$core_edge -max 680 [get_ports -filter "direction == input" wb_*]
set_input_delay {*}$core_edge -min 0 [get_ports -filter "direction == input" wb_*]
set_output_delay {*}$core_edge -max 625 [get_ports -filter "direction == output" wb_*]
set_output_delay {*}$core_edge -min 0 [get_ports -filter "direction == output" wb_*]

# Retire, west edge
set_input_delay {*}$core_edge -max 560 [get_ports ret_*]
set_input_delay {*}$core_edge -min 0 [get_ports ret_*]

# Core reset, west edge
set_input_delay {*}$core_edge -max 500 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Scan enable, east edge
# scan_en changes only between shift and capture, so it takes the shift budget.
set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# Scan chains 0 to 6, east edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# aclk interfaces
set axi_edge [at_mean_arrival aclk]

# AXI4-Lite and its reset, east edge
set_input_delay {*}$axi_edge -max 1250 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi_edge -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi_edge -max 1250 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi_edge -min 0 [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_edge -max 1250 [get_ports aresetn]
set_input_delay {*}$axi_edge -min 0 [get_ports aresetn]

# Scan chain 7, east edge
set_input_delay {*}$axi_edge -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[7]}]
