# Metal-only ECO with spare cells
#
# Shows on a final database with spare cells (flow/lib/spares.tcl) that a
# spare's pins can be reached and untied without touching the base layers.
# The change keeps the logic: the inverter pair spare_cNN_inv_0 ->
# spare_cNN_inv_1 of one cluster goes between the driver of one net and one
# of its loads. Both inverters leave the tie net, inv_0 takes the net, inv_1
# takes inv_0's output, and the load takes inv_1's output. No cell is
# created, removed, moved or resized, fillers included; only the changed
# nets (the net, the pair's two new nets and the tie net) lose their wires and
# are routed again, as the ECO stage does (flow/lib/eco.tcl).
#
# The net is chosen deterministically: clusters in name order whose inv_0 and
# inv_1 both still sit on the tie net with open outputs; for each, the routed
# signal nets whose driver and one load lie within SPARE_ECO_RADIUS um
# (Manhattan) of the pair, nearest first (driver and load distance summed,
# then net and load names); the first with setup slack at SS of at least
# SPARE_ECO_SETUP_MIN ps through the load and above zero through the driver,
# and hold slack at FF of at least SPARE_ECO_HOLD_MIN ps through both, on the
# base's extracted parasitics.
#
# Environment: TECH_SETUP, DESIGN_CONFIG, FLOW_BUILD, THREADS as for the flow;
# SPARE_ECO_ODB (base, default FLOW_BUILD/final.odb), SPARE_ECO_SPEF (its
# extracted parasitics, default beside it), SPARE_ECO_OUT (default
# build/spare_eco), SPARE_ECO_CLUSTER (only this cluster, such as c10),
# SPARE_ECO_RADIUS (default 10 um), SPARE_ECO_SETUP_MIN (default 100 ps),
# SPARE_ECO_HOLD_MIN (default 20 ps), SPARE_ECO_ROUTE_ROUNDS (default the
# block's eco_route_rounds), SPARE_ECO_DRY_RUN (1: choose and report only,
# in spare_eco.rpt.dry).
#
# Writes SPARE_ECO_OUT/final.odb, final.def, final.v, final.spef, final.gds
# and spare_eco.rpt; exits 1 with "spare_eco: FAIL" when no net or spare pair
# fits, when anything but the changed nets changed, or when the router leaves
# a violation.
#
#   make spare-eco THREADS=4

set lib_dir [file join [file dirname [info script]] .. flow lib]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/eco_edit.tcl

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set base_odb [env_or SPARE_ECO_ODB $flow(build)/final.odb]
set base_spef [env_or SPARE_ECO_SPEF [file rootname $base_odb].spef]
set out [env_or SPARE_ECO_OUT build/spare_eco]
set only_cluster [env_or SPARE_ECO_CLUSTER ""]
set radius [env_or SPARE_ECO_RADIUS 10]
set setup_min [env_or SPARE_ECO_SETUP_MIN 100]
set hold_min [env_or SPARE_ECO_HOLD_MIN 20]
set route_rounds [env_or SPARE_ECO_ROUTE_ROUNDS $design(eco_route_rounds)]
# Candidates timed at most, nearest first, so that a base without a fitting
# net fails in minutes
set max_timed 400

file mkdir $out
file delete $out/spare_eco.rpt $out/spare_eco.rpt.failed $out/spare_eco.rpt.dry $out/final.odb $out/final.def $out/final.v $out/final.spef $out/final.gds
set report [open $out/spare_eco.rpt.new w]
set started [clock milliseconds]

proc note {text} {
    puts "spare_eco: $text"
    puts $::report $text
    flush $::report
}

# Stop with a clear message and a non-zero exit; the report so far is kept
# under spare_eco.rpt.failed, and no result file is left behind.
proc fail {message} {
    global out report
    note "FAIL $message"
    close $report
    file rename -force $out/spare_eco.rpt.new $out/spare_eco.rpt.failed
    foreach name {final.odb final.def final.v final.spef final.gds} {
        file delete $out/$name
    }
    exit 1
}

