# Global placement stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/scan.tcl
source $lib_dir/sites.tcl
source $lib_dir/spares.tcl
stage_begin global_place
load_stage floorplan

# Buffer the ports
buffer_ports

# Fence each port buffer with the unit that it serves
# Left out of the groups, the port buffers were pushed out of every fence, up to
# 90 um from their pins, and the operand outputs crossed the macro row twice
# (run P10).
set group_of [dict create]
foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
        dict set group_of [$inst getName] $group
    }
}
set fenced_buffers 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[dict exists $group_of [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        foreach other [$buffer getITerms] {
            set inner [$other getNet]
            if {[$other getSigType] in {POWER GROUND} || $inner eq "NULL" || $inner eq $net || [dict exists $group_of [$buffer getName]]} {
                continue
            }
            foreach peer [$inner getITerms] {
                set name [[$peer getInst] getName]
                if {[dict exists $group_of $name]} {
                    [dict get $group_of $name] addInst $buffer
                    dict set group_of [$buffer getName] [dict get $group_of $name]
                    incr fenced_buffers
                    break
                }
            }
        }
    }
}
puts "global_place: $fenced_buffers port buffers joined the fence of their unit"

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

# Place the spare cells
# Ahead of stitching, so that the spare flip-flops join the scan chains (see
# the specification's spare cell section).
place_spares

# Stitch the scan chains by location
scan_stitch $design(scan_chains)

save_stage global_place
stage_end
