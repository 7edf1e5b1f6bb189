# Repair stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/repair_nets.tcl
stage_begin repair
load_stage global_place
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_nets

# Repair setup at the slow and fast corners together
# Hold waits for the clock tree, since ideal clocks hide the skew that sets it.
repair_timing -setup -setup_margin $design(setup_margin) -repair_tns 100

report_stage repair
save_stage repair
stage_end
