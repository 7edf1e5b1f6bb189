# Cell growth by stage

# Read the stage list
if {![info exists ::env(GROWTH_STAGES)] || [llength $::env(GROWTH_STAGES)] == 0} {
    puts "cell growth: FAIL set GROWTH_STAGES to a list of name=database entries"
    exit 1
}
set stages {}
foreach entry $::env(GROWTH_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
        set stage [file rootname [file tail $entry]]
        set path $entry
    }
    if {![file isfile $path]} {
        puts "cell growth: FAIL no database $path for stage $stage"
        exit 1
    }
    lappend stages $stage $path
}

# Name prefixes of cells that the tools insert
# Anything else is taken as a netlist cell, unless its name is a bare word and
# a number, which is then listed under its own word so that a new prefix shows.
set insertion_rules {
    {^clkbuf_leaf_}                clkbuf_leaf
    {^clkbuf_}                     clkbuf
    {^clkload[0-9]}                clkload
    {^delaybuf_}                   delaybuf
    {^macro_clock_buffer_}         macro_clock_buffer
    {^[a-z]+_balance_[0-9]+$}      clock_balance
    {^hold[0-9]}                   hold
    {^load_slew[0-9]}              load_slew
    {^wire[0-9]}                   wire
    {^max_length[0-9]}             max_length
    {^rebuffer[0-9]}               rebuffer
    {^split[0-9]*$}                split
    {^clone[0-9]}                  clone
    {^gain[0-9]}                   gain
    {^place[0-9]}                  place
    {^fanout[0-9]}                 fanout
    {^input[0-9]}                  input
    {^output[0-9]}                 output
    {^PHY_[0-9]}                   endcap
    {^TAP_[0-9]}                   tap
    {^(FILLER|FILL|DECAP)}         fill
}

proc insertion_of {name} {
    foreach {pattern label} $::insertion_rules {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    if {[regexp {^([A-Za-z]+(_[A-Za-z]+)*)_?[0-9]+$} $name -> word]} {
        return $word
    }
    return netlist
}

proc is_clock_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc family_of {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        return macro
    }
    set name [$master getName]
    switch -regexp -- $name {
        {^TAPCELL} { return tap }
        {^(FILLER|DECAP)} { return fill }
        {^TIE} { return tie }
        {^ICG} { return ICG }
        {^SDF} { return SDF }
        {^(DFF|DHL|DLL)} { return flop }
        {^HB[0-9]} { return HB }
        {^(BUF|INV|CKINV)} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [is_clock_net [$input getNet]]} {
                return clock
            }
            if {[string match BUF* $name]} {
                return BUF
            }
            return INV
        }
    }
    return logic
}

proc unit_in_name {name units} {
    if {[regexp {^([^.]+)\.} $name -> first] && [dict exists $units $first]} {
        return [string map {\\ {}} $first]
    }
    foreach unit [dict keys $units] {
        if {[string first "_$unit." $name] >= 0} {
            return [string map {\\ {}} $unit]
        }
    }
    return ""
}

# Find the unit of the nearest named cell behind an output, or else ahead of an input
proc unit_by_connection {inst units} {
    set seen [dict create [$inst getName] 1]
    set frontier [list $inst]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach sink [$net getITerms] {
                    set peer [$sink getInst]
                    set peer_name [$peer getName]
                    if {[dict exists $seen $peer_name]} {
                        continue
                    }
                    dict set seen $peer_name 1
                    set unit [unit_in_name $peer_name $units]
                    if {$unit ne ""} {
                        return [list sink $unit]
                    }
                    lappend next $peer
                }
            }
        }
        set frontier $next
    }
    set cell $inst
    for {set depth 0} {$depth < 8} {incr depth} {
        set input [lindex [input_iterms $cell] 0]
        if {$input eq ""} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set unit [unit_in_name [$cell getName] $units]
        if {$unit ne ""} {
            return [list driver $unit]
        }
    }
    return [list none top]
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Classify a pin that inserted buffers end on
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [family_of $inst] {
        SDF {
            switch $pin {
                SI { return "scan SI" }
                SE { return "scan SE" }
                D { return "flop D" }
            }
            return "flop $pin"
        }
        flop { return "flop $pin" }
        macro { return "macro [regsub {\[[0-9]+\]$} $pin {}]" }
        ICG { return "ICG $pin" }
    }
    return "logic input"
}

