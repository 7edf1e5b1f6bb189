# ECO reroute trial on a routed database
#
# Adds one hold buffer ahead of each of the worst hold endpoints at FF, then
# legalizes the new cells with every other cell locked, reroutes globally and
# in detail, and writes what the reroute needs to be read: the nets whose
# wires were taken off, the nets whose guides the incremental global route
# changed, the new cells and the router's markers by round.
#
# Environment: FLOW_BUILD, THREADS, TECH_SETUP, DESIGN_CONFIG as for the flow;
# TRIAL_OUT (folder of the trial), TRIAL_ENDPOINTS (endpoints of each path
# group),
# TRIAL_ROUNDS (edits, each routed in this session after the one before),
# TRIAL_ROUTE_ROUNDS (rounds of the detailed router), TRIAL_GUIDE_RULE
# (keep: leave the wires of nets whose guides changed; destroy: take them off
# too).

set lib_dir [file join [file dirname [info script]] .. flow lib]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/eco_edit.tcl

set out $::env(TRIAL_OUT)
file mkdir $out
set endpoint_count $::env(TRIAL_ENDPOINTS)
set route_rounds $::env(TRIAL_ROUTE_ROUNDS)
set guide_rule $::env(TRIAL_GUIDE_RULE)
if {$guide_rule ni {keep destroy}} {
    error "eco_trial: TRIAL_GUIDE_RULE must be keep or destroy, not $guide_rule"
}

proc note {text} {
    global out
    puts "eco_trial: $text"
    set channel [open $out/trial.txt a]
    puts $channel $text
    close $channel
}

proc write_list {name items} {
    global out
    set channel [open $out/$name w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

# Extract the routed wires in a second session and annotate every corner
proc extract_to {odb spef} {
    global lib_dir design
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $spef
    write_db $odb
    exec openroad -no_init -exit -threads $::env(THREADS) -log [file rootname $spef].log \
        [file join $lib_dir extract.tcl] >@ stdout 2>@ stderr
    file delete $odb
    foreach corner $design(corners) {
        read_spef -corner $corner -reduce $spef
    }
    est::set_parasitics_src placement
}

# The guides of every signal net, as one sorted string a net
proc guide_states {} {
    set states [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set states [$net getName] [lsort $boxes]
    }
    return $states
}

stage_begin eco_trial
load_stage routed
extract_to $out/extract.odb $out/start.spef
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
note "start: hold FF [format %.1f [corner_slack ff min]] ps, setup SS [format %.1f [corner_slack ss max]] ps"

for {set round 1} {$round <= $::env(TRIAL_ROUNDS)} {incr round} {
    # The worst hold endpoints at FF
    set endpoints {}
    foreach path [find_timing_paths -scenes ff -path_delay min -group_path_count $endpoint_count \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        lappend endpoints [list [get_full_name $pin] [get_property $path slack]]
    }
    note "round $round endpoints: [llength $endpoints]"
    foreach entry $endpoints {
        note "  endpoint [lindex $entry 0] slack [format %.1f [lindex $entry 1]] ps"
    }

    set pins_before [pin_states]
    set guides_before [guide_states]
    set cells_before [dict create]
    foreach inst [[block] getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental -congestion_iterations 10 -allow_congestion

    # One buffer ahead of each endpoint, beside it
    set count 0
    foreach entry $endpoints {
        set pin [lindex $entry 0]
        set iterm [[block] findITerm $pin]
        if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm]} {
            set iterm [[block] findITerm [string map {[ \\[ ] \\]} $inst_name]/$mterm]
        }
        if {$iterm eq "NULL"} {
            note "  skipped $pin: not an instance pin"
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -location [list [to_um $x] [to_um $y]] -buffer_name eco_trial_hold_${round}_$count -net_name eco_trial_hold_net_${round}_$count
        incr count
    }
    note "buffers: $count"

    # Legalize only the new cells
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    set new_cells {}
    foreach inst [[block] getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend new_cells [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [to_um $x] [to_um $y]]
        } elseif {[dict get $cells_before [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            note "  moved or resized: [$inst getName]"
        }
    }
    write_list new_cells_$round.txt $new_cells

    set changed [changed_nets $pins_before [pin_states]]
    set destroyed {}
    foreach name $changed {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [destroy_wire $net]} {
            lappend destroyed $name
        }
    }
    write_list changed_nets_$round.txt $changed
    note "changed nets: [llength $changed], wires taken off: [llength $destroyed]"

    global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $out/congestion_$round.rpt

    # Nets whose guides changed although none of their pins did
    set regrouted {}
    set guides_after [guide_states]
    dict for {name boxes} $guides_after {
        if {[lsearch -exact $changed $name] >= 0} {
            continue
        }
        if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes} {
            lappend regrouted $name
        }
    }
    write_list reguided_nets_$round.txt $regrouted
    note "nets with new guides beyond the changed ones: [llength $regrouted]"
    if {$guide_rule eq "destroy"} {
        set taken 0
        foreach name $regrouted {
            incr taken [destroy_wire [[block] findNet $name]]
        }
        note "wires taken off those nets too: $taken"
    }
    write_db $out/placed_$round.odb

    set start [clock milliseconds]
    set attempts 0
    set route_command [list detailed_route -output_drc $out/route_drc_$round.rpt -drc_report_iter_step 1 \
        -droute_end_iter [expr {$route_rounds - 1}] -save_guide_updates -verbose 1]
    while {[catch {tee -file $out/route_${round}_$attempts.log $route_command} message]} {
        set channel [open $out/route_${round}_$attempts.log r]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins] || [incr attempts] > 3} {
            error $message
        }
        foreach {match pin} $pins {
            set iterm [[block] findITerm $pin]
            set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[[block] findBTerm $pin] getNet]}]
            note "DRT-1231 on $pin, net [$net getName] loses its wires"
            destroy_wire $net
        }
    }
    note [format "detailed route: %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    write_db $out/routed_$round.odb
    extract_to $out/extract.odb $out/end_$round.spef
    note "round $round end: hold FF [format %.1f [corner_slack ff min]] ps, setup SS [format %.1f [corner_slack ss max]] ps"
}
stage_end
