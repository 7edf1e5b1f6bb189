# Net repair shared by the stages before and after routing

# Repair slew, capacitance and fanout with the block's margins
# The fanout limit is the flow's own and is set here, not in the constraints,
# so that sign-off judges the Liberty and constraint limits alone.
proc repair_nets {} {
    global design
    set_max_fanout $design(max_fanout) [current_design]
    repair_design -slew_margin $design(slew_margin) -cap_margin $design(cap_margin)
}

# Repair hold at both corners with the kit's hold buffers
# The flow's dont_use pattern *xp* bars the HB delay cells, which are freed for
# hold repair only. Each HB4xp67 gives the delay of about three BUFx2 in 1.4
# times the area: on S10's placement the tree's hold repair took 804 cells
# where it took 1,750 BUFx2, and the south edge band beside the writeback
# ports, whose port registers need the most hold delay, went from 390 to 133
# hold cells in its most crowded stretch (x = 226 to 242 um), where the ECO's
# hold buffers could not be routed in S10.
proc repair_hold {margin} {
    global design
    unset_dont_use $design(hold_cells)
    repair_timing -hold -hold_margin $margin -max_buffer_percent 20
    set_dont_use $design(hold_cells)
}

# Buffer the signal nets that still break the slew limit
# repair_design passes over some nets at every stage, among them P17's and
# S4's u_rename_stage net driven by an AO21x1 with one input tied low through
# a constant port, which drove 29 loads at 528 to 532 ps. Each such net gets
# one buffer beside its driver's loads. Clock nets are left to the tree.
proc buffer_slow_nets {cell prefix} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {\[ \\[ \] \\]} $pin]]]
        if {$net eq ""} {
            continue
        }
        set db_net [[block] findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set nets [get_full_name $net] $db_net
    }
    set count 0
    dict for {name db_net} $nets {
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + [to_um $x]}]
                set sum_y [expr {$sum_y + [to_um $y]}]
                incr loads
            }
        }
        if {$loads < 2} {
            continue
        }
        set location [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
        insert_buffer -buffer_cell $cell -net $name -location $location -buffer_name ${prefix}_$count
        puts "repair: buffered $name ($loads loads) at $location"
        incr count
    }
    puts "repair: buffered $count slow nets"
    return $count
}
