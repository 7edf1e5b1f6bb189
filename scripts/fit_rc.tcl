# Unit RC fit to extraction

set nets_path [lindex $argv 0]
set fit_path [lindex $argv 1]
set run_name [lindex $argv 2]
if {$nets_path eq ""} {
    set nets_path $::env(FLOW_BUILD)/parasitics/nets.txt
}
if {$fit_path eq ""} {
    set fit_path flow/tech/asap7_rc_fit.tcl
}
source $::env(TECH_SETUP)
# Nets under 2 um are mostly pin access. A layer with under 1% of the routed
# length, or with fewer than 20 nets that run 1 um on it, gives no stable value
# and keeps its set-up values.
set shortest_um 2.0
set least_share 0.01
set least_layer_nets 20
set least_via_nets 50
set class_weight 0.01
set supply_layers $tech(supply_only_layers)

# Read the set-up values
set channel [open $tech(rc) r]
set text [read $channel]
close $channel
foreach {line layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    set setup_r($layer) $resistance
    set setup_c($layer) $capacitance
}
foreach {line cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set setup_r($cut) $resistance
}
foreach metal $tech(metals) {
    if {![info exists setup_r($metal)]} {
        puts "fit rc: FAIL no set-up value for $metal in $tech(rc)"
        exit 1
    }
}

