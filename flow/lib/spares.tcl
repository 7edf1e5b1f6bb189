# Spare cells

# Centre of each cluster on the grid, leaving out points under a macro or its
# halo, the macro channels and the keep-out boxes of the settings
proc spare_sites {} {
    global design
    set core [[block] getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set x1 [to_um [$core xMax]]
    set y1 [to_um [$core yMax]]
    lassign $design(spare_pitch) pitch_x pitch_y
    set blocked {}
    foreach inst [[block] getInsts] {
        if {[is_macro $inst]} {
            set box [$inst getBBox]
            set halo [expr {$design(macro_halo) + $design(spare_macro_clearance)}]
            lappend blocked [list [expr {[to_um [$box xMin]] - $halo}] [expr {[to_um [$box yMin]] - $halo}] \
                [expr {[to_um [$box xMax]] + $halo}] [expr {[to_um [$box yMax]] + $halo}]]
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        set clearance $design(spare_macro_clearance)
        lappend blocked [list [expr {[to_um [$box xMin]] - $clearance}] [expr {[to_um [$box yMin]] - $clearance}] \
            [expr {[to_um [$box xMax]] + $clearance}] [expr {[to_um [$box yMax]] + $clearance}]]
    }
    foreach box $design(spare_keep_out) {
        lappend blocked $box
    }
    # A point that is blocked moves to the nearest free point of its grid cell
    # (1 um steps), so that the strips below and between the macros get theirs.
    set sites {}
    for {set gy [expr {$y0 + $pitch_y / 2.0}]} {$gy < $y1} {set gy [expr {$gy + $pitch_y}]} {
        for {set gx [expr {$x0 + $pitch_x / 2.0}]} {$gx < $x1} {set gx [expr {$gx + $pitch_x}]} {
            set best {}
            set best_distance {}
            for {set dy [expr {-int($pitch_y / 2)}]} {$dy <= int($pitch_y / 2)} {incr dy} {
                for {set dx [expr {-int($pitch_x / 2)}]} {$dx <= int($pitch_x / 2)} {incr dx} {
                    set distance [expr {abs($dx) + abs($dy)}]
                    if {$best_distance ne "" && $distance >= $best_distance} {
                        continue
                    }
                    set x [expr {$gx + $dx}]
                    set y [expr {$gy + $dy}]
                    if {$x < $x0 + 2.0 || $x > $x1 - 2.0 || $y < $y0 + 1.0 || $y > $y1 - 1.0} {
                        continue
                    }
                    set free 1
                    foreach box $blocked {
                        lassign $box bx0 by0 bx1 by1
                        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $x $y]
                        set best_distance $distance
                    }
                }
            }
            if {$best ne ""} {
                lappend sites $best
            }
        }
    }
    return $sites
}

# Unit whose fence box holds a point, from the floorplan's fence properties
proc spare_unit {x y} {
    foreach property [odb::dbProperty_getProperties [block]] {
        set name [$property getName]
        if {![string match fence_* $name]} {
            continue
        }
        lassign [[odb::dbStringProperty_find [block] $name] getValue] bx0 by0 bx1 by1
        if {[to_dbu $x] >= $bx0 && [to_dbu $x] < $bx1 && [to_dbu $y] >= $by0 && [to_dbu $y] < $by1} {
            return [string range $name 6 end]
        }
    }
    return none
}

# Create and place the clusters
# Every input is tied low through the cluster's tie cell. Gates and tie cells
# are dont_touch so that repair leaves them alone, but the flip-flops are not,
# since the tree builder stops on a dont_touch register. They take the clock
# and the scan enable of the other flops and are stitched with them.
proc place_spares {} {
    global design tech flow
    set db [ord::get_db]
    set clock_net [[block] findNet $design(spare_clock)]
    if {$clock_net eq "NULL"} {
        error "spares: no clock net $design(spare_clock)"
    }
    set enable_net NULL
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set enable_net [[$inst findITerm SE] getNet]
            break
        }
    }
    if {$enable_net eq "NULL"} {
        error "spares: no scan enable net on the scan flops"
    }
    lassign $tech(tie_low) tie_master tie_pin
    sites_init 1
    set created {}
    set report [open $flow(reports)/spares.rpt w]
    puts $report "# Spare cells: cluster, unit, centre x y (um), instances"
    set index 0
    foreach site [spare_sites] {
        lassign $site x y
        set cluster [format c%02d $index]
        set prefix spare_${cluster}
        set tie [odb::dbInst_create [block] [$db findMaster $tie_master] ${prefix}_tie]
        set tie_net [odb::dbNet_create [block] ${prefix}_tie]
        [$tie findITerm $tie_pin] connect $tie_net
        set cells [list $tie]
        foreach {master count} $design(spare_cells) {
            set lib_master [$db findMaster $master]
            if {$lib_master eq "NULL"} {
                error "spares: no master $master"
            }
            set kind [string tolower [lindex [regexp -inline {^([A-Z]+[0-9]*)} $master] 1]]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create [block] $lib_master ${prefix}_${kind}_$n]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isClocked] || $pin eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {$pin eq "SE"} {
                        $iterm connect $enable_net
                    } elseif {$pin eq "SI"} {
                        continue
                    } else {
                        $iterm connect $tie_net
                    }
                }
                lappend cells $inst
            }
        }
        # Place the cluster on free sites in two rows about its centre
        # The cells are held in place, so that neither the incremental placement
        # after repair nor legalization moves them off their grid point.
        set width 0.0
        foreach inst $cells {
            set width [expr {$width + [to_um [[$inst getMaster] getWidth]]}]
        }
        set left [expr {$x - $width / 4.0}]
        set offset 0.0
        set row 0
        foreach inst $cells {
            if {$row == 0 && $offset > $width / 2.0} {
                set offset 0.0
                set row 1
            }
            place_free $inst [expr {$left + $offset}] [expr {$y + $row * $tech(row_height)}] $design(spare_reach)
            set offset [expr {$offset + [to_um [[$inst getMaster] getWidth]]}]
        }

        # The supply pins are joined first, since global_connect passes over a
        # dont_touch cell.
        global_connect
        foreach inst $cells {
            set master_name [[$inst getMaster] getName]
            if {![string match {SDF*} $master_name]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        set names {}
        foreach inst $cells {
            lappend names [$inst getName]
        }
        puts $report [format "%s %s %.2f %.2f %s" $cluster [spare_unit $x $y] $x $y $names]
        lappend created {*}$cells
        incr index
    }
    set area 0.0
    foreach inst $created {
        set master [$inst getMaster]
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
    puts $report [format "# %d clusters of %d cells, %.1f um2" $index [llength $created] $area]
    close $report
    puts [format "spares: %d clusters of %d cells, %.1f um2" $index [llength $created] $area]
    return $created
}
