# Net crossings of vertical cuts

proc fail {message} {
    puts "cuts: FAIL $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Check inputs
set route_db [env_or ROUTE_DB ""]
set output_dir [env_or OUTPUT_DIR ""]
if {$route_db eq "" || ![file exists $route_db]} {
    fail "global-route database ROUTE_DB '$route_db' not found"
}
if {$output_dir eq ""} {
    fail "OUTPUT_DIR not set"
}
set congestion_report [env_or CONGESTION_REPORT ""]
set drc_report [env_or DRC_REPORT ""]
foreach report [list $congestion_report $drc_report] {
    if {$report ne "" && ![file exists $report]} {
        fail "report '$report' not found"
    }
}
file mkdir $output_dir

# Load the global-routed block
puts "cuts: reading $route_db"
read_db $route_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "no gcell grid in $route_db"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set core [$block getCoreArea]

# Find the macro row
set macros {}
set row_bottom 1e12
set row_top -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}
if {[llength $macros] == 0} {
    fail "no macro in $route_db"
}
puts [format "cuts: %d macros, macro row y = %.2f to %.2f um" \
    [llength $macros] [expr {$row_bottom / double($dbu)}] [expr {$row_top / double($dbu)}]]

# Assign gcell rows to bands
# A row belongs to the band that holds its centre, so every guide row and
# every track falls into exactly one band.
set bands {north macro south}
foreach band $bands {
    set band_rows($band) {}
}
for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
    set row_span($j) [list $y0 $y1]
    set centre [expr {($y0 + $y1) / 2.0}]
    if {$centre < [$core yMin] || $centre > [$core yMax]} {
        set row_band($j) outside
        continue
    }
    if {$centre >= $row_top} {
        set row_band($j) north
    } elseif {$centre >= $row_bottom} {
        set row_band($j) macro
    } else {
        set row_band($j) south
    }
    lappend band_rows($row_band($j)) $j
}
foreach band $bands {
    set first [lindex $band_rows($band) 0]
    set last [lindex $band_rows($band) end]
    set band_span($band) [list [lindex $row_span($first) 0] [lindex $row_span($last) 1]]
    puts [format "cuts: %s band y = %.2f to %.2f um, %d gcell rows" $band \
        [expr {[lindex $band_span($band) 0] / double($dbu)}] \
        [expr {[lindex $band_span($band) 1] / double($dbu)}] [llength $band_rows($band)]]
}

# Snap cuts to gcell column boundaries
# A guide crosses the cut when the boundary lies strictly inside its box, which
# is exactly a use of the global router's edge between the two columns.
set cut_first [env_or CUT_FIRST 20]
set cut_last [env_or CUT_LAST 230]
set cut_step [env_or CUT_STEP 10]
set hot_cuts [env_or HOT_CUTS "30 40 50 120 130 150 160"]
set cuts {}
for {set x $cut_first} {$x <= $cut_last} {set x [expr {$x + $cut_step}]} {
    lappend cuts $x
}
foreach x [lsort -real -unique [concat $cuts $hot_cuts]] {
    set target [expr {round($x * $dbu)}]
    if {$target <= [$core xMin] || $target >= [$core xMax]} {
        fail "cut x = $x um lies outside the core"
    }
    set best 1
    for {set k 1} {$k < [llength $grid_x]} {incr k} {
        if {abs([lindex $grid_x $k] - $target) < abs([lindex $grid_x $best] - $target)} {
            set best $k
        }
    }
    set cut_column($x) $best
    set cut_dbu($x) [lindex $grid_x $best]
}
set cuts [lsort -real -unique [concat $cuts $hot_cuts]]
puts "cuts: [llength $cuts] cuts from $cut_first to $cut_last um, hot cuts $hot_cuts"

# List signal layers M2 to M7
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers [$layer getName]
        set direction([$layer getName]) [$layer getDirection]
    }
}
set horizontal_layers {}
foreach name $layers {
    if {$direction($name) eq "HORIZONTAL"} {
        lappend horizontal_layers $name
    }
}

# Trace a net back through buffers to its logic source
proc source_of {net} {
    for {set step 0} {$step < 40} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName]]
            }
            return [list undriven [$net getName]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list [$inst getName] [$net getName]]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return [list [$inst getName] [$net getName]]
        }
        set net $input
    }
    return [list [$inst getName] [$net getName]]
}