# Read the estimate's lengths by layer
# Capacitance is fitted to the lengths and layers of the flow's global route,
# which the estimate before routing uses, and resistance to the routed wires.
set lengths_path [file join [file dirname $nets_path] estimated_lengths.txt]
puts "fit rc: reading $lengths_path"
if {![file exists $lengths_path]} {
    puts "fit rc: FAIL no file at $lengths_path"
    exit 1
}
set channel [open $lengths_path r]
gets $channel lengths_header
set estimate_metals [lrange $lengths_header 1 end]
if {[lindex $lengths_header 0] ne "net" || ![llength $estimate_metals]} {
    puts "fit rc: FAIL $lengths_path has no header"
    exit 1
}
set estimated_lengths [dict create]
set number 1
while {[gets $channel line] >= 0} {
    incr number
    if {[llength $line] != [llength $lengths_header] || ![string is double -strict [lindex $line end]]} {
        puts "fit rc: FAIL $lengths_path line $number unparsed: $line"
        exit 1
    }
    dict set estimated_lengths [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Read the nets
puts "fit rc: reading $nets_path"
if {![file exists $nets_path]} {
    puts "fit rc: FAIL no file at $nets_path"
    exit 1
}
set channel [open $nets_path r]
gets $channel design_line
gets $channel header
if {![regexp {^# design (\S+)} $design_line -> design_name] || [lrange $header 0 2] ne {net class length_um}} {
    puts "fit rc: FAIL $nets_path has no design line and header"
    exit 1
}
set columns [lrange $header 3 end-3]
set metals [lsearch -all -inline -regexp $columns {^M}]
set cuts [lsearch -all -inline -regexp $columns {^V}]
if {$metals ne $tech(metals)} {
    puts "fit rc: FAIL layers $metals in $nets_path, $tech(metals) in the set-up"
    exit 1
}
set rows {}
set class_nets [dict create]
set class_extracted [dict create]
set names {}
set classes {}
set number 2
while {[gets $channel line] >= 0} {
    incr number
    if {[llength $line] != [llength $header] || ![string is double -strict [lindex $line end]]} {
        puts "fit rc: FAIL $nets_path line $number unparsed: $line"
        exit 1
    }
    set name [lindex $line 0]
    set class [lindex $line 1]
    if {[lindex $line end-2] > 0 && [dict exists $estimated_lengths $name]} {
        dict lappend class_nets $class $name
        dict set class_extracted $class [expr {([dict exists $class_extracted $class] ? [dict get $class_extracted $class] : 0.0) + [lindex $line end-2]}]
    }
    if {[lindex $line 2] < $shortest_um || [lindex $line end-2] <= 0} {
        continue
    }
    lappend rows [lrange $line 3 end]
    lappend names [lindex $line 0]
    lappend classes [lindex $line 1]
}
close $channel

# Give a net's estimated lengths in the set-up's layer order
proc estimate_by_layer {name} {
    global tech estimate_metals estimated_lengths
    set by_layer {}
    foreach metal $tech(metals) {
        set index [lsearch -exact $estimate_metals $metal]
        if {$index < 0} {
            lappend by_layer 0.0
        } else {
            lappend by_layer [lindex [dict get $estimated_lengths $name] $index]
        }
    }
    return $by_layer
}

set missing 0
set estimates {}
foreach name $names {
    if {[dict exists $estimated_lengths $name]} {
        lappend estimates [estimate_by_layer $name]
    } else {
        incr missing
        lappend estimates [lrepeat [llength $tech(metals)] 0.0]
    }
}
if {$missing > 0.01 * [llength $names]} {
    puts "fit rc: FAIL $missing of [llength $names] nets have no estimated lengths"
    exit 1
}
if {[llength $rows] < 20} {
    puts "fit rc: FAIL only [llength $rows] nets of at least $shortest_um um"
    exit 1
}
puts "fit rc: [llength $rows] nets of $design_name of at least $shortest_um um"

# Choose the layers and cuts to fit
set total 0.0
foreach row $rows {
    foreach metal $metals value [lrange $row 0 [llength $metals]-1] {
        set length($metal) [expr {([info exists length($metal)] ? $length($metal) : 0.0) + $value}]
        set total [expr {$total + $value}]
        if {$value >= 1.0} {
            incr layer_nets($metal)
        }
    }
    foreach cut $cuts value [lrange $row [llength $metals] end-3] {
        if {$value > 0} {
            incr via_nets($cut)
        }
    }
}
set fitted {}
set kept {}
foreach metal $metals {
    if {$metal ni $supply_layers && $length($metal) >= $least_share * $total && [info exists layer_nets($metal)] && $layer_nets($metal) >= $least_layer_nets} {
        lappend fitted $metal
    } else {
        lappend kept $metal
    }
}
set fitted_cuts {}
foreach cut $cuts {
    if {[info exists via_nets($cut)] && $via_nets($cut) >= $least_via_nets} {
        lappend fitted_cuts $cut
    }
}
puts "fit rc: fitting [join $fitted {, }] and vias [join $fitted_cuts {, }]"

# Solve least squares by the normal equations
proc least_squares {matrix targets} {
    set size [llength [lindex $matrix 0]]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $matrix target $targets {
        for {set i 0} {$i < $size} {incr i} {
            set value [lindex $row $i]
            if {$value == 0} {
                continue
            }
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $value * [lindex $row $j]}]
            }
            set normal($i,$size) [expr {$normal($i,$size) + $value * $target}]
        }
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set i $column} {$i < $size} {incr i} {
            if {abs($normal($i,$column)) > abs($normal($pivot,$column))} {
                set pivot $i
            }
        }
        if {abs($normal($pivot,$column)) < 1e-12} {
            error "fit rc: the equations are singular at unknown $column"
        }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $normal($column,$j)
            set normal($column,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        for {set i 0} {$i < $size} {incr i} {
            if {$i == $column} {
                continue
            }
            set factor [expr {$normal($i,$column) / $normal($column,$column)}]
            for {set j $column} {$j <= $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($column,$j)}]
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $size} {incr i} {
        lappend solution [expr {$normal($i,$size) / $normal($i,$i)}]
    }
    return $solution
}

# Fit capacitance and resistance
# The fit minimizes absolute errors, so that long nets, whose values are mostly
# wire, weigh most. Relative errors let the pin access of short nets pull the
# unit values off. Layers and cuts outside the fit take their set-up values off
# each net first. Extraction gives ohms, and the set-up takes kilohms.
foreach quantity {capacitance resistance} {
    set matrix {}
    set targets {}
    foreach row $rows estimate $estimates {
        set lengths [lrange $row 0 [llength $metals]-1]
        if {$quantity eq "capacitance"} {
            set lengths $estimate
        }
        set counts [lrange $row [llength $metals] end-3]
        lassign [lrange $row end-2 end] extracted_c estimated_c extracted_r
        if {$quantity eq "capacitance"} {
            set measured $extracted_c
            set known 0.0
            set unknowns {}
            foreach metal $metals value $lengths {
                if {$metal in $fitted} {
                    lappend unknowns $value
                } else {
                    set known [expr {$known + $setup_c($metal) * $value}]
                }
            }
        } else {
            set measured [expr {$extracted_r / 1000.0}]
            set known 0.0
            set unknowns {}
            foreach metal $metals value $lengths {
                if {$metal in $fitted} {
                    lappend unknowns $value
                } else {
                    set known [expr {$known + $setup_r($metal) * $value}]
                }
            }
            foreach cut $cuts value $counts {
                if {$cut in $fitted_cuts} {
                    lappend unknowns $value
                } elseif {[info exists setup_r($cut)]} {
                    set known [expr {$known + $setup_r($cut) * $value}]
                }
            }
        }
        if {$measured <= 0} {
            continue
        }
        lappend matrix $unknowns
        lappend targets [expr {$measured - $known}]
    }

    # Add the class totals
    # Each layer class's total over every net, short ones too, is one more
    # equation, weighted as a hundredth of a net. Short nets are estimated at
    # about twice their extracted capacitance, so that an unweighted fit left
    # M2-M3 within 1% of its 10% limit (run P17), and a fit to the totals
    # alone left long nets far off.
    if {$quantity eq "capacitance"} {
        dict for {class members} $class_nets {
            set sums [lrepeat [llength $metals] 0.0]
            foreach name $members {
                set sums [lmap sum $sums value [estimate_by_layer $name] {expr {$sum + $value}}]
            }
            set known 0.0
            set unknowns {}
            foreach metal $metals value $sums {
                if {$metal in $fitted} {
                    lappend unknowns [expr {$class_weight * $value}]
                } else {
                    set known [expr {$known + $setup_c($metal) * $value}]
                }
            }
            lappend matrix $unknowns
            lappend targets [expr {$class_weight * ([dict get $class_extracted $class] - $known)}]
        }
    }
    set solution($quantity) [least_squares $matrix $targets]
}

# Check the fit and report it against the set-up
set failures 0
foreach metal $metals {
    set fit_r($metal) $setup_r($metal)
    set fit_c($metal) $setup_c($metal)
}
foreach metal $fitted resistance [lrange $solution(resistance) 0 [llength $fitted]-1] capacitance $solution(capacitance) {
    set fit_r($metal) $resistance
    set fit_c($metal) $capacitance
}
foreach cut $fitted_cuts resistance [lrange $solution(resistance) [llength $fitted] end] {
    puts [format "fit rc: %s %.1f ohm a via, current %.1f ohm" $cut [expr {1000 * $resistance}] [expr {1000 * $setup_r($cut)}]]
}
foreach metal $metals {
    set source [expr {$metal in $fitted ? "fitted" : "kept"}]
    puts [format "fit rc: %s %s %.4g kohm/um (current %.4g), %.4g fF/um (current %.4g), %.1f um routed" \
        $metal $source $fit_r($metal) $setup_r($metal) $fit_c($metal) $setup_c($metal) $length($metal)]
    if {$fit_r($metal) <= 0 || $fit_c($metal) <= 0} {
        puts "fit rc: FAIL $metal has a value of zero or less"
        incr failures
    }
}

# Compare the estimate's lengths times each set of values with extraction
# Classes count every net, as the correlation check does.
foreach {label array} {current setup_c fitted fit_c} {
    set deviations {}
    dict for {class members} $class_nets {
        set modelled 0.0
        foreach name $members {
            foreach metal $metals value [estimate_by_layer $name] {
                set modelled [expr {$modelled + [set ${array}($metal)] * $value}]
            }
        }
        set extracted_c [dict get $class_extracted $class]
        lappend deviations [format "%s %+.1f%%" $class [expr {100 * ($modelled - $extracted_c) / $extracted_c}]]
    }
    set long_nets 0
    set long_within 0
    foreach row $rows estimate $estimates {
        set modelled 0.0
        set net_length 0.0
        foreach metal $metals value $estimate routed [lrange $row 0 [llength $metals]-1] {
            set modelled [expr {$modelled + [set ${array}($metal)] * $value}]
            set net_length [expr {$net_length + $routed}]
        }
        set extracted_c [lindex $row end-2]
        if {$net_length > 20.0} {
            incr long_nets
            if {abs($modelled - $extracted_c) <= 0.15 * $extracted_c} {
                incr long_within
            }
        }
    }
    puts [format "fit rc: %s values give %s, and %d of %d nets over 20 um within 15%%" \
        $label [join [lsort $deviations] {, }] $long_within $long_nets]
}
if {$failures} {
    exit 1
}

# Write the fitted values
set channel [open $fit_path w]
puts $channel "# Unit RC fitted to OpenRCX extraction by scripts/fit_rc.tcl (generated[expr {$run_name eq {} ? {} : ", run $run_name"}])"
puts $channel "# [llength $rows] routed nets of $design_name. [join $kept {, }] keep the set-up values."
foreach metal $metals {
    if {$metal in $fitted} {
        puts $channel [format "set_layer_rc -layer %s -resistance %.5g -capacitance %.5g" $metal $fit_r($metal) $fit_c($metal)]
    } else {
        puts $channel "set_layer_rc -layer $metal -resistance $setup_r($metal) -capacitance $setup_c($metal)"
    }
}
close $channel
puts "fit rc: wrote $fit_path"
