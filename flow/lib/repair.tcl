# Repair stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/repair_nets.tcl
stage_begin repair
load_stage global_place
estimate_parasitics -placement

# Note the cells of global placement
set placed_cells [dict create]
foreach inst [[block] getInsts] {
    dict set placed_cells [$inst getName] 1
}

# Repair slew, capacitance and fanout
repair_nets

# Repair setup at the slow and fast corners together
# Hold waits for the clock tree, since ideal clocks hide the skew that sets it.
repair_timing -setup -setup_margin $design(setup_margin) -repair_tns 100

# Place the repair buffers again among the other cells
# Repair puts each buffer beside the cells that it drives, and legalization
# then packs the buffers into the nearest gaps. In S7 the OR gates of the
# committed map's write enables, 15 to 17 loads each and placed side by side,
# took 55 buffers into one 5 um window, which went from 52% to 79% of its
# area and held detailed routing for most of two hours. The new cells are taken out of
# the placement and placed again by an incremental global placement, which
# spreads every crowded window. Its routability mode inflated the cells by
# 28% and diverged (GPL-0305), so it is left out.
set new_cells 0
foreach inst [[block] getInsts] {
    if {![dict exists $placed_cells [$inst getName]]} {
        $inst setPlacementStatus NONE
        incr new_cells
    }
}
puts "repair: $new_cells new cells placed again"
global_placement -incremental -density $design(place_density)

# Repair setup again on the new places
estimate_parasitics -placement
repair_timing -setup -setup_margin $design(setup_margin) -repair_tns 100

report_stage repair
save_stage repair
stage_end