proc seconds {} {
    return [format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

foreach file [list $base_odb $base_spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Time the base as final.tcl does: constraints read with the database, the
# SPEF read for each corner, then the constraints again with the built tree,
# since the port budgets take the clock arrival timed when they are read
read_timing_views
read_db $base_odb
read_constraints
source $tech(routing)
proc annotate {spef} {
    global design
    foreach corner $design(corners) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]
}
annotate $base_spef
note "base $base_odb with $base_spef"

# Worst slack of the paths through a pin at one corner, in ps, or "none"
proc pin_slack {pin scene kind} {
    set paths [find_timing_paths -through [get_pins $pin] -scenes $scene -path_delay $kind -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc design_figures {} {
    return [list [corner_slack ss max] [corner_slack ff min]]
}

# The centre of a pin's shapes, in um
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [to_um $x] [to_um $y]]
}

# Clusters whose inverters 0 and 1 are both unused
proc free_pairs {} {
    global only_cluster
    set pairs {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_insts spare_c*_inv_0]] {
        if {![regexp {^(spare_(c[0-9]+))_inv_0$} [$inst getName] -> prefix cluster]} {
            continue
        }
        if {$only_cluster ne "" && $cluster ne $only_cluster} {
            continue
        }
        # The tie net is the one on the tie cell's output, whatever its name
        set other [[block] findInst ${prefix}_inv_1]
        set tie [[block] findInst ${prefix}_tie]
        set tie_net NULL
        if {$tie ne "NULL"} {
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie_net [$iterm getNet]
                }
            }
        }
        if {$other eq "NULL" || $tie_net eq "NULL"} {
            note "cluster $cluster: no ${prefix}_inv_1, or no net on tie cell ${prefix}_tie"
            continue
        }
        set free 1
        foreach one [list $inst $other] {
            if {[[$one findITerm A] getNet] ne $tie_net || [[$one findITerm Y] getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            note "cluster $cluster: inverters 0 and 1 are not both free"
            continue
        }
        lassign [pin_xy [$inst findITerm Y]] x0 y0
        lassign [pin_xy [$other findITerm A]] x1 y1
        lappend pairs [list $cluster $prefix $inst $other $tie_net [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    return $pairs
}

proc excluded_inst {inst} {
    set master [$inst getMaster]
    return [expr {[is_macro $inst] || [$inst isDoNotTouch] || [$master getType] ne "CORE"
        || [string match TIE* [$master getName]] || [string match spare_* [$inst getName]]}]
}

# Routed signal nets with one cell driver and cell loads, as
# {net driver x y {{load x y} ...}} with the pins' centres in um; clock, scan
# and dont_touch pins are left out, and so is any net that has one
proc candidate_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
                || [llength [$net getBTerms]] || [$net getWire] eq "NULL"} {
            continue
        }
        set drivers {}
        set loads {}
        set usable 1
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [excluded_inst [$iterm getInst]]} {
                set usable 0
                break
            }
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                    set usable 0
                    break
                }
                lappend loads $iterm
            }
        }
        if {!$usable || [llength $drivers] != 1 || ![llength $loads]} {
            continue
        }
        set driver [lindex $drivers 0]
        set placed {}
        foreach load $loads {
            if {[$load getInst] ne [$driver getInst]} {
                lappend placed [list $load {*}[pin_xy $load]]
            }
        }
        if {[llength $placed]} {
            lappend found [list $net $driver {*}[pin_xy $driver] $placed]
        }
    }
    return $found
}

# Start figures
lassign [design_figures] setup_before hold_before
note "before: worst setup SS $setup_before ps, worst hold FF $hold_before ps (extracted)"

