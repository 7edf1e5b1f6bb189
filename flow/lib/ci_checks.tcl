# Integration checks after global placement

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
stage_begin ci_checks
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Refuse any object query that matches nothing
# Every SDC is read through these, so a pattern that finds no object fails here
# instead of leaving a constraint out.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found]} {
            fail "COMMAND $args in [info script] matches nothing"
        }
        return $found
    }]
}

# Read the design with one mode's constraints
read_timing_views
read_db $flow(build)/global_place.odb
source $tech(rc)
set sdc $::env(CHECK_SDC)
puts "check: reading $sdc"
read_sdc $sdc

# Check that every endpoint is constrained
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in
# shift mode the gated registers read as unclocked here. Sign-off's early run
# judges that mode, and this check covers the others.
if {$::env(CHECK_ENDPOINTS)} {
    puts "check: timing set-up"
    set report $flow(reports)/check_setup_[file rootname [file tail $sdc]].rpt
    sta::redirect_file_begin $report
    check_setup -verbose
    sta::redirect_file_end
    set channel [open $report r]
    set lines [string trim [read $channel]]
    close $channel
    if {$lines ne ""} {
        fail "check_setup reports:\n$lines"
    }
}

# Check that the macros are legal
puts "check: macros"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros found, 8 expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            fail "macro [$inst getName] is off the manufacturing grid"
            break
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Check that every supply pin is on a supply net of its kind
puts "check: supplies"
set supply_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] pin [[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fail "[$inst getName] pin [[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach name $design(supply_nets) {
    set net [[block] findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
        fail "supply $name has no pins or no grid"
    }
}
puts "check: $supply_pins supply pins"

stage_end
if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all passed"
