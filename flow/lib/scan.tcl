# Scan insertion

# Swap every flop for its scan twin
# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under its own
# name with the same nets, and its scan enable is tied to the scan enable port.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set enable_net [[[block] findBTerm $enable_port] getNet]
    set count 0
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
            continue
        }
        set scan_master [$db findMaster SDFHx$drive$suffix]
        if {$scan_master eq "NULL"} {
            error "scan: no SDFHx$drive$suffix for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create [block] $scan_master $name]
        foreach {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    foreach inst [[block] getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: swapped $count flops"
    return $count
}

# Clock port behind a clock pin, through clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "scan: no clock port behind [[$iterm getInst] getName]"
}

# Order flops in a band as a loop from the east edge and back
proc loop_order {flops} {
    set by_y [lsort -real -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set homeward [lsort -real -index 1 [lrange $by_y $half end]]
    return [concat $outward $homeward]
}

# Connect a scan output port to the last flop of its chain
# The RTL ties each scan output low through a buffer, so the buffer's input moves
# from the tie cell to the flop, and the tie cell is removed.
proc connect_scan_out {port net} {
    set port_net [[[block] findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: $port is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Stitch the chains by location
# Each clock's flops are cut into bands by height, one band to a chain, and each
# chain runs west along the lower half of its band and back east along the upper
# half, so both ends lie near the scan ports on the east edge.
proc scan_stitch {chains} {
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        lappend flops($clock) [list $inst $x $y]
    }
    foreach {chain clock} $chains {
        lappend chains_of($clock) $chain
    }
    foreach clock [array names flops] {
        if {![info exists chains_of($clock)]} {
            error "scan: no chain for clock $clock"
        }
    }
    foreach clock [array names chains_of] {
        set sorted [lsort -real -index 2 $flops($clock)]
        set total [llength $sorted]
        set count [llength $chains_of($clock)]
        set start 0
        set index 0
        foreach chain $chains_of($clock) {
            incr index
            set end [expr {($total * $index) / $count}]
            set band [loop_order [lrange $sorted $start [expr {$end - 1}]]]
            set start $end
            set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
            foreach flop $band {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $previous
                set output [$inst findITerm QN]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create [block] "[$inst getName]_scan"]
                }
                set previous [$output getNet]
            }
            connect_scan_out "scan_out\[$chain\]" $previous
            puts "scan: chain $chain on $clock has [llength $band] flops"
        }
    }
}
