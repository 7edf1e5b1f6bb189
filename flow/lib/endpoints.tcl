# Endpoint slacks

# Write the worst setup slack of every timed endpoint, worst first
# The caller sets the parasitics, so the file shows the stage's own view of the
# wires (placement estimate, global route or extraction).
proc write_endpoint_slacks {path {scene ss}} {
    set worst [dict create]
    foreach end [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    if {![dict size $worst]} {
        error "endpoints: no timed setup endpoint in scene $scene"
    }

    set lines {}
    dict for {name slack} $worst {
        lappend lines [list $slack $name]
    }
    set channel [open $path w]
    foreach line [lsort -real -index 0 [lsort -index 1 $lines]] {
        puts $channel [format "%.1f %s" {*}$line]
    }
    close $channel
    puts "endpoints: wrote [dict size $worst] setup endpoints of scene $scene to $path"
}