# Choose the pair and the net
set pairs [free_pairs]
if {![llength $pairs]} {
    fail "no cluster with two free spare inverters (spare_cNN_inv_0 and _inv_1 on spare_cNN_tie, outputs open) in $base_odb"
}
note "[llength $pairs] clusters with a free inverter pair"
set nets [candidate_nets]
set chosen {}
foreach pair $pairs {
    lassign $pair cluster prefix inv0 inv1 tie_net px py
    set near {}
    foreach entry $nets {
        lassign $entry net driver dx dy loads
        set driver_distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$driver_distance > $radius} {
            continue
        }
        foreach placed $loads {
            lassign $placed load lx ly
            set load_distance [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$load_distance <= $radius} {
                lappend near [list [format %.3f [expr {$driver_distance + $load_distance}]] \
                    [$net getName] [$load getName] $net $driver $load $driver_distance $load_distance]
            }
        }
    }
    set near [lsort -real -index 0 [lsort -index 1 [lsort -index 2 $near]]]
    note "cluster $cluster: pair at [format {%.3f %.3f} $px $py] um, [llength $near] driver and load pairs within $radius um"
    set timed 0
    foreach candidate $near {
        if {[incr timed] > $max_timed} {
            break
        }
        lassign $candidate distance net_name load_name net driver load
        set load_setup [pin_slack [$load getName] ss max]
        set driver_setup [pin_slack [$driver getName] ss max]
        set load_hold [pin_slack [$load getName] ff min]
        set driver_hold [pin_slack [$driver getName] ff min]
        if {"none" in [list $load_setup $driver_setup $load_hold $driver_hold]} {
            continue
        }
        if {$load_setup >= $setup_min && $driver_setup > 0 && $load_hold >= $hold_min && $driver_hold >= $hold_min} {
            set chosen [concat $pair $candidate [list $load_setup $driver_setup $load_hold $driver_hold]]
            break
        }
    }
    if {[llength $chosen]} {
        break
    }
}
if {![llength $chosen]} {
    fail "no net near a free spare inverter pair has setup at SS of $setup_min ps through the load and hold at FF of $hold_min ps (SPARE_ECO_RADIUS $radius um)"
}
lassign $chosen cluster prefix inv0 inv1 tie_net px py distance net_name load_name net driver load \
    driver_distance load_distance load_setup driver_setup load_hold driver_hold
set load_pin [$load getName]
set driver_pin [$driver getName]
note "net $net_name ([llength [$net getITerms]] pins), driver $driver_pin ([[[$driver getInst] getMaster] getName]), load $load_pin ([[[$load getInst] getMaster] getName])"
note [format "spares %s -> %s of cluster %s; driver %.2f um and load %.2f um from the pair" \
    [$inv0 getName] [$inv1 getName] $cluster $driver_distance $load_distance]
note "before: changed path setup SS $load_setup ps through the load ($driver_setup ps through the driver), hold FF $load_hold ps ($driver_hold ps)"
if {[env_or SPARE_ECO_DRY_RUN 0]} {
    note "dry run: no edit, no result"
    close $report
    file rename -force $out/spare_eco.rpt.new $out/spare_eco.rpt.dry
    exit 0
}

# The edit
# The router follows it from -start_incremental on. Spare gates and the tie
# net are dont_touch, which stops every connect and disconnect on them
# (ODB-0369, ODB-0370, ODB-0372), so the flag comes off for the edit and goes
# back on after it.
set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
global_route -start_incremental -congestion_iterations 10 -allow_congestion
set pins_before [pin_states]
set untouched [list $inv0 [$inv0 isDoNotTouch] $inv1 [$inv1 isDoNotTouch]]
$inv0 setDoNotTouch 0
$inv1 setDoNotTouch 0
set tie_dont_touch [$tie_net isDoNotTouch]
$tie_net setDoNotTouch 0
set first_name ${prefix}_eco_0
set second_name ${prefix}_eco_1
foreach name [list $first_name $second_name] {
    if {[[block] findNet $name] ne "NULL"} {
        fail "net $name already exists"
    }
}
set first [odb::dbNet_create [block] $first_name]
set second [odb::dbNet_create [block] $second_name]
[$inv0 findITerm A] disconnect
[$inv1 findITerm A] disconnect
[$inv0 findITerm A] connect $net
[$inv0 findITerm Y] connect $first
[$inv1 findITerm A] connect $first
[$inv1 findITerm Y] connect $second
$load disconnect
$load connect $second
foreach {inst flag} $untouched {
    $inst setDoNotTouch $flag
}
$tie_net setDoNotTouch $tie_dont_touch
note "edit: [$inv0 getName]/A from [$tie_net getName] to $net_name, [$inv0 getName]/Y to $first_name, [$inv1 getName]/A from [$tie_net getName] to $first_name, [$inv1 getName]/Y to $second_name, $load_pin from $net_name to $second_name"

# Only the four nets may have changed
set changed [lsort [changed_nets $pins_before [pin_states]]]
set expected [lsort [list $net_name [$tie_net getName] $first_name $second_name]]
if {$changed ne $expected} {
    fail "the edit changed the nets {$changed}, not {$expected}"
}

