# Global placement stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/scan.tcl
stage_begin global_place
load_stage floorplan

# Buffer the ports
buffer_ports

# Place for timing
# The timing-driven passes keep no buffers, since a jump in cell area late in
# placement made the placer diverge. The repair stage buffers for real.
global_placement -timing_driven -routability_driven -density $design(place_density) -keep_resize_below_overflow 0
estimate_parasitics -placement

# Release the fences
# Fences shape global placement only. Repair buffers join no group, and the
# legalizer cannot move one out of a fence as wide as the map's. The floorplan
# keeps each fence box as a property for the density report.
foreach group [[block] getGroups] {
    set region [$group getRegion]
    puts "global_place: released fence [$group getName] of [llength [$group getInsts]] cells"
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
scan_stitch $design(scan_chains)

save_stage global_place
stage_end
