# Stage reports

proc corner_slack {corner kind} {
    set path [find_timing_paths -scenes $corner -path_delay $kind -sort_by_slack -group_path_count 1]
    if {![llength $path]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

# Report timing, area and placement of a stage
proc report_stage {name {parasitics placement}} {
    global flow design tech
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
    set path $flow(reports)/$name.rpt
    set channel [open $path w]

    # Summarize slack at the slow and fast corners
    set setup_ss [corner_slack ss max]
    set setup_ff [corner_slack ff max]
    set hold_ss [corner_slack ss min]
    set hold_ff [corner_slack ff min]
    set tns_ss [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
    set hold_tns_ff [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]]
    puts $channel "stage $name"
    puts $channel "setup WNS SS $setup_ss ps, TNS SS $tns_ss ps, setup WNS FF $setup_ff ps"
    puts $channel "hold WNS SS $hold_ss ps, hold WNS FF $hold_ff ps, hold TNS FF $hold_tns_ff ps"

    # Count cells, area and the Vt mix
    set cells 0
    set area 0.0
    array set by_vt {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[is_macro $inst] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
            continue
        }
        incr cells
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        foreach vt $tech(vts) {
            if {[string match *$tech(vt_suffix,$vt) [$master getName]]} {
                incr by_vt($vt)
            }
        }
    }
    puts $channel [format "cells %d, cell area %.1f um2" $cells $area]
    set mix {}
    foreach vt $tech(vts) {
        lappend mix [format "%s %.1f%%" $vt [expr {100.0 * ([info exists by_vt($vt)] ? $by_vt($vt) : 0) / $cells}]]
    }
    puts $channel "Vt mix [join $mix {, }]"
    puts $channel [format "design utilization %.1f%%" [expr {100.0 * [rsz::utilization]}]]

    # Measure the density inside each fence box
    foreach property [odb::dbProperty_getProperties [block]] {
        set name [$property getName]
        if {![string match fence_* $name]} {
            continue
        }
        lassign [[odb::dbStringProperty_find [block] $name] getValue] x0 y0 x1 y1 pattern
        set members 0.0
        set inside 0.0
        foreach inst [[block] getInsts] {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[is_macro $inst] || $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
                continue
            }
            set area [expr {double([$box getDX]) * [$box getDY]}]
            set inside [expr {$inside + $area}]
            foreach member $pattern {
                if {[string match $member [$inst getName]]} {
                    set members [expr {$members + $area}]
                    break
                }
            }
        }
        set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        puts $channel [format "%s box density %.1f%% of its own cells, %.1f%% of all cells" \
            $name [expr {100.0 * $members / $box_area}] [expr {100.0 * $inside / $box_area}]]
    }
    close $channel

    # Report the worst path of each group
    set channel [open $path a]
    foreach {group selection} $design(path_groups) {
        set path_list [eval find_timing_paths $selection -scenes ss -path_delay max -group_path_count 1]
        if {![llength $path_list]} {
            close $channel
            error "report: path group $group matches no path"
        }
        set slack [format %.1f [get_property [lindex $path_list 0] slack]]
        puts $channel "group $group worst setup slack SS $slack ps"
    }
    close $channel
    foreach {group selection} $design(path_groups) {
        puts "report: worst $group path"
        eval report_checks $selection -scenes ss -path_delay max -format full_clock_expanded -fields {{fanout capacitance slew}} -digits 1 >> $path
    }
    report_checks -scenes ff -path_delay min -group_path_count 3 -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    puts [join [lrange $lines 0 [expr {4 + [llength $design(path_groups)] / 2}]] "\n"]
}
