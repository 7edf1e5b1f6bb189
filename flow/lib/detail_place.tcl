# Detailed placement stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/endpoints.tcl
source $lib_dir/repair_nets.tcl
stage_begin detail_place
load_stage repair

# Legalize and refine
detailed_placement
improve_placement
optimize_mirroring

# Repair the slew that legalization leaves and place the new buffers
estimate_parasitics -placement
repair_nets
detailed_placement
check_placement -verbose

report_stage placed
write_endpoint_slacks $flow(reports)/placed.endpoints
save_stage placed
stage_end
