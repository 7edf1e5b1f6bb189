# Development base for the spare-cell ECO (scripts/spare_eco.tcl)
#
# The release databases have no spare cells yet, so this fixture puts one
# cluster into a copy of a final database: it takes the fillers off only
# where the cluster needs room, creates the cluster's cells with the names and
# connections of flow/lib/spares.tcl, legalizes them with every other cell
# locked, fills the rows again, routes the nets that gained pins and writes
# the database, DEF, netlist and SPEF of the new base to a folder of its own.
#
# It differs from a base built by the flow in two ways, both outside what the
# ECO touches: the spare flops take the clock from the leaf net of the nearest
# flop on clk, since the tree is built, and their SI stays on the tie net, as
# spares.tcl leaves it ahead of stitching, since no chain is stitched again.
# The tie cell and its net share the name spare_cNN_tie, as in spares.tcl;
# Yosys then refuses the netlist and OpenSTA misreads the net's SPEF nodes
# (sign-off's frozen, power, ir and parasitics on this base), which is a
# finding against spares.tcl, not against this fixture.
#
# Environment: TECH_SETUP, DESIGN_CONFIG, FLOW_BUILD, THREADS as for the flow;
# SPARE_BASE_IN (default FLOW_BUILD/final.odb), SPARE_BASE_OUT (folder,
# default build/spare_eco_dev/base), SPARE_BASE_CLUSTER (index into the grid of
# spare_sites, default 10), SPARE_BASE_ROUTE_ROUNDS (default eco_route_rounds).
#
#   make spare-eco-base THREADS=4

set lib_dir [file join [file dirname [info script]] .. .. flow lib]
source $lib_dir/flow.tcl
source $lib_dir/spares.tcl
source $lib_dir/scan.tcl
source $lib_dir/eco_edit.tcl

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc fail {message} {
    puts "spare_eco_base: FAIL $message"
    exit 1
}

set input [env_or SPARE_BASE_IN $flow(build)/final.odb]
set out [env_or SPARE_BASE_OUT build/spare_eco_dev/base]
set index [env_or SPARE_BASE_CLUSTER 10]
set route_rounds [env_or SPARE_BASE_ROUTE_ROUNDS $design(eco_route_rounds)]
file mkdir $out
set report [open $out/spare_eco_base.rpt w]
proc note {text} {
    puts "spare_eco_base: $text"
    puts $::report $text
    flush $::report
}
set started [clock milliseconds]

read_db $input
source $tech(routing)
note "input $input"

# The cluster's centre, as spares.tcl computes it
set sites [spare_sites]
if {$index < 0 || $index >= [llength $sites]} {
    fail "SPARE_BASE_CLUSTER $index is not one of the [llength $sites] grid points"
}
lassign [lindex $sites $index] x y
set cluster [format c%02d $index]
set prefix spare_$cluster
if {[llength [find_insts ${prefix}_*]]} {
    fail "the input already holds cells of $prefix"
}
note [format "cluster %s at %.3f %.3f um (unit %s)" $cluster $x $y [spare_unit $x $y]]

# Clock leaf and scan enable of the nearest flop on the spare clock
set best {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([to_um $ix] - $x) + abs([to_um $iy] - $y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
    }
    if {[catch {clock_root [$inst findITerm CLK]} root] || $root ne $design(spare_clock)} {
        continue
    }
    set best [list $distance $inst]
}
if {$best eq ""} {
    fail "no flop on $design(spare_clock)"
}
set neighbour [lindex $best 1]
set clock_net [[$neighbour findITerm CLK] getNet]
set enable_net [[$neighbour findITerm SE] getNet]
note "spare flops take clock net [$clock_net getName] and scan enable net [$enable_net getName] of [$neighbour getName]"

# Follow the edits in the global router
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set pins_before [pin_states]
set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# Create and connect the cells as place_spares does
set db [ord::get_db]
lassign $tech(tie_low) tie_master tie_pin
set tie [odb::dbInst_create [block] [$db findMaster $tie_master] ${prefix}_tie]
set tie_net [odb::dbNet_create [block] ${prefix}_tie]
spare_connect $tie $tie_pin $tie_net
set cells [list $tie]
foreach {master count} $design(spare_cells) {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "no master $master"
    }
    set kind [string tolower [lindex [regexp -inline {^([A-Z]+[0-9]*)} $master] 1]]
    for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create [block] $lib_master ${prefix}_${kind}_$n]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isClocked] || $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "SE"} {
                $iterm connect $enable_net
            } else {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }
}

