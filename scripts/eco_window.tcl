# Picture of one window of a routed database around the router's markers
#
# Draws every cell in the window, new cells apart from old ones and repair
# buffers apart from logic, the guides of the nets that an edit rerouted, and
# each marker of a detailed router's report as a box. Environment:
# WINDOW_ODB, WINDOW_BOX ("x0 y0 x1 y1" in um), WINDOW_MARKERS (a router
# report, may be empty), WINDOW_NEW_CELLS (a list of new cell names, may be
# empty), WINDOW_CHANGED_NETS (a list of rerouted nets, may be empty) and
# WINDOW_PNG.

read_db $::env(WINDOW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(WINDOW_BOX) x0 y0 x1 y1
set window [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
lassign $window wx0 wy0 wx1 wy1

proc read_names {path} {
    set names [dict create]
    if {$path eq ""} {
        return $names
    }
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line]} {
            dict set names [lindex $line 0] 1
        }
    }
    close $channel
    return $names
}
set new_cells [read_names $::env(WINDOW_NEW_CELLS)]
set changed_nets [read_names $::env(WINDOW_CHANGED_NETS)]

proc overlaps {box} {
    global wx0 wy0 wx1 wy1
    lassign $box a b c d
    return [expr {$c > $wx0 && $a < $wx1 && $d > $wy0 && $b < $wy1}]
}

set boxes $::env(WINDOW_PNG).boxes
set channel [open $boxes w]
puts $channel "window $wx0 $wy0 $wx1 $wy1"
set counts [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![overlaps $shape]} {
        continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $new_cells $name]} {
        set kind new
    } elseif {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        set kind tap
    } elseif {[regexp {^(load_slew|wire|rebuffer|split|fanout|max_cap|max_length|hold|grt_slow_net|eco_slow_net)} $name]} {
        set kind repair
    } else {
        set kind logic
    }
    dict incr counts $kind
    puts $channel "$kind [join $shape]"
}
# Guides of the rerouted nets, drawn as outlines
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $guide_box]} {
            puts $channel "guide [join $guide_box]"
        }
    }
}
# Markers, drawn 0.1 um larger than reported so that they show
set markers 0
if {$::env(WINDOW_MARKERS) ne ""} {
    set report [open $::env(WINDOW_MARKERS) r]
    foreach line [split [read $report] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> a b c d]} {
            set shape [list [expr {round(($a - 0.1) * $units)}] [expr {round(($b - 0.1) * $units)}] \
                [expr {round(($c + 0.1) * $units)}] [expr {round(($d + 0.1) * $units)}]]
            if {[overlaps $shape]} {
                puts $channel "marker [join $shape]"
                incr markers
            }
        }
    }
    close $report
}
close $channel
puts "eco_window: [dict get [dict merge {new 0 repair 0 logic 0} $counts] new] new cells, [dict get [dict merge {repair 0} $counts] repair] repair buffers, [dict get [dict merge {logic 0} $counts] logic] other cells, $markers markers in the window"
set ::env(WINDOW_BOXES) $boxes
exec klayout -zz -r [file join [file dirname [info script]] eco_window.py] >@ stdout 2>@ stderr
file delete $boxes
