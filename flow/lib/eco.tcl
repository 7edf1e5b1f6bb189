# ECO stage: repair on extracted parasitics

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/repair_nets.tcl

# Run one step and report its time
proc eco_step {label body} {
    set start [clock milliseconds]
    uplevel 1 $body
    puts [format "eco: %s took %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Extract the routed wires and annotate every corner
# OpenRCX drops the detailed router's patches from the database in memory, so a
# copy of the database is extracted in a second session and this one keeps its
# wires for the next round and for eco.odb.
# The SPEF is reduced as it is read, which gave the same slack as final.tcl and
# saves 0.7 GB. Repair then estimates from placement only the nets that it
# changes, and keeps the extracted model of every other net. Left without a
# source, it times the nets that it adds without any wire (EST-0027).
proc extract_routed {} {
    global flow design lib_dir
    set ::env(EXTRACT_ODB) $flow(build)/eco_extract.odb
    set ::env(EXTRACT_SPEF) $flow(build)/eco.spef
    write_db $::env(EXTRACT_ODB)
    exec openroad -no_init -exit -threads $::env(THREADS) -log $flow(build)/logs/eco_extract.log \
        [file join $lib_dir extract.tcl] >@ stdout 2>@ stderr
    file delete $::env(EXTRACT_ODB)
    foreach corner $design(corners) {
        read_spef -corner $corner -reduce $::env(EXTRACT_SPEF)
    }
    est::set_parasitics_src placement
}

# Measure slack and electrical violations, and log them
# A corner without a timed path counts as met.
proc eco_figures {label} {
    global flow
    set slack {}
    foreach {corner kind} {ss max ff max ss min ff min} {
        set worst [corner_slack $corner $kind]
        lappend slack [expr {$worst eq "none" ? 0.0 : $worst}]
    }
    lassign $slack setup_ss setup_ff hold_ss hold_ff
    set figures [dict create \
        setup_wns [expr {min($setup_ss, $setup_ff)}] \
        setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
        hold_wns [expr {min($hold_ss, $hold_ff)}] \
        hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    set line [format "%s: setup WNS %.1f ps, TNS SS %.1f ps, hold WNS %.1f ps, TNS FF %.1f ps, %d slew and %d capacitance violations" \
        $label {*}[dict values $figures]]
    puts "eco: $line"
    set channel [open $flow(reports)/eco_rounds.rpt a]
    puts $channel $line
    close $channel
    return $figures
}

# Tell whether any figure fails
proc eco_failing {figures} {
    dict with figures {
        return [expr {$setup_wns < 0 || $hold_wns < 0 || $slew > 0 || $capacitance > 0}]
    }
}

# Tell whether any figure improved
proc eco_better {before after} {
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
        if {[dict get $after $key] > [dict get $before $key]} {
            return 1
        }
    }
    foreach key {slew capacitance} {
        if {[dict get $after $key] < [dict get $before $key]} {
            return 1
        }
    }
    return 0
}

# Record the master and location of a cell
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record the net and outline of every signal pin
proc pin_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set box [$iterm getBBox]
            dict set states $name/[[$iterm getMTerm] getName] \
                [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $states
}

# Find the nets that gained, lost, moved or reshaped a pin
proc changed_nets {before after} {
    set nets [dict create]
    foreach {first second} [list $before $after $after $before] {
        dict for {pin state} $first {
            if {![dict exists $second $pin] || [dict get $second $pin] ne $state} {
                dict set nets [lindex $state 0] 1
            }
        }
    }
    return [dict keys $nets]
}

# Take the wire off a net
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Swap cells on failing setup paths to a faster Vt
# The library's three Vt flavours of each cell share one outline and one set of
# pin and blockage shapes, apart from the implant layers, so a swap on the
# routed database changes no wire and needs no legalization or routing.
# Each round takes every cell on the worst path to each failing setup endpoint
# at SS one step faster (RVT to LVT, LVT to SLVT). A swap that takes a hold
# path below the floor at either corner is undone and not tried again.
proc vt_faster {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Instances along the worst paths below a slack, at one corner and kind
proc path_instances {scene kind slack_max} {
    set names [dict create]
    foreach end [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $slack_max] {
        foreach point [get_property $end points] {
            if {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> name]} {
                dict set names $name 1
            }
        }
    }
    return [dict keys $names]
}

# Pins over the slew limit at any corner, from the slew report
# Every line of the report is either a violation or a known part of its
# layout; any other line stops the stage, and so does a count that differs
# from the timer's own. The timer counts every corner, and a report of SS
# alone listed 3,728 pins where it counted 3,732 (S6's global route database
# under a 150 ps limit), so the report takes every corner too.
proc slew_violators {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin|-+|Limit|Slew|Slack|Scene:?.*|Pin +Limit +Slew +Slack.*)$} $line]} {
            continue
        }
        if {[regexp {^(\S+)\s+(?:\S+\s+)?[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
            continue
        }
        error "eco: unparsed line in the slew report: $line"
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        error "eco: the slew report lists [llength $pins] pins, the timer counts $count"
    }
    return $pins
}

# The database net of a pin name from the timer
# The timer gives names without the escapes that the database keeps ahead of
# brackets within an instance name, so both spellings are tried; a port is
# looked up among the block terminals. A name found by neither stops the stage.
proc pin_net {pin} {
    set iterm [[block] findITerm $pin]
    if {$iterm eq "NULL" && [regexp {^(.*)/([^/]+)$} $pin -> inst mterm]} {
        set iterm [[block] findITerm [string map {[ \\[ ] \\]} $inst]/$mterm]
    }
    if {$iterm ne "NULL"} {
        return [$iterm getNet]
    }
    set bterm [[block] findBTerm $pin]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    error "eco: pin $pin of the slew report is not in the database"
}

# Drivers of the nets of the pins over the slew limit
# A violation on an output pin names its own cell. A net driven only by an
# input port has no driver to swap.
proc slew_drivers {} {
    set names [dict create]
    foreach pin [slew_violators] {
        set net [pin_net $pin]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                dict set names [[$term getInst] getName] 1
            }
        }
    }
    return [dict keys $names]
}