# Collect the modules that a net reaches through buffers
proc sink_modules {net} {
    set modules {}
    set pending [list $net]
    set visited 0
    while {[llength $pending] > 0 && $visited < 2000} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr visited
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
                continue
            }
            set path [split [string map {\\ ""} [$inst getName]] .]
            set module [regsub -all {\[[0-9]+\]} [join [lrange $path 0 end-1] .] {[*]}]
            if {$module eq ""} {
                set module top
            }
            dict incr modules $module
        }
        if {[llength [$net getBTerms]] > 0} {
            dict incr modules port
        }
    }
    set names [lsort [dict keys $modules]]
    if {[llength $names] > 3} {
        return "[join [lrange $names 0 1] ,],+[expr {[llength $names] - 2}]"
    }
    return [join $names ,]
}

# Name the group of a net
# Buffers added by repair carry no hierarchy, so a net is grouped by its logic
# source: the module, the register or net name with indices stripped, and the
# modules that it reaches.
proc group_of {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return "clock tree"
    }
    set sinks [sink_modules $net]
    lassign [source_of $net] source source_net
    set source_net [string map {\\ ""} $source_net]
    if {$source eq "port"} {
        return "port [regsub -all {\[[0-9]+\]} $source_net {[*]}] > $sinks"
    }
    set source [string map {\\ ""} $source]
    set module [join [lrange [split $source .] 0 end-1] .]
    if {$module eq ""} {
        set module top
    }
    set leaf [lindex [split $source_net .] end]
    set cell [lindex [split $source .] end]
    if {[regexp {^([^$\[]+)(\[[0-9]+\])*\$} $cell -> register]} {
        set name $register
    } elseif {[regexp {^_[0-9]+_$} $leaf] || [regexp {^net[0-9]+$} $leaf]} {
        set name logic
    } else {
        set name [regsub -all {\[[0-9]+\]} $leaf {[*]}]
    }
    return "$module $name > $sinks"
}

# Count guide crossings per cut, band and layer
puts "cuts: counting guide crossings"
set guide_count 0
set net_count 0
set fallback_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr net_count
    array unset seen
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        # Nets without guides fall back to the bounding box of their pins
        set box [$net getTermBBox]
        if {$box eq "NULL" || [$box dx] == 0} {
            continue
        }
        incr fallback_count
        set j [$grid getYIdx [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {![info exists row_band($j)] || $row_band($j) eq "outside"} {
            continue
        }
        foreach x $cuts {
            if {[$box xMin] < $cut_dbu($x) && $cut_dbu($x) < [$box xMax]} {
                set seen($x,$row_band($j),bbox) 1
                incr crossings($x,$row_band($j),bbox)
            }
        }
    }
    foreach guide $guides {
        incr guide_count
        set box [$guide getBox]
        set x_min [$box xMin]
        set x_max [$box xMax]

        # Skip guides of one gcell, which are via stacks and pin access
        if {$x_max - $x_min <= [lindex $grid_x 1]} {
            continue
        }
        set layer [[$guide getLayer] getName]
        set y_min [$box yMin]
        set y_max [$box yMax]
        foreach x $cuts {
            if {$cut_dbu($x) >= $x_max} {
                break
            }
            if {$cut_dbu($x) <= $x_min} {
                continue
            }
            for {set j [$grid getYIdx $y_min]} {$j < [llength $grid_y] && [lindex $grid_y $j] < $y_max} {incr j} {
                set band $row_band($j)
                if {$band eq "outside"} {
                    continue
                }
                incr crossings($x,$band,$layer)
                set seen($x,$band,$layer) 1
            }
        }
    }

    # Record the net once per cut and band
    array unset net_seen
    foreach key [array names seen] {
        lassign [split $key ,] x band layer
        set net_seen($x,$band) 1
        if {[lsearch -exact $hot_cuts $x] >= 0} {
            if {![info exists net_group($net)]} {
                set net_group($net) [group_of $net]
            }
            set group $net_group($net)
            incr group_layer($x,$band,$group,$layer)
        }
    }
    foreach key [array names net_seen] {
        lassign [split $key ,] x band
        incr nets_crossing($x,$band)
        if {[lsearch -exact $hot_cuts $x] >= 0} {
            incr group_nets($x,$band,$net_group($net))
        }
    }
}
puts "cuts: $net_count signal and clock nets, $guide_count guides, $fallback_count nets by pin box"
if {[array size nets_crossing] == 0} {
    fail "no net crosses any cut"
}
foreach x $cuts {
    foreach band $bands {
        if {![info exists nets_crossing($x,$band)]} {
            fail "no net crosses cut x = $x um in the $band band"
        }
    }
}