# Follow inserted buffers to the netlist pins they feed
proc buffer_endpoints {inst} {
    set endpoints {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            set net [[$cell findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend endpoints [list "output port" "" [$bterm getName]]
            }
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} {
                    continue
                }
                set peer [$sink getInst]
                if {[insertion_of [$peer getName]] ne "netlist" && [$peer findITerm Y] ne "NULL"} {
                    lappend next $peer
                    continue
                }
                lappend endpoints [list [endpoint_class $sink] $peer [$sink getName]]
            }
        }
        set frontier $next
    }
    return $endpoints
}

# Find the netlist pin that drives a chain of inserted buffers
proc chain_driver {inst} {
    return [chain_driver_from [lindex [input_iterms $inst] 0]]
}

proc chain_driver_from {input} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$input eq ""} {
            return [list "none" ""]
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return [list "input port" [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "none" ""]
        }
        set cell [$driver getInst]
        if {[insertion_of [$cell getName]] eq "netlist"} {
            set family [family_of $cell]
            if {$family in {SDF flop}} {
                return [list "flop output" $driver]
            }
            return [list "$family output" $driver]
        }
        set input [lindex [input_iterms $cell] 0]
    }
    return [list "none" ""]
}

proc clock_net_name {flop} {
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    return [[$clock getNet] getName]
}

proc add_count {table key area} {
    upvar $table counts
    dict incr counts "$key count"
    if {![dict exists $counts "$key area"]} {
        dict set counts "$key area" 0.0
    }
    dict set counts "$key area" [expr {[dict get $counts "$key area"] + $area}]
}

proc print_table {title group stage_names} {
    global stage_counts
    set labels {}
    foreach stage $stage_names {
        foreach key [dict keys [dict get $stage_counts $stage]] {
            if {[lindex $key 0] eq $group && [lindex $key end] eq "count"} {
                lappend labels [join [lrange $key 1 end-1] " "]
            }
        }
    }
    set labels [lsort -unique $labels]
    puts ""
    puts "$title (count and area in um2, then change)"
    set header [format "%-36s" category]
    foreach stage $stage_names {
        append header [format " %16s" $stage]
    }
    foreach previous [lrange $stage_names 0 end-1] stage [lrange $stage_names 1 end] {
        append header [format " %16s" "$previous>$stage"]
    }
    puts $header
    set rows {}
    foreach label $labels {
        set row [format "%-36s" $label]
        set values {}
        foreach stage $stage_names {
            set counts [dict get $stage_counts $stage]
            set count 0
            set area 0.0
            if {[dict exists $counts "$group $label count"]} {
                set count [dict get $counts "$group $label count"]
                set area [dict get $counts "$group $label area"]
            }
            lappend values [list $count $area]
            append row [format " %7d %8.1f" $count $area]
        }
        set growth 0
        foreach before [lrange $values 0 end-1] after [lrange $values 1 end] {
            set change [expr {[lindex $after 0] - [lindex $before 0]}]
            set growth [expr {$growth + abs($change)}]
            append row [format " %+7d %+8.1f" $change [expr {[lindex $after 1] - [lindex $before 1]}]]
        }
        lappend rows [list $growth $row]
    }
    foreach entry [lsort -integer -decreasing -index 0 $rows] {
        puts [lindex $entry 1]
    }
}

set stage_counts [dict create]
set stage_names {}
set previous_masters ""
set previous_stage ""

