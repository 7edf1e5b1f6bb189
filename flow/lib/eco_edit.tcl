# Edits on a routed database: what changed, and wires to take off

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

# Take the wire off a net, and tell whether it had one
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        return 1
    }
    return 0
}
