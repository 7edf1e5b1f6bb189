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

# Report on global-route parasitics
# Repair on the incremental global route spent over 20 minutes in its first
# repair_design pass on this overflowing route, so the first full pass goes on
# with the tree stage's repairs.
report_stage global_route global_routing
save_stage global_route
stage_end