# Collect power straps and macro obstructions on horizontal layers
puts "cuts: collecting straps and obstructions"
foreach name $horizontal_layers {
    set blocking($name) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set name [[$box getTechLayer] getName]
            if {[lsearch -exact $horizontal_layers $name] >= 0} {
                lappend blocking($name) [list strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst $macros {
    set placed [$inst getBBox]
    set orient [$inst getOrient]
    set height [[$inst getMaster] getHeight]
    foreach box [[$inst getMaster] getObstructions] {
        set name [[$box getTechLayer] getName]
        if {[lsearch -exact $horizontal_layers $name] < 0} {
            continue
        }
        # Only the y extent matters for horizontal tracks
        switch $orient {
            R0 - MY {
                set y_min [expr {[$placed yMin] + [$box yMin]}]
                set y_max [expr {[$placed yMin] + [$box yMax]}]
            }
            MX - R180 {
                set y_min [expr {[$placed yMin] + $height - [$box yMax]}]
                set y_max [expr {[$placed yMin] + $height - [$box yMin]}]
            }
            default {
                fail "macro [$inst getName] has orientation $orient"
            }
        }
        lappend blocking($name) [list macro [$placed xMin] $y_min [$placed xMax] $y_max]
    }
}

# Count tracks, blocked tracks and router capacity per cut, band and layer
# A track is blocked when a minimum-width wire on it would come closer to a
# strap or obstruction than the layer's minimum spacing.
puts "cuts: counting tracks"
foreach name $horizontal_layers {
    set layer [$tech findLayer $name]
    set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        fail "no track grid on $name"
    }
    set track_ys [lsort -integer -unique [$track_grid getGridY]]
    foreach x $cuts {
        set across {}
        foreach shape $blocking($name) {
            lassign $shape kind x_min y_min x_max y_max
            if {$x_min <= $cut_dbu($x) && $cut_dbu($x) <= $x_max} {
                lappend across $shape
            }
        }
        foreach band $bands {
            lassign $band_span($band) span_min span_max
            set tracks 0
            set by_strap 0
            set by_macro 0
            foreach y $track_ys {
                if {$y < $span_min || $y >= $span_max} {
                    continue
                }
                incr tracks
                set hit ""
                foreach shape $across {
                    lassign $shape kind x_min y_min x_max y_max
                    if {$y > $y_min - $keep_out && $y < $y_max + $keep_out} {
                        set hit $kind
                        if {$kind eq "macro"} {
                            break
                        }
                    }
                }
                if {$hit eq "macro"} {
                    incr by_macro
                } elseif {$hit eq "strap"} {
                    incr by_strap
                }
            }
            set track_count($x,$band,$name) [list $tracks $by_strap $by_macro]

            # Read the router's own capacity and usage on the same edge
            # The database holds, per gcell, the raw track capacity and a usage
            # that includes the router's blockage and derating.
            set capacity 0
            set usage 0
            set overflow 0
            set column [expr {$cut_column($x) - 1}]
            foreach j $band_rows($band) {
                set c [$grid getCapacity $layer $column $j]
                set u [$grid getUsage $layer $column $j]
                set capacity [expr {$capacity + $c}]
                set usage [expr {$usage + $u}]
                if {$u > $c} {
                    set overflow [expr {$overflow + $u - $c}]
                }
            }
            set router($x,$band,$name) [list [expr {int($capacity)}] [expr {int($usage)}] [expr {int($overflow)}]]
            if {$capacity > 0} {
                set have_router_map 1
            }
        }
    }
}
if {![info exists have_router_map]} {
    puts "cuts: no router capacity map in the database, router columns show n/a"
}

# Bin report markers into the cut windows
proc bin_markers {report x_list step_um dbu} {
    set counts {}
    set markers 0
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            continue
        }
        incr markers
        set x_mid [expr {($x0 + $x1) / 2.0}]
        set band [band_at [expr {round(($y0 + $y1) / 2.0 * $dbu)}]]
        foreach x $x_list {
            if {abs($x_mid - $x) < $step_um / 2.0} {
                dict incr counts "$x,$band"
                dict incr counts "$x,$band,$layer"
            }
        }
    }
    close $channel
    puts "cuts: $markers markers in $report"
    return $counts
}

proc band_at {y} {
    global row_top row_bottom
    if {$y >= $row_top} {
        return north
    } elseif {$y >= $row_bottom} {
        return macro
    }
    return south
}

set overflow_bins {}
if {$congestion_report ne ""} {
    puts "cuts: binning $congestion_report"
    set overflow_bins [bin_markers $congestion_report $cuts $cut_step $dbu]
}
set drc_bins {}
if {$drc_report ne ""} {
    puts "cuts: binning $drc_report"
    set drc_bins [bin_markers $drc_report $cuts $cut_step $dbu]
}

proc bin {bins key} {
    if {[dict exists $bins $key]} {
        return [dict get $bins $key]
    }
    return 0
}