# Setup: the cells on the worst path to each failing endpoint at SS
proc setup_instances {} {
    return [path_instances ss max 0]
}

# Swap the cells that a finder names one Vt step faster, in rounds
# The finder is a command that returns instance names. A swap that takes a
# hold path below the floor at either corner is undone and not tried again.
proc vt_swap {label finder rounds hold_floor} {
    global flow
    set db [ord::get_db]
    set original [dict create]
    set frozen [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped {}
        foreach name [{*}$finder] {
            set inst [[block] findInst $name]
            if {$inst eq "NULL" || [dict exists $frozen $name]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set faster [vt_faster $master]
            if {$faster eq ""} {
                continue
            }
            set target [$db findMaster $faster]
            if {$target eq "NULL"} {
                continue
            }
            if {![dict exists $original $name]} {
                dict set original $name $master
            }
            $inst swapMaster $target
            lappend swapped $name $master
        }
        # Undo the swaps on hold paths below the floor
        set undone 0
        foreach scene {ff ss} {
            foreach name [path_instances $scene min $hold_floor] {
                if {![dict exists $original $name]} {
                    continue
                }
                set inst [[block] findInst $name]
                $inst swapMaster [$db findMaster [dict get $original $name]]
                dict unset original $name
                dict set frozen $name 1
                incr undone
            }
        }
        set line [format "%s vt swap round %d: %d cells swapped, %d undone for hold" $label $round [expr {[llength $swapped] / 2}] $undone]
        puts "eco: $line"
        set channel [open $flow(reports)/eco_rounds.rpt a]
        puts $channel $line
        close $channel
        if {![llength $swapped]} {
            break
        }
    }
    return [dict size $original]
}

stage_begin eco
load_stage routed
file delete $flow(reports)/eco_rounds.rpt

# Time the routed database
# The constraints follow the parasitics, since their port budgets take the
# clock arrival that is timed when they are read. Read ahead of the SPEF on
# P17's final database, they gave ren_seq[8] -21.9 ps of setup, against
# -34.8 ps when read after it and -32.8 ps at sign-off.
eco_step "extraction" {
    extract_routed
}
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]
report_stage eco_start extracted
set figures [eco_figures start]

# Read the block's own edits
# Each entry of eco_edits is one command. The entries run once, in the first
# round, since an edit such as an added buffer would repeat in every round.
source [file join [file dirname $::env(DESIGN_CONFIG)] eco.tcl]

