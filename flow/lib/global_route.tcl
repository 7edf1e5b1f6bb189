# Global route stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
stage_begin global_route
load_stage cts
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# Route globally
# The present floorplan overflows by about 95,000 after 30 rounds of rip-up
# (M2, M4 and M6), so the route goes on with its overflow after ten rounds and
# detailed routing shows what remains.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion.rpt -verbose

# Repair on global-route parasitics
# Setup is judged here with the estimate of the routed wires, and the repairs
# are routed again incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $design(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $design(hold_margin) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow(reports)/congestion_repair.rpt
check_placement -verbose

report_stage global_route global_routing
save_stage global_route
stage_end
