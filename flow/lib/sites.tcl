# Free sites

# Read the rows and the sites that placed cells take
# The floorplan places single cells on legal sites: the reset capture registers,
# the tie cells of macro pins and the map registers. The rows and the cells
# already placed are read once, and each placement updates them. After global
# placement only the fixed cells count, since the others are not yet legal.
proc sites_init {{fixed_only 0}} {
    global sites
    array unset sites
    set sites(rows) {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend sites(rows) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || ($fixed_only && ![$inst isFixed])} {
            continue
        }
        sites_take [$inst getBBox]
    }
}

proc sites_take {box} {
    global sites
    foreach row $sites(rows) {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend sites(taken,$y0) [list [$box xMin] [$box xMax]]
        }
    }
}

# Place a cell on the free site nearest to x in the row that holds y, or in
# the rows up to the given distance in um from y, and hold it there
proc place_free {inst x y {reach 0.0}} {
    global sites
    set x [to_dbu $x]
    set y [to_dbu $y]
    set reach [to_dbu $reach]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $sites(rows) {
        lassign $row x0 y0 x1 y1 site orient
        if {$y < $y0 - $reach || $y >= $y1 + $reach} {
            continue
        }
        set rise [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 + 1 : 0)}]
        set taken [expr {[info exists sites(taken,$y0)] ? $sites(taken,$y0) : {}}]
        set columns [expr {($x1 - $x0) / $site}]
        set start [expr {max(0, min($columns - 1, ($x - $x0) / $site))}]
        for {set step 0} {$step < 2 * $columns} {incr step} {
            set column [expr {$start + (($step % 2) ? -($step + 1) / 2 : $step / 2)}]
            set left [expr {$x0 + $column * $site}]
            if {$column < 0 || $left + $width > $x1} {
                continue
            }
            set distance [expr {abs($left - $x) + $rise}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                break
            }
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $distance $left $y0 $orient]
                break
            }
        }
    }
    if {![llength $best]} {
        error "sites: no free site for [$inst getName] at [to_um $x] [to_um $y]"
    }
    lassign $best distance left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    sites_take [$inst getBBox]
}