# Take the wires off the changed nets, and route them
foreach name $changed {
    destroy_wire [[block] findNet $name]
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion

# Route in detail
# The router counts its rounds from 0. It can stop with DRT-1231 on a pin
# without an access point, also on a net that the edit did not touch; that
# net then loses its wires too, and the router runs again (flow/lib/eco.tcl).
set route_log $out/route.log
set route_command [list detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter [expr {$route_rounds - 1}] -save_guide_updates -verbose 1]
set route_start [clock milliseconds]
set attempts 0
set rerouted $changed
while {[catch {tee -file $route_log $route_command} message]} {
    set channel [open $route_log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || [incr attempts] > 3} {
        fail "detailed_route stopped: $message"
    }
    foreach {match pin} $pins {
        set iterm [[block] findITerm $pin]
        set other [expr {$iterm ne "NULL" ? [$iterm getNet] : [[[block] findBTerm $pin] getNet]}]
        note "DRT-1231 on $pin, net [$other getName] loses its wires too"
        destroy_wire $other
        lappend rerouted [$other getName]
    }
}
set channel [open $route_log r]
set by_round {}
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} [read $channel]] {
    lappend by_round $count
}
close $channel
note [format "router: %d rounds, violations by round: %s (%.0f s, %d restarts after DRT-1231)" \
    [llength $by_round] [join $by_round {, }] [expr {([clock milliseconds] - $route_start) / 1000.0}] $attempts]
note "nets rerouted: [join [lsort -unique $rerouted] {, }]"
if {![llength $by_round] || [lindex $by_round end] != 0} {
    fail "the router left violations: [join $by_round {, }] (markers in $out/route_drc.rpt)"
}

# No cell may have changed, fillers included
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend moved "$name added"
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend moved "$name changed"
    }
    dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
    lappend moved "$name removed"
}
if {[llength $moved]} {
    fail "[llength $moved] cells changed: [lrange $moved 0 9]"
}
note "cells: none created, removed, moved or resized"

# Write the views
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
# Extract the written database in a session of its own, as the ECO stage
# does, and time this session's netlist, which is the written one, on it
set ::env(EXTRACT_ODB) $out/final.odb
set ::env(EXTRACT_SPEF) $out/final.spef
if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) -log $out/extract.log \
        [file join $lib_dir extract.tcl] >@ stdout 2>@ stderr} message]} {
    fail "extraction: $message"
}
annotate $out/final.spef
lassign [design_figures] setup_after hold_after
set load_setup_after [pin_slack $load_pin ss max]
set driver_setup_after [pin_slack $driver_pin ss max]
set load_hold_after [pin_slack $load_pin ff min]
set driver_hold_after [pin_slack $driver_pin ff min]
note "after: worst setup SS $setup_after ps, worst hold FF $hold_after ps (extracted)"
note "after: changed path setup SS $load_setup_after ps through the load ($driver_setup_after ps through the driver), hold FF $load_hold_after ps ($driver_hold_after ps)"
# The changed path in full, setup at SS and hold at FF
report_checks -through [get_pins $load_pin] -scenes ss -path_delay max -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out/changed_path.rpt
report_checks -through [get_pins $load_pin] -scenes ff -path_delay min -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $out/changed_path.rpt

# Stream the GDS as final.tcl does
set ::env(STREAM_DESIGN) $design(top)
set ::env(STREAM_DEF) $out/final.def
set ::env(STREAM_GDS) $out/final.gds
set ::env(STREAM_LYT) $tech(platform)/KLayout/asap7.lyt
set ::env(STREAM_LEFS) [concat $tech(tech_lef) $tech(cell_lefs) [macro_views lef]]
set ::env(STREAM_CELL_GDS) [glob $tech(platform)/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(STREAM_ALLOW_EMPTY) {^fakeregfile_64x64$}
if {[catch {exec klayout -zz -r [file join $lib_dir stream.py] >@ stdout 2>@ stderr} message]} {
    fail "GDS stream: $message"
}

note "wrote $out/final.odb, final.def, final.v, final.spef, final.gds in [seconds] s"
close $report
file rename -force $out/spare_eco.rpt.new $out/spare_eco.rpt
