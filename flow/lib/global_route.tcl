# Global route stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/repair_nets.tcl
stage_begin global_route
load_stage cts

# Route globally
# Every call of global_route sets the rip-up rounds and the overflow rule anew,
# so each incremental call repeats them. Left at the default of 50 rounds, the
# first incremental route after repair ran over 15 minutes on a route with
# 636 overflows (run P11).
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion.rpt -verbose

# Read the constraints on the global route's parasitics
# The port budgets count from the register whose clock arrives nearest the
# mean, chosen when the constraints are read; sign-off chooses it on the
# extracted wires. Read before any wire was estimated, as up to S10, they
# counted from gen_alloc[3]'s alloc_data[16], which the global route's
# estimate puts 27.7 ps after the mean at FF (35.5 ps at SS), so the input
# ports' hold read about that much better here than on extracted wires,
# where S9 and S10 found it 32 and 27 ps worse and the ECO stage added over
# 300 hold buffers. On the same route, the register chosen on the estimate
# lies within 0.1 ps of the mean.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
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

# Repair slew again after setup and hold repair
# Neither checks the slew of the nets that it changes against the routed
# estimate. In S12 a hold cell (HB4xp67) from this stage drove a load 30 um
# away at 605 ps on the extracted route, and an INVx1 drove loads 70 um apart
# at 463 ps. Rerouting such nets through the south edge band in the ECO
# stage left 299 router markers that three passes did not reduce. This
# repair goes only to the limits, since at the margins of the first one it
# buffered the critical release net and lost 139 ps of setup, and the setup
# and hold repair after it keep the buffers that it adds.
estimate_parasitics -global_routing
repair_design -slew_margin 0 -cap_margin 0
global_route -start_incremental -congestion_iterations 10 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion_slew_repaired.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $design(route_setup_margin) -repair_tns 100 -skip_buffer_removal
repair_hold $design(hold_margin)
global_route -start_incremental -congestion_iterations 10 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $flow(reports)/congestion_rerepaired.rpt
report_check_types -max_slew -max_capacitance -violators

report_stage global_route global_routing
save_stage global_route
stage_end
