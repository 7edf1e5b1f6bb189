# Spare cell report

proc fail {message} {
    puts "spare report: FAIL $message"
    exit 1
}

# Read the database
# SPARE_ODB is the database and SPARE_USED a list of spare cells that a change
# has taken, which may leave their tie net.
if {![info exists ::env(SPARE_ODB)] || ![file isfile $::env(SPARE_ODB)]} {
    fail "no database in SPARE_ODB"
}
set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : {}}]
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARE_ODB)
set block [[$db getChip] getBlock]
set units [expr {double([$block getDbUnitsPerMicron])}]
puts "spare report: reading $::env(SPARE_ODB)"

# Group the spares by cluster
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
    }
}
if {[dict size $clusters] == 0} {
    fail "no spare cells in the database"
}

# Check each cluster and measure its box
set failures 0
set total 0
set area 0.0
puts [format "%-7s %5s %18s %18s %8s" cluster cells "x (um)" "y (um)" untied]
foreach cluster [lsort [dict keys $clusters]] {
    set tie [$block findInst spare_${cluster}_tie]
    set tie_net NULL
    if {$tie ne "NULL"} {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_net [$iterm getNet]
            }
        }
    }
    if {$tie_net eq "NULL"} {
        puts "spare report: FAIL $cluster has no tie cell or tie net"
        incr failures
        continue
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set untied 0
    foreach inst [dict get $clusters $cluster] {
        set name [$inst getName]
        set master [$inst getMaster]
        incr total
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
        if {![$inst isPlaced]} {
            puts "spare report: FAIL $name is not placed"
            incr failures
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / $units)}]
        set y0 [expr {min($y0, [$box yMin] / $units)}]
        set x1 [expr {max($x1, [$box xMax] / $units)}]
        set y1 [expr {max($y1, [$box yMax] / $units)}]
        set flop [string match SDF* [$master getName]]
        if {!$flop && ![$inst isDoNotTouch]} {
            puts "spare report: FAIL $name is not dont_touch"
            incr failures
        }
        if {$name eq "spare_${cluster}_tie" || $flop || [lsearch -exact $used $name] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne $tie_net} {
                puts "spare report: FAIL $name/$pin is not on its tie net"
                incr failures
                incr untied
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                puts "spare report: FAIL $name/$pin drives [$net getName]"
                incr failures
            }
        }
    }
    puts [format "%-7s %5d %8.2f to %6.2f %8.2f to %6.2f %8d" $cluster [llength [dict get $clusters $cluster]] $x0 $x1 $y0 $y1 $untied]
}
puts [format "spare report: %d clusters of %d cells, %.1f um2" [dict size $clusters] $total $area]

# Measure the distance from each logic cell to the nearest cluster
set centres {}
foreach cluster [dict keys $clusters] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $clusters $cluster] {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    set count [llength [dict get $clusters $cluster]]
    lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set distances {}
set farthest {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set best 1e9
    foreach centre $centres {
        lassign $centre cluster cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best} {
            set best $distance
            set nearest $cluster
        }
    }
    lappend distances $best
    if {$farthest eq "" || $best > [lindex $farthest 0]} {
        set farthest [list $best [$inst getName] $x $y $nearest]
    }
}
set distances [lsort -real $distances]
set cells [llength $distances]
set beyond 0
foreach distance $distances {
    if {$distance > 25.0} {
        incr beyond
    }
}
puts [format "spare report: %d logic cells, distance to the nearest cluster median %.1f um, 99th percentile %.1f um, %d beyond 25 um" \
    $cells [lindex $distances [expr {$cells / 2}]] [lindex $distances [expr {int($cells * 0.99)}]] $beyond]
lassign $farthest distance name x y nearest
puts [format "spare report: farthest %s at %.1f, %.1f um, %.1f um from %s" $name $x $y $distance $nearest]
if {$failures} {
    puts "spare report: $failures failures"
    exit 1
}
puts "spare report: every unused spare is placed, dont_touch and tied"
