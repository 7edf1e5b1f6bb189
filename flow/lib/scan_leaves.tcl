# Scan restitch by clock leaf

# Next scan flop or scan output behind a net
# Repair buffers may stand between a flop and the next scan input, so the
# search goes on through buffers.
proc scan_next {net depth passed} {
    upvar $passed buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port $bterm]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set found [scan_next $output [expr {$depth + 1}] buffers]
        if {[llength $found]} {
            lappend buffers $inst
            return $found
        }
    }
    return {}
}

# Restitch each chain by clock leaf
# Chain neighbours on different leaf nets see the skew between the leaves, and
# after the tree most hops crossed leaves and took hold buffers. Each chain
# keeps its flops and ends, and visits them leaf by leaf, the leaves in the order
# in which the chain first met them and the flops of a leaf each to the nearest
# one left.
proc scan_restitch {chains} {
    set total_before 0
    set total_after 0
    set removed 0
    foreach {chain clock} $chains {
        set port [[block] findBTerm "scan_in\[$chain\]"]
        set head [$port getNet]
        foreach iterm [$head getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match input* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set head [[$inst findITerm Y] getNet]
            }
        }

        # Walk the chain
        set flops {}
        set buffers {}
        set step [scan_next [$port getNet] 0 buffers]
        while {[lindex $step 0] eq "flop"} {
            set inst [lindex $step 1]
            if {[llength $flops] > 100000 || [lsearch -exact $flops $inst] >= 0} {
                error "scan: chain $chain meets [$inst getName] twice"
            }
            lappend flops $inst
            set step [scan_next [[$inst findITerm QN] getNet] 0 buffers]
        }
        if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
            error "scan: chain $chain does not end at scan_out\[$chain\] after [llength $flops] flops"
        }
        set out_port [lindex $step 1]

        # Order the flops leaf by leaf
        set index 0
        set leaves [dict create]
        set before 0
        set previous ""
        foreach inst $flops {
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend leaves $leaf $index
            if {$previous ne "" && $leaf ne $previous} {
                incr before
            }
            set previous $leaf
            incr index
        }
        set order {}
        dict for {leaf indices} $leaves {
            lappend order [list [lindex $indices 0] $indices]
        }
        set ordered {}
        lassign [[lindex $flops 0] getLocation] last_x last_y
        foreach entry [lsort -integer -index 0 $order] {
            set left [lmap index [lindex $entry 1] {lindex $flops $index}]
            while {[llength $left]} {
                set best 0
                set best_distance ""
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [[lindex $left $index] getLocation] x y
                    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                set inst [lindex $left $best]
                lappend ordered $inst
                lassign [$inst getLocation] last_x last_y
                set left [lreplace $left $best $best]
            }
        }

        # Measure the stitch before and after
        set lengths {}
        foreach list [list $flops $ordered] {
            set length 0
            for {set index 1} {$index < [llength $list]} {incr index} {
                lassign [[lindex $list $index-1] getLocation] x0 y0
                lassign [[lindex $list $index] getLocation] x1 y1
                incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            lappend lengths [to_um $length]
        }

        # Connect the new order
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        set net $head
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set port_net [$out_port getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is not driven by a buffer"
        }
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net

        # Remove buffers left without a load
        set changed 1
        while {$changed} {
            set changed 0
            set kept {}
            foreach inst $buffers {
                set output [[$inst findITerm Y] getNet]
                set loads 0
                foreach pin [$output getITerms] {
                    incr loads [$pin isInputSignal]
                }
                if {$loads == 0 && ![llength [$output getBTerms]] && $inst ne $driver} {
                    odb::dbInst_destroy $inst
                    if {![llength [$output getITerms]]} {
                        odb::dbNet_destroy $output
                    }
                    incr removed
                    set changed 1
                } else {
                    lappend kept $inst
                }
            }
            set buffers $kept
        }
        set after [expr {[dict size $leaves] - 1}]
        puts "scan: chain $chain on $clock restitched, [llength $flops] flops on [dict size $leaves] leaf nets, hops across leaves $before before and $after after, [format {%.0f and %.0f} {*}$lengths] um between flops"
        incr total_before $before
        incr total_after $after
    }
    puts "scan: hops across leaves $total_before before and $total_after after, $removed unloaded buffers removed"
}
