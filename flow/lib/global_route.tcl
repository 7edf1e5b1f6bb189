# Global route stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/repair_nets.tcl
stage_begin global_route
load_stage cts
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# Route globally
# Every call of global_route sets the rip-up rounds and the overflow rule anew,
# so each incremental call repeats them. Left at the default of 50 rounds, the
# first incremental route after repair ran over 15 minutes on a route with
# 636 overflows (run P11).
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion.rpt -verbose
report_stage global_route_unrepaired global_routing

# Repair on global-route parasitics
# Nets of new buffers are estimated from placement until the incremental route
# after legalization. The nets that repair_design passes over get a buffer here,
# ahead of routing.
repair_nets
buffer_slow_nets $design(slow_net_buffer) grt_slow_net
global_route -start_incremental -congestion_iterations 10 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $design(route_setup_margin) -repair_tns 100
repair_hold $design(hold_margin)
global_route -start_incremental -congestion_iterations 10 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion_repaired.rpt

report_stage global_route global_routing
save_stage global_route
stage_end
