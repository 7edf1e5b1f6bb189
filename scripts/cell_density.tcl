# Map of local cell area

# Each window of DENSITY_WINDOW um (default 5), on a 1 um step, counts the
# cells' area inside it against its free area. Taps are left out of the cells,
# and macros with DENSITY_HALO (default 1 um) out of the free area.
proc fail {message} {
    puts "cell density: FAIL $message"
    exit 1
}

if {![info exists ::env(DENSITY_STAGES)] || [llength $::env(DENSITY_STAGES)] == 0} {
    fail "set DENSITY_STAGES to a list of name=database entries"
}
# Read the settings
# DENSITY_STAGES lists name=database entries, DENSITY_BOXES named boxes
# ("x0 y0 x1 y1" in um) and DENSITY_TOP the count of worst windows shown.
set window [expr {[info exists ::env(DENSITY_WINDOW)] ? double($::env(DENSITY_WINDOW)) : 5.0}]
set top [expr {[info exists ::env(DENSITY_TOP)] ? int($::env(DENSITY_TOP)) : 5}]
set boxes [expr {[info exists ::env(DENSITY_BOXES)] ? $::env(DENSITY_BOXES) : {}}]
set halo [expr {[info exists ::env(DENSITY_HALO)] ? double($::env(DENSITY_HALO)) : 1.0}]

# Area of a box inside a 1 um bin grid, added to an array
proc add_area {name x0 y0 x1 y1 origin_x origin_y} {
    upvar 1 $name bins
    for {set i [expr {int(floor($x0 - $origin_x))}]} {$i < int(ceil($x1 - $origin_x))} {incr i} {
        set ox [expr {min($x1, $origin_x + $i + 1) - max($x0, $origin_x + $i)}]
        if {$ox <= 0} {
            continue
        }
        for {set j [expr {int(floor($y0 - $origin_y))}]} {$j < int(ceil($y1 - $origin_y))} {incr j} {
            set oy [expr {min($y1, $origin_y + $j + 1) - max($y0, $origin_y + $j)}]
            if {$oy <= 0} {
                continue
            }
            set key $i,$j
            if {[info exists bins($key)]} {
                set bins($key) [expr {$bins($key) + $ox * $oy}]
            } else {
                set bins($key) [expr {$ox * $oy}]
            }
        }
    }
}

set index 0
foreach entry $::env(DENSITY_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
        fail "entry '$entry' is not name=database"
    }
    if {![file isfile $path]} {
        fail "no database $path for stage $stage"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set cx0 [expr {[$core xMin] / $units}]
    set cy0 [expr {[$core yMin] / $units}]
    set cx1 [expr {[$core xMax] / $units}]
    set cy1 [expr {[$core yMax] / $units}]
    if {$cx1 <= $cx0 || $cy1 <= $cy0} {
        fail "stage $stage has an empty core"
    }
    array unset cell_bins
    array unset blocked_bins
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / $units}]
        set y0 [expr {[$box yMin] / $units}]
        set x1 [expr {[$box xMax] / $units}]
        set y1 [expr {[$box yMax] / $units}]
        if {[$master getType] eq "BLOCK"} {
            add_area blocked_bins [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] $cx0 $cy0
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [$master isFiller]} {
            continue
        }
        if {![$inst isPlaced]} {
            fail "stage $stage: [$inst getName] is not placed"
        }
        incr cells
        set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
        add_area cell_bins $x0 $y0 $x1 $y1 $cx0 $cy0
    }
    if {$cells == 0} {
        fail "stage $stage has no cells"
    }

    # Windows on a 1 um step
    set size [expr {int(round($window))}]
    set columns [expr {int(floor($cx1 - $cx0))}]
    set rows [expr {int(floor($cy1 - $cy0))}]
    set windows {}
    for {set i 0} {$i + $size <= $columns} {incr i} {
        for {set j 0} {$j + $size <= $rows} {incr j} {
            set used 0.0
            set blocked 0.0
            for {set a $i} {$a < $i + $size} {incr a} {
                for {set b $j} {$b < $j + $size} {incr b} {
                    if {[info exists cell_bins($a,$b)]} {
                        set used [expr {$used + $cell_bins($a,$b)}]
                    }
                    if {[info exists blocked_bins($a,$b)]} {
                        set blocked [expr {$blocked + min(1.0, $blocked_bins($a,$b))}]
                    }
                }
            }
            set free [expr {$size * $size - $blocked}]
            if {$free < 0.5 * $size * $size} {
                continue
            }
            lappend windows [list [expr {$used / $free}] $i $j]
        }
    }
    if {[llength $windows] == 0} {
        fail "stage $stage has no window with free area"
    }
    puts [format "stage %s: %d cells of %.1f um2 (taps apart), %d windows of %d um" $stage $cells $cell_area [llength $windows] $size]

    # Named boxes
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set used 0.0
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] || [$master isFiller]} {
                continue
            }
            set b [$inst getBBox]
            set x [expr {([$b xMin] + [$b xMax]) / 2.0 / $units}]
            set y [expr {([$b yMin] + [$b yMax]) / 2.0 / $units}]
            if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                incr count
                set used [expr {$used + [$b getDX] * [$b getDY] / $units / $units}]
            }
        }
        puts [format "stage %s: box x %g..%g y %g..%g: %d cells, %.1f%% of its area" $stage $bx0 $bx1 $by0 $by1 $count [expr {100.0 * $used / (($bx1 - $bx0) * ($by1 - $by0))}]]
    }

    # Worst windows that do not overlap
    set taken {}
    set shown 0
    foreach entry [lsort -real -decreasing -index 0 $windows] {
        lassign $entry share i j
        set clear 1
        foreach other $taken {
            lassign $other oi oj
            if {abs($oi - $i) < $size && abs($oj - $j) < $size} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        lappend taken [list $i $j]
        puts [format "stage %s: worst %d: x %.1f..%.1f y %.1f..%.1f: %.1f%%" $stage [incr shown] \
            [expr {$cx0 + $i}] [expr {$cx0 + $i + $size}] [expr {$cy0 + $j}] [expr {$cy0 + $j + $size}] [expr {100.0 * $share}]]
        if {$shown >= $top} {
            break
        }
    }
    set histogram [dict create]
    foreach entry $windows {
        set band [expr {min(9, int(floor([lindex $entry 0] * 10)))}]
        dict incr histogram $band
    }
    set line {}
    foreach band [lsort -integer [dict keys $histogram]] {
        lappend line "[expr {$band * 10}]%+: [dict get $histogram $band]"
    }
    puts "stage $stage: windows by share: [join $line {, }]"
    odb::dbDatabase_destroy $db
    incr index
}
puts "cell density: $index stages measured"
