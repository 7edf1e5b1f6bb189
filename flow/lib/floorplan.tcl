# Floorplan stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/scan.tcl
source $lib_dir/power_grid.tcl
source $lib_dir/sites.tcl
stage_begin floorplan

# Read the netlist
read_physical_views
read_timing_views
read_verilog $flow(build)/synth.v
link_design $design(top)

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[is_macro $inst]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.1f um2, macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core
lassign $design(core_size) core_width core_height
if {abs($core_width / $tech(site_width) - round($core_width / $tech(site_width))) > 1e-6 ||
    abs($core_height / $tech(row_height) - round($core_height / $tech(row_height))) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not on the site grid"
}
lassign $design(core_margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $tech(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tech(tracks)
source $tech(routing)
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create [block] synth_cell_area $cell_area
odb::dbDoubleProperty_create [block] synth_macro_area $macro_area

# Swap flops for scan flops
scan_swap $design(scan_enable)

# Place macros, pins and fences
source flow/$design(name)/floorplan.tcl

# Build the power grid
build_power_grid

# Check the supply of every instance
global_connect
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "floorplan: [$inst getName] pin [[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "floorplan: $unconnected supply pins unconnected"
}
# Check the grid reaches every macro and tap before any cell is placed
check_power_grid -net VDD
check_power_grid -net VSS

# Split tie cell fanout
foreach tie [list $tech(tie_low) $tech(tie_high)] {
    lassign $tie cell pin
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
}

# Hold the tie cells of macro pins beside their pins
# Left free, global placement pushed them out of the soft-blocked pair channels,
# up to 90 um away, and their wires crossed the macros.
sites_init
set macro_ties 0
foreach tie [list $tech(tie_low) $tech(tie_high)] {
    lassign $tie cell pin
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $cell} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && [is_macro [$load getInst]]} {
                lassign [$load getAvgXY] found x y
                if {!$found} {
                    error "floorplan: macro pin [[$load getMTerm] getName] has no shape"
                }
                place_free $inst [to_um $x] [to_um $y]
                incr macro_ties
                break
            }
        }
    }
}
puts "floorplan: $macro_ties tie cells held beside macro pins"

save_stage floorplan
stage_end