foreach {stage path} $stages {
    puts "cell growth: reading $stage from $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "cell growth: FAIL $path is not a readable database: $message"
        exit 1
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "cell growth: FAIL $path holds no block"
        exit 1
    }
    set block [$chip getBlock]
    set instances [$block getInsts]
    if {![llength $instances]} {
        puts "cell growth: FAIL $path holds no instances"
        exit 1
    }
    set microns [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]

    # Collect the unit names
    set units [dict create]
    foreach inst $instances {
        if {[regexp {^((?:u|gen)_[^.]*)\.} [$inst getName] -> unit]} {
            dict set units $unit 1
        }
    }

    # Count every cell by family, insertion and unit
    set counts [dict create]
    set masters [dict create]
    set attributed [dict create]
    set cell_count 0
    set cell_area 0.0
    set placed_area 0.0
    foreach inst $instances {
        set name [$inst getName]
        set master [$inst getMaster]
        dict set masters $name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
        set family [family_of $inst]
        set insertion [insertion_of $name]
        add_count counts "family $family" $area
        add_count counts "insertion $insertion $family" $area
        set placed_area [expr {$placed_area + $area}]
        if {$family in {tap fill macro}} {
            continue
        }
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        set unit [unit_in_name $name $units]
        if {$unit eq ""} {
            lassign [unit_by_connection $inst $units] how unit
            dict incr attributed $how
        }
        add_count counts "unit $unit" $area
    }
    add_count counts "total all" 0.0
    dict set counts "total all count" [llength $instances]
    dict set counts "total all area" $placed_area
    dict set counts "total standard count" $cell_count
    dict set counts "total standard area" $cell_area
    dict set stage_counts $stage $counts
    lappend stage_names $stage
    puts [format "cell growth: %s has %d instances, %d standard cells of %.1f um2, %.1f%% of the core with macros and taps" \
        $stage [llength $instances] $cell_count $cell_area [expr {100.0 * $placed_area / $core_area}]]
    puts "cell growth: $stage cells with no unit in their name, by where the unit was found: $attributed"

    # Compare the masters with the stage before
    if {$previous_stage ne ""} {
        set added [dict create]
        set removed 0
        set vt_swaps 0
        set sizes [dict create]
        foreach inst $instances {
            set name [$inst getName]
            if {![dict exists $previous_masters $name]} {
                dict incr added [insertion_of $name]
                continue
            }
            set before [dict get $previous_masters $name]
            set after [dict get $masters $name]
            if {$before eq $after} {
                continue
            }
            regsub {_ASAP7_.*$} $before {} before_cell
            regsub {_ASAP7_.*$} $after {} after_cell
            if {$before_cell eq $after_cell} {
                incr vt_swaps
            } else {
                dict incr sizes "[insertion_of $name] [family_of $inst]"
            }
        }
        dict for {name master} $previous_masters {
            if {![dict exists $masters $name]} {
                incr removed
            }
        }
        set resized [tcl::mathop::+ 0 {*}[dict values $sizes]]
        puts "cell growth: $previous_stage>$stage added [tcl::mathop::+ 0 {*}[dict values $added]], removed $removed, resized $resized, Vt swapped $vt_swaps"
        puts "cell growth: $previous_stage>$stage added by insertion: [lsort -stride 2 -index 1 -integer -decreasing $added]"
        puts "cell growth: $previous_stage>$stage resized by insertion and family: [lsort -stride 2 -index 1 -integer -decreasing $sizes]"
    }

    # Trace the new hold buffers to their endpoints
    set hold_classes [dict create]
    set hold_groups [dict create]
    set hold_endpoints [dict create]
    set scan_hops [dict create]
    foreach inst $instances {
        set name [$inst getName]
        if {[insertion_of $name] ne "hold" || ($previous_stage ne "" && [dict exists $previous_masters $name])} {
            continue
        }
        set classes {}
        foreach endpoint [buffer_endpoints $inst] {
            lassign $endpoint class peer pin
            set unit ""
            if {$peer ne ""} {
                set unit [unit_in_name [$peer getName] $units]
                if {$unit eq ""} {
                    set unit [lindex [unit_by_connection $peer $units] 1]
                }
            }
            lappend classes "$class $unit"
            dict set hold_endpoints $pin "$class $unit"
            if {$class eq "scan SI"} {
                lassign [chain_driver $inst] source driver
                set hop "from $source"
                if {$source eq "flop output"} {
                    set hop "flop to flop, other clock net"
                    if {[clock_net_name [$driver getInst]] eq [clock_net_name $peer]} {
                        set hop "flop to flop, same clock net"
                    }
                }
                dict set scan_hops $pin $hop
            }
        }
        set classes [lsort -unique $classes]
        if {[llength $classes] != 1} {
            set classes [list "several endpoints"]
        }
        dict incr hold_classes [lindex $classes 0]
        regexp {^(scan SI|scan SE|flop|macro|logic input|output port|several)} [lindex $classes 0] -> group
        dict incr hold_groups $group
    }
    if {[dict size $hold_classes]} {
        puts ""
        puts "$stage new hold buffers by endpoint: [lsort -stride 2 -index 1 -integer -decreasing $hold_groups]"
        puts "$stage new hold buffers by endpoint and unit (buffers, endpoint pins)"
        set pins_of [dict create]
        dict for {pin class} $hold_endpoints {
            dict incr pins_of $class
        }
        foreach {class buffers} [lsort -stride 2 -index 1 -integer -decreasing $hold_classes] {
            set pins [expr {[dict exists $pins_of $class] ? [dict get $pins_of $class] : 0}]
            puts [format "  %-40s %6d %6d" $class $buffers $pins]
        }
        set hop_counts [dict create]
        dict for {pin hop} $scan_hops {
            dict incr hop_counts $hop
        }
        puts "  scan SI endpoints by hop: [lsort -stride 2 -index 1 -integer -decreasing $hop_counts]"
    }

    # Measure scan hops that change clock net
    set hops 0
    set crossings 0
    foreach inst $instances {
        if {[family_of $inst] ne "SDF"} {
            continue
        }
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        lassign [chain_driver_from $scan_in] source driver
        if {$source ne "flop output"} {
            continue
        }
        incr hops
        if {[clock_net_name [$driver getInst]] ne [clock_net_name $inst]} {
            incr crossings
        }
    }
    puts "cell growth: $stage has $hops flop to flop scan hops, $crossings of them between different clock nets"

    # Trace the new repair_design buffers to the nets they split
    set sources [dict create]
    set nets [dict create]
    foreach inst $instances {
        set name [$inst getName]
        set insertion [insertion_of $name]
        if {$insertion ni {wire load_slew max_length} || ($previous_stage ne "" && [dict exists $previous_masters $name])} {
            continue
        }
        lassign [chain_driver $inst] source driver
        dict incr sources "$insertion from $source"
        if {$driver ne ""} {
            if {$source eq "input port"} {
                dict incr nets $driver
            } else {
                dict incr nets "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
            }
        }
    }
    if {[dict size $sources]} {
        puts ""
        puts "$stage new repair_design buffers by source: [lsort -stride 2 -index 1 -integer -decreasing $sources]"
        puts "$stage drivers with the most repair_design buffers:"
        foreach {driver buffers} [lrange [lsort -stride 2 -index 1 -integer -decreasing $nets] 0 39] {
            puts [format "  %5d %s" $buffers [string map {\\ {}} $driver]]
        }
        set histogram [dict create]
        dict for {driver buffers} $nets {
            dict incr histogram [expr {$buffers >= 8 ? "8+" : $buffers}]
        }
        puts "$stage drivers by buffer count: [lsort -stride 2 -index 0 $histogram] over [dict size $nets] drivers"
    }

    set previous_masters $masters
    set previous_stage $stage
    odb::dbDatabase_destroy $db
}

# Print the tables
print_table "Cells by insertion prefix and family" insertion $stage_names
print_table "Cells by family" family $stage_names
print_table "Cells by unit, inserted cells by the unit they serve" unit $stage_names
print_table "Totals (standard excludes macros, taps and fill)" total $stage_names