# Print the cut table
# use is guide crossings over free tracks; router is the global router's usage
# (wires, blockage and derating) over raw capacity on the same gcell edge.
set table [open $output_dir/cut_table.txt w]
set header [format "%6s %-5s %5s" x band nets]
foreach name $horizontal_layers {
    append header [format " | %-3s %4s/%-4s %4s %6s" $name cross free use router]
}
append header [format " | %5s %5s %5s" vert ovfl drc]
puts $table $header
puts $header
foreach x $cuts {
    foreach band $bands {
        set line [format "%6.1f %-5s %5d" [expr {$cut_dbu($x) / double($dbu)}] $band $nets_crossing($x,$band)]
        foreach name $horizontal_layers {
            lassign $track_count($x,$band,$name) tracks by_strap by_macro
            set free [expr {$tracks - $by_strap - $by_macro}]
            set cross [expr {[info exists crossings($x,$band,$name)] ? $crossings($x,$band,$name) : 0}]
            if {$free > 0} {
                set use [format "%3.0f%%" [expr {100.0 * $cross / $free}]]
            } else {
                set use " inf"
            }
            lassign $router($x,$band,$name) capacity usage overflow
            if {$capacity > 0} {
                set grt [format "%5.0f%%" [expr {100.0 * $usage / $capacity}]]
            } else {
                set grt "   n/a"
            }
            append line [format " | %-3s %4d/%-4d %4s %6s" $name $cross $free $use $grt]
        }
        set vertical 0
        foreach name $layers {
            if {$direction($name) ne "HORIZONTAL" && [info exists crossings($x,$band,$name)]} {
                incr vertical $crossings($x,$band,$name)
            }
        }
        append line [format " | %5d %5s %5s" $vertical \
            [expr {$congestion_report eq "" ? "-" : [bin $overflow_bins $x,$band]}] \
            [expr {$drc_report eq "" ? "-" : [bin $drc_bins $x,$band]}]]
        puts $table $line
        puts $line
    }
}
close $table

# Write the track breakdown
set detail [open $output_dir/cut_tracks.txt w]
puts $detail [format "%6s %-5s %-3s %6s %6s %6s %6s %6s %8s %8s %8s" x band layer tracks strap macro free cross capacity usage overflow]
foreach x $cuts {
    foreach band $bands {
        foreach name $horizontal_layers {
            lassign $track_count($x,$band,$name) tracks by_strap by_macro
            set cross [expr {[info exists crossings($x,$band,$name)] ? $crossings($x,$band,$name) : 0}]
            lassign $router($x,$band,$name) capacity usage overflow
            puts $detail [format "%6.1f %-5s %-3s %6d %6d %6d %6d %6d %8d %8d %8d" \
                [expr {$cut_dbu($x) / double($dbu)}] $band $name $tracks $by_strap $by_macro \
                [expr {$tracks - $by_strap - $by_macro}] $cross $capacity $usage $overflow]
        }
    }
}
close $detail

# Print the leading groups of each hot cut
set group_limit [env_or GROUP_COUNT 15]
set groups_file [open $output_dir/cut_groups.txt w]
foreach x $hot_cuts {
    foreach band $bands {
        set ranked {}
        foreach key [array names group_nets $x,$band,*] {
            set group [join [lrange [split $key ,] 2 end] ,]
            lappend ranked [list $group $group_nets($key)]
        }
        set ranked [lsort -integer -decreasing -index 1 $ranked]
        set title [format "cut x = %.1f um, %s band, %d nets, %d groups" \
            [expr {$cut_dbu($x) / double($dbu)}] $band $nets_crossing($x,$band) [llength $ranked]]
        set markers {}
        foreach name {M1 M2 M3 M4 M5 M6 M7} {
            set count [bin $drc_bins $x,$band,$name]
            if {$count > 0} {
                lappend markers "$name $count"
            }
        }
        if {[llength $markers] > 0} {
            append title ", route markers [join $markers {, }]"
        }
        puts $groups_file $title
        puts $title
        foreach entry [lrange $ranked 0 [expr {$group_limit - 1}]] {
            lassign $entry group count
            set line [format "  %5d" $count]
            foreach name [concat $horizontal_layers bbox] {
                if {[info exists group_layer($x,$band,$group,$name)]} {
                    append line [format " %s %d" $name $group_layer($x,$band,$group,$name)]
                }
            }
            append line "  $group"
            puts $groups_file $line
            puts $line
        }
    }
}
close $groups_file
puts "cuts: wrote $output_dir/cut_table.txt, cut_tracks.txt and cut_groups.txt"