# The compact block of two rows of spares.tcl, around the centre
set row_height [to_dbu $tech(row_height)]
set site_width [to_dbu $tech(site_width)]
set width 0
set area 0
foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
    incr area [expr {[[$inst getMaster] getWidth] * $row_height}]
}
set half [expr {$width / 2}]
set cx [to_dbu $x]
set cy [expr {[to_dbu $y] / $row_height * $row_height}]
set px [expr {$cx - $half / 2}]
set py $cy
foreach inst $cells {
    if {$px > $cx + $half / 2} {
        set px [expr {$cx - $half / 2}]
        set py [expr {$py + $row_height}]
    }
    $inst setLocation [expr {$px / $site_width * $site_width}] $py
    $inst setPlacementStatus PLACED
    incr px [[$inst getMaster] getWidth]
}

# Take off the fillers of a window around the block, grown until the sites
# that they free hold the cluster one and a half times over
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set bx0 [expr {$cx - $half / 2}]
set bx1 [expr {$cx + $half / 2 + $half}]
set by0 $cy
set by1 [expr {$cy + 2 * $row_height}]
set removed {}
for {set grow 0} {$grow < 40} {incr grow} {
    set freed 0
    set window {}
    foreach inst [[block] getInsts] {
        if {![is_fill $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1} {
            incr freed [expr {[$box getDX] * [$box getDY]}]
            lappend window $inst
        }
    }
    if {$freed >= 1.5 * $area} {
        break
    }
    set bx0 [expr {$bx0 - 2 * $site_width * 10}]
    set bx1 [expr {$bx1 + 2 * $site_width * 10}]
    set by0 [expr {$by0 - $row_height}]
    set by1 [expr {$by1 + $row_height}]
}
foreach inst $window {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
note [format "%d fillers taken off in %.3f %.3f %.3f %.3f um, %.2f um2 freed for %.2f um2 of spares" \
    [llength $removed] [to_um $bx0] [to_um $by0] [to_um $bx1] [to_um $by1] \
    [expr {$freed / double([db_units]) / [db_units]}] [expr {$area / double([db_units]) / [db_units]}]]

# Legalize the cluster with every other cell locked
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill again, with the fillers of final.tcl
set fill_cells {}
foreach cell $tech(fill_cells) {
    regexp {^(.*_ASAP7_75t_)R$} $cell -> base
    foreach tag {L R SL} {
        lappend fill_cells $base$tag
    }
}
filler_placement $fill_cells
check_placement

# Supplies first, then dont_touch, as in place_spares
global_connect
foreach inst $cells {
    if {![string match {SDF*} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
$tie_net setDoNotTouch 1

# Nothing but fill may have moved
set added 0
set fill_added 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lsearch -exact $removed $name] >= 0} {
        if {[is_fill $inst]} {
            incr fill_added
        } else {
            incr added
        }
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        fail "$name moved or changed: [dict get $cells_before $name] to [cell_state $inst]"
    }
}
foreach inst $cells {
    lassign [$inst getLocation] ix iy
    note [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [to_um $ix] [to_um $iy]]
}
note "$added spare cells and $fill_added fillers placed"

# Route the nets that gained pins
set nets [changed_nets $pins_before [pin_states]]
note "nets to route: [join $nets {, }]"
foreach name $nets {
    destroy_wire [[block] findNet $name]
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion
set route_log $out/route.log
set attempts 0
set route_command [list detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter [expr {$route_rounds - 1}] -save_guide_updates -verbose 1]
while {[catch {tee -file $route_log $route_command} message]} {
    set channel [open $route_log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || [incr attempts] > 3} {
        fail "detailed_route: $message"
    }
    foreach {match pin} $pins {
        set iterm [[block] findITerm $pin]
        set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[[block] findBTerm $pin] getNet]}]
        note "DRT-1231 on $pin, rerouting net [$net getName]"
        destroy_wire $net
    }
}
set channel [open $route_log r]
set by_round {}
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} [read $channel]] {
    lappend by_round $count
}
close $channel
note "router violations by round: [join $by_round {, }]"
if {![llength $by_round] || [lindex $by_round end] != 0} {
    fail "the route ended with violations: $by_round"
}

# Write the base ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out/final.spef
note [format "wrote %s/final.odb, .def, .v and .spef in %.0f s" $out [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
