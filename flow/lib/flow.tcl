# Flow library

source $::env(TECH_SETUP)
source $::env(DESIGN_CONFIG)
set flow(build) $::env(FLOW_BUILD)
set flow(reports) $flow(build)/reports
file mkdir $flow(reports)
set_thread_count $::env(THREADS)

proc stage_begin {name} {
    global flow
    set flow(stage) $name
    set flow(stage_start) [clock milliseconds]
    puts "flow: $name started"
}

proc stage_end {} {
    global flow
    set seconds [expr {([clock milliseconds] - $flow(stage_start)) / 1000.0}]
    set channel [open $flow(reports)/$flow(stage).time w]
    puts $channel [format %.1f $seconds]
    close $channel
    puts [format "flow: %s took %.1f s" $flow(stage) $seconds]
}

proc macro_views {kind} {
    global tech design
    set views {}
    foreach macro $design(macros) {
        if {$kind eq "lef"} {
            lappend views $tech(platform)/lef/$macro.lef
        } else {
            lappend views $tech(platform)/lib/NLDM/$macro.lib
        }
    }
    return $views
}

# Physical views, technology first
proc read_physical_views {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef $tech(cell_lefs) {
        read_lef $lef
    }
    foreach lef [macro_views lef] {
        read_lef $lef
    }
}

# Timing views for each corner
# The macros have a typical view only, which every corner reads.
proc read_timing_views {} {
    global tech design
    # Silence the kit's known Liberty warnings: output-pin timing groups, arcs
    # that differ between corners, and the macro view read once per corner.
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$design(corners)
    foreach corner $design(corners) {
        foreach lib [concat $tech(libs,$corner) [macro_views lib]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Constraints, parasitic estimates and cell restrictions
proc read_constraints {} {
    global tech design
    read_sdc $design(sdc)
    source $tech(rc)
    set_dont_use $tech(dont_use)
}

proc load_stage {name} {
    global flow tech
    read_timing_views
    read_db $flow(build)/$name.odb
    read_constraints
    source $tech(routing)
    puts "flow: loaded $name"
}

# New cells join the supply nets before every save
proc save_stage {name} {
    global flow
    global_connect
    write_db $flow(build)/$name.odb
    puts "flow: saved $flow(build)/$name.odb"
}

proc block {} {
    return [ord::get_db_block]
}

proc db_units {} {
    return [[block] getDbUnitsPerMicron]
}

proc to_um {value} {
    return [expr {double($value) / [db_units]}]
}

proc to_dbu {value} {
    return [expr {int(round($value * [db_units]))}]
}

proc find_insts {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_macro {inst} {
    return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}
