# Parasitic correlation check

source flow/lib/flow.tcl
set class_tolerance 0.10
set long_net_um 20.0
set long_net_tolerance 0.15
set long_net_share 0.90
# Pin access on M1 is short, so M1 joins the lowest class.
set layer_classes {M2-M3 {M1 M2 M3} M4-M5 {M4 M5} M6-M7 {M6 M7} M8-M9 {M8 M9}}

set odb_path $flow(build)/routed.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_path $::env(CHECK_ODB)
}
set rc_path $tech(rc)
if {[info exists ::env(CHECK_RC)]} {
    set rc_path $::env(CHECK_RC)
}
set sdc_path $design(sdc)
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_path $::env(CHECK_SDC)
}
set rules_path $tech(platform)/rcx_patterns.rules
set work $flow(build)/parasitics
file delete -force $work
file mkdir $work

foreach path [list $odb_path $rc_path $sdc_path $rules_path] {
    if {![file exists $path]} {
        puts "parasitics: FAIL no file at $path"
        exit 1
    }
}

# Read net totals from a SPEF file
# Names lose their escapes, so that both files and the database agree.
proc read_spef_totals {path} {
    set channel [open $path r]
    set names [dict create]
    set totals [dict create]
    set section ""
    set net ""
    set c_scale ""
    set r_scale ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)} $line -> value unit]} {
            set c_scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
        } elseif {[regexp {^\*R_UNIT\s+([0-9.]+)\s+(OHM|KOHM)} $line -> value unit]} {
            set r_scale [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
        } elseif {$line eq "*NAME_MAP"} {
            set section names
        } elseif {$section eq "names" && [regexp {^(\*[0-9]+)\s+(\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set net [string map {\\ {}} $name]
            dict set totals $net [list [expr {$total * $c_scale}] 0.0]
            set section net
        } elseif {$line eq "*RES"} {
            set section res
        } elseif {$section eq "res" && [regexp {^[0-9]+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            dict set totals $net [list [lindex [dict get $totals $net] 0] [expr {[lindex [dict get $totals $net] 1] + $value * $r_scale}]]
        } elseif {[string match "\*END*" $line]} {
            set section ""
        }
    }
    close $channel
    if {$c_scale eq "" || $r_scale eq ""} {
        error "parasitics: no C_UNIT or R_UNIT in $path"
    }
    if {![dict size $totals]} {
        error "parasitics: no nets in $path"
    }
    return $totals
}

puts "parasitics: reading $odb_path"
read_timing_views
read_db $odb_path
read_sdc $sdc_path
source $rc_path
source $tech(routing)

# Measure each routed net by layer
# A segment's box runs half a width past each end, so its length is the long
# side less the short one.
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed [dict create]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    array unset length
    array unset vias
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set cut V[string range [[$via getBottomLayer] getName] 1 end]
                incr vias($cut)
            } else {
                set layer [[$shape getTechLayer] getName]
                set dx [$shape getDX]
                set dy [$shape getDY]
                set segment [to_um [expr {max($dx, $dy) - min($dx, $dy)}]]
                set length($layer) [expr {([info exists length($layer)] ? $length($layer) : 0.0) + $segment}]
            }
        }
    }
    set name [string map {\\ {}} [$net getName]]
    set by_layer {}
    foreach metal $tech(metals) {
        lappend by_layer [expr {[info exists length($metal)] ? $length($metal) : 0.0}]
    }
    set by_cut {}
    for {set level 1} {$level < [llength $tech(metals)]} {incr level} {
        lappend by_cut [expr {[info exists vias(V$level)] ? $vias(V$level) : 0}]
    }
    dict set routed $name [list $by_layer $by_cut]
}
puts "parasitics: [dict size $routed] routed nets"

# Extract the routed wires
puts "parasitics: extracting with $rules_path"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_path
write_spef $work/extracted.spef

# Estimate the wires from a new global route
# The global router skips nets that have wires, and the saved guides carry the
# detailed router's updates, so both are taken off first. Nothing is saved.
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
puts "parasitics: estimating from a new global route with $rc_path"
# Route with the flow's own rounds of rip-up, so the estimate is the flow's.
global_route -congestion_iterations 10 -allow_congestion

# With several scenes, each gets a file of its own, and the slow one is read.
estimate_parasitics -global_routing -spef_file $work/estimated.spef
set estimated_path $work/estimated_[lindex $design(corners) 0].spef
if {![file exists $estimated_path]} {
    set estimated_path $work/estimated.spef
}
foreach spef [list $work/extracted.spef $estimated_path] {
    if {![file exists $spef]} {
        puts "parasitics: FAIL no file at $spef"
        exit 1
    }
}
set extracted [read_spef_totals $work/extracted.spef]
set estimated [read_spef_totals $estimated_path]

