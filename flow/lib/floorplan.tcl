# Floorplan stage

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/scan.tcl
source $lib_dir/power_grid.tcl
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

# Free sites
# The floorplan places single cells on legal sites: the reset capture registers,
# the tie cells of macro pins and the map registers. The rows and the cells
# already placed are read once, and each placement updates them.
proc sites_init {} {
    global sites
    array unset sites
    set sites(rows) {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend sites(rows) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        sites_take [$inst getBBox]
    }
}

proc sites_take {box} {
    global sites
    foreach row $sites(rows) {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend sites(taken,$y0) [list [$box xMin] [$box xMax]]
        }
    }
}

# Place a cell on the free site nearest to x in the row that holds y, and hold
# it there
proc place_free {inst x y} {
    global sites
    set x [to_dbu $x]
    set y [to_dbu $y]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $sites(rows) {
        lassign $row x0 y0 x1 y1 site orient
        if {$y < $y0 || $y >= $y1} {
            continue
        }
        set taken [expr {[info exists sites(taken,$y0)] ? $sites(taken,$y0) : {}}]
        set columns [expr {($x1 - $x0) / $site}]
        set start [expr {max(0, min($columns - 1, ($x - $x0) / $site))}]
        for {set step 0} {$step < 2 * $columns} {incr step} {
            set column [expr {$start + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
            set left [expr {$x0 + $column * $site}]
            if {$column < 0 || $left + $width > $x1} {
                continue
            }
            set distance [expr {abs($left - $x)}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                break
            }
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $distance $left $y0 $orient]
                break
            }
        }
    }
    if {![llength $best]} {
        error "floorplan: no free site for [$inst getName] at [to_um $x] [to_um $y]"
    }
    lassign $best distance left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    sites_take [$inst getBBox]
}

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
