# Outline and utilization check

source flow/lib/flow.tcl
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 4.0
set odb_path $flow(build)/final.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_path $::env(CHECK_ODB)
}
set stat_path $flow(reports)/synth_stat.txt
if {[info exists ::env(CHECK_SYNTH_STAT)]} {
    set stat_path $::env(CHECK_SYNTH_STAT)
}
set failures 0

proc fail {message} {
    global failures
    puts "outline: FAIL $message"
    incr failures
}

foreach path [list $odb_path $stat_path] {
    if {![file exists $path]} {
        puts "outline: FAIL no file at $path"
        exit 1
    }
}

puts "outline: reading $odb_path"
read_db $odb_path

# Measure the macros and the cells in the database
# Fill and decap cells fill the rows and take no part in utilization.
set macros [dict create]
set macro_area 0.0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[is_macro $inst]} {
        dict incr macros [$master getName]
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Read the synthesized cell area
# The statistics count each macro at its Liberty area and print that total to
# three digits only, so the macro's own Liberty area is taken off the exact total.
puts "outline: reading $stat_path"
set channel [open $stat_path r]
set stat [read $channel]
close $channel
if {![regexp {Chip area for module '\\?[^']+': ([0-9.]+)} $stat -> chip_area]} {
    puts "outline: FAIL no chip area in $stat_path"
    exit 1
}
set synth_cell_area $chip_area
dict for {macro count} $macros {
    set pattern {^\s+([0-9]+)\s+([0-9.E+]+)\s+}
    if {![regexp -line "$pattern$macro\$" $stat -> stat_count stat_area]} {
        puts "outline: FAIL no line for $macro in $stat_path"
        exit 1
    }
    set liberty [lindex [macro_views lib] [lsearch $design(macros) $macro]]
    set channel [open $liberty r]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*area\s*:\s*([0-9.]+)\s*;} $text -> liberty_area]} {
        puts "outline: FAIL no area in $liberty"
        exit 1
    }
    set liberty_total [expr {$stat_count * $liberty_area}]
    if {$stat_count != $count || abs($liberty_total - $stat_area) > 0.005 * $stat_area} {
        puts "outline: FAIL $stat_count $macro of $stat_area um2 in synthesis, $count in the database"
        exit 1
    }
    set synth_cell_area [expr {$synth_cell_area - $liberty_total}]
}
puts [format "outline: synthesized cells %.1f um2, %d macros %.1f um2" $synth_cell_area [tcl::mathop::+ {*}[dict values $macros]] $macro_area]

# Report the outline
set die [[block] getDieArea]
set core [[block] getCoreArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "outline: die %.3f x %.3f um, %.1f um2, aspect ratio %.3f" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "outline: core %.3f x %.3f um, %.1f um2, aspect ratio %.3f" \
    $core_width $core_height $core_area [expr {$core_width / $core_height}]]

# Check the aspect ratio
# The core height is a whole number of rows, so it may exceed a quarter of the
# width by up to one row.
set excess [expr {$core_height - $core_width / $target_aspect}]
if {$excess < -1e-6 || $excess > $tech(row_height) + 1e-6} {
    fail [format "core height %.3f um is %+.3f um from a quarter of the width, more than one %.3f um row" \
        $core_height $excess $tech(row_height)]
} else {
    puts [format "outline: core height %+.3f um from 4:1, within one row" $excess]
}

# Check the starting utilization
set start [expr {($synth_cell_area + $macro_area) / $core_area}]
if {abs($start - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%% within %.0f points" \
        [expr {100 * $start}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} else {
    puts [format "outline: starting utilization %.1f%%" [expr {100 * $start}]]
}
puts [format "outline: utilization of this database %.1f%% (cells %.1f um2 without fill)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area]

# Size the outline for the current netlist
# This repeats the floorplan's own sizing, with the core width on the site grid
# and the height rounded up to whole rows.
set planned_area [expr {($synth_cell_area + $macro_area) / $target_utilization}]
set planned_width [expr {ceil(sqrt($planned_area * $target_aspect) / $tech(site_width)) * $tech(site_width)}]
set planned_height [expr {ceil($planned_width / $target_aspect / $tech(row_height)) * $tech(row_height)}]
lassign $design(core_margin) margin_x margin_y
set planned_die_width [expr {$planned_width + 2 * $margin_x}]
set planned_die_height [expr {$planned_height + 2 * $margin_y}]
puts [format "outline: at %.0f%% the netlist takes a core of %.3f x %.3f um (%.1f um2) and a die of %.3f x %.3f um (%.1f um2)" \
    [expr {100 * $target_utilization}] $planned_width $planned_height [expr {$planned_width * $planned_height}] \
    $planned_die_width $planned_die_height [expr {$planned_die_width * $planned_die_height}]]

if {$failures} {
    puts "outline: $failures failures"
    exit 1
}
puts "outline: passed"