# Measure the estimate's wire on each layer
# With a unit capacitance on one layer and none on the others, the estimate of
# a net gives its length on that layer, which the RC fit needs, since the
# global route runs its own lengths and layers.
set signal_metals [lsearch -all -inline -not -regexp $tech(metals) "^([join $tech(supply_only_layers) |])\$"]
set estimated_lengths [dict create]
foreach metal $signal_metals {
    foreach other $signal_metals {
        set_layer_rc -layer $other -capacitance [expr {$other eq $metal ? 1.0 : 1e-10}]
    }
    estimate_parasitics -global_routing -spef_file $work/length_$metal.spef
    set length_path $work/length_${metal}_[lindex $design(corners) 0].spef
    if {![file exists $length_path]} {
        set length_path $work/length_$metal.spef
    }
    if {![file exists $length_path]} {
        puts "parasitics: FAIL no file at $length_path"
        exit 1
    }
    dict for {name totals} [read_spef_totals $length_path] {
        dict lappend estimated_lengths $name [lindex $totals 0]
    }
    foreach path [glob -nocomplain $work/length_$metal*.spef] {
        file delete $path
    }
}
source $rc_path
set channel [open $work/estimated_lengths.txt w]
puts $channel "net [join $signal_metals]"
dict for {name lengths} $estimated_lengths {
    if {[llength $lengths] != [llength $signal_metals]} {
        puts "parasitics: FAIL net $name lacks an estimated length on some layer"
        exit 1
    }
    puts $channel "$name [join [lmap value $lengths {format %.3f $value}]]"
}
close $channel
puts "parasitics: wrote $work/estimated_lengths.txt"

# Compare the nets and write the table for the RC fit
set channel [open $work/nets.txt w]
puts $channel "# design [[block] getName]"
set cuts [lmap metal [lrange $tech(metals) 0 end-1] {string map {M V} $metal}]
puts $channel "net class length_um [join $tech(metals)] [join $cuts] extracted_ff estimated_ff extracted_ohm"
array set class_nets {}
array set class_extracted {}
array set class_estimated {}
set unmatched 0
set long_nets 0
set long_within 0
set long_deviations {}
dict for {name measure} $routed {
    lassign $measure by_layer by_cut
    set total [tcl::mathop::+ {*}$by_layer]
    if {$total <= 0} {
        continue
    }
    if {![dict exists $extracted $name] || ![dict exists $estimated $name]} {
        incr unmatched
        continue
    }
    lassign [dict get $extracted $name] extracted_c extracted_r
    set estimated_c [lindex [dict get $estimated $name] 0]

    # Class the net by its longest layer
    set longest [lindex $tech(metals) [lsearch -real $by_layer [tcl::mathfunc::max {*}$by_layer]]]
    foreach {class layers} $layer_classes {
        if {$longest in $layers} {
            break
        }
    }
    incr class_nets($class)
    set class_extracted($class) [expr {([info exists class_extracted($class)] ? $class_extracted($class) : 0.0) + $extracted_c}]
    set class_estimated($class) [expr {([info exists class_estimated($class)] ? $class_estimated($class) : 0.0) + $estimated_c}]

    # Hold long nets to their own limit
    if {$total > $long_net_um} {
        incr long_nets
        set deviation [expr {$extracted_c > 0 ? ($estimated_c - $extracted_c) / $extracted_c : 1.0}]
        if {abs($deviation) <= $long_net_tolerance} {
            incr long_within
        }
        lappend long_deviations [list [expr {abs($deviation)}] $deviation $name $total $extracted_c $estimated_c]
    }
    puts $channel [format "%s %s %.3f %s %s %.4f %.4f %.2f" $name $class $total \
        [join [lmap value $by_layer {format %.3f $value}]] [join $by_cut] $extracted_c $estimated_c $extracted_r]
}
close $channel
puts "parasitics: wrote $work/nets.txt"

# Report the classes
set failures 0
puts [format "parasitics: %-6s %7s %14s %14s %9s" class nets "extracted fF" "estimated fF" deviation]
foreach {class layers} $layer_classes {
    if {![info exists class_nets($class)]} {
        continue
    }
    set deviation [expr {($class_estimated($class) - $class_extracted($class)) / $class_extracted($class)}]
    set verdict ok
    if {abs($deviation) > $class_tolerance} {
        set verdict FAIL
        incr failures
    }
    puts [format "parasitics: %-6s %7d %14.1f %14.1f %+7.1f%% %s" \
        $class $class_nets($class) $class_extracted($class) $class_estimated($class) [expr {100 * $deviation}] $verdict]
}
if {$unmatched > 0.01 * [dict size $routed]} {
    puts "parasitics: FAIL $unmatched of [dict size $routed] routed nets lack an extracted or estimated value"
    incr failures
} elseif {$unmatched} {
    puts "parasitics: $unmatched routed nets lack an extracted or estimated value"
}

# Report the long nets
if {$long_nets == 0} {
    puts "parasitics: FAIL no net is longer than $long_net_um um"
    exit 1
}
set share [expr {double($long_within) / $long_nets}]
foreach entry [lrange [lsort -real -decreasing -index 0 $long_deviations] 0 4] {
    lassign $entry size deviation name total extracted_c estimated_c
    puts [format "parasitics: long net %s %.1f um, extracted %.2f fF, estimated %.2f fF, %+.1f%%" \
        $name $total $extracted_c $estimated_c [expr {100 * $deviation}]]
}
set verdict ok
if {$share < $long_net_share} {
    set verdict FAIL
    incr failures
}
puts [format "parasitics: %d of %d nets over %.0f um within %.0f%% (%.1f%%, at least %.0f%%) %s" \
    $long_within $long_nets $long_net_um [expr {100 * $long_net_tolerance}] [expr {100 * $share}] [expr {100 * $long_net_share}] $verdict]

if {$failures} {
    puts "parasitics: $failures failures"
    exit 1
}
puts "parasitics: passed"