for {set round 1} {$round <= $design(eco_rounds)} {incr round} {
    if {![eco_failing $figures] && ($round > 1 || ![llength $eco_edits])} {
        puts "eco: nothing fails, so round $round is not run"
        break
    }
    puts "eco: round $round of $design(eco_rounds) started"

    # Record pins and cells ahead of the edits
    set pins_before [pin_states]
    set cells_before [dict create]
    foreach inst [[block] getInsts] {
        dict set cells_before [$inst getName] [cell_state $inst]
    }

    # Follow the edits in the global router
    # From here on the router marks every net that an edit touches, and it
    # gives those nets new guides at the end of the round.
    global_route -start_incremental -congestion_iterations 10 -allow_congestion

    # Repair slew and capacitance
    eco_step "round $round repair_design" {
        repair_nets
        buffer_slow_nets $design(slow_net_buffer) eco_slow_net
    }

    # Repair setup and keep the buffers that it would remove
    # Removing a buffer merges two nets, and the global router stops with
    # GRT-0703 when it merges routes that it has not made in this session.
    # RSZ-0075 is silenced, since it repeats for the same few drivers in every
    # pass (about 400 lines in a round).
    suppress_message RSZ 75
    eco_step "round $round setup repair" {
        repair_timing -setup -setup_margin $design(eco_setup_margin) -repair_tns 100 -skip_buffer_removal
    }

    # Repair hold at both corners
    eco_step "round $round hold repair" {
        repair_timing -hold -hold_margin $design(hold_margin) -max_buffer_percent 20
    }

    # Apply the block's edits
    if {$round == 1} {
        foreach edit $eco_edits {
            puts "eco: edit $edit"
            eval $edit
        }
    }

    # Legalize only the new and resized cells
    # Every other cell is locked, so that legalization moves nothing that is
    # already routed.
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
                && [dict get $cells_before $name] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    eco_step "round $round legalization" {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Take the wires off every net whose pins changed or moved
    set nets [changed_nets $pins_before [pin_states]]
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net ne "NULL"} {
            destroy_wire $net
        }
    }
    puts "eco: round $round kept [llength $locked] cells in place and reroutes [llength $nets] nets"

    # Route the changed nets globally
    # No congestion report is asked for. The router keeps the file name only
    # while the call lasts, and a later incremental route wrote its report under
    # a garbled name in the working folder.
    eco_step "round $round global route" {
        global_route -end_incremental -congestion_iterations 10 -allow_congestion
    }

    # Route in detail
    # The router counts its rounds from 0, as in the detailed route stage. It
    # can stop with DRT-1231 on a pin without an access point, also on a net
    # that no edit touched. The wires of that net are then destroyed as well,
    # and the router runs again. Note that the router needs about 12 GB in this
    # session at 4 threads, against 10 GB in a session of its own, since the
    # timing data stays loaded.
    if {$design(eco_route_rounds) > 0} {
        set route_log $flow(build)/logs/eco_route_$round.log
        set route_command [list detailed_route -output_drc $flow(reports)/eco_route_drc_$round.rpt \
            -drc_report_iter_step 1 -droute_end_iter [expr {$design(eco_route_rounds) - 1}] \
            -save_guide_updates -verbose 1]
        eco_step "round $round detailed route" {
            set attempts 0
            while {[catch {tee -file $route_log $route_command} message]} {
                set channel [open $route_log r]
                set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
                close $channel
                if {![llength $pins] || [incr attempts] > 3} {
                    error $message
                }
                foreach {match pin} $pins {
                    set iterm [[block] findITerm $pin]
                    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[[block] findBTerm $pin] getNet]}]
                    puts "eco: DRT-1231 on $pin, rerouting net [$net getName]"
                    destroy_wire $net
                }
            }
        }
    } else {
        puts "eco: round $round leaves detailed routing out, since eco_route_rounds is 0"
    }

    # Time the round on extracted wires
    eco_step "round $round extraction" {
        extract_routed
    }
    set before $figures
    set figures [eco_figures "round $round"]
    if {![eco_better $before $figures]} {
        puts "eco: round $round made nothing better, so the ECO stops here"
        break
    }
}

# Swap Vt on the paths that still fail setup, then on the drivers of the
# nets that still break the slew limit
if {$design(eco_vt_rounds) > 0 && [eco_failing $figures]} {
    eco_step "Vt swap" {
        set count [vt_swap setup setup_instances $design(eco_vt_rounds) $design(eco_hold_floor)]
    }
    puts "eco: $count cells on setup paths run at a faster Vt"
    set figures [eco_figures "Vt swap"]
}
if {$design(eco_vt_rounds) > 0 && [dict get $figures slew] > 0} {
    eco_step "slew Vt swap" {
        set count [vt_swap slew slew_drivers $design(eco_vt_rounds) $design(eco_hold_floor)]
    }
    puts "eco: $count drivers of nets over the slew limit run at a faster Vt"
    set figures [eco_figures "slew Vt swap"]
}

report_stage eco extracted
save_stage eco
stage_end
