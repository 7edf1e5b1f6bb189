# Unit RC with the capacitance counted twice

set channel [open $::env(CHECK_GOOD_RC) r]
set text [read $channel]
close $channel

# Double every layer capacitance
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^(set_layer_rc -layer \S+ -resistance \S+ -capacitance) (\S+)$} $line -> head capacitance]} {
        set line "$head [expr {2 * $capacitance}]"
    }
    lappend lines $line
}

set channel [open $::env(CHECK_BAD_RC) w]
puts $channel [join $lines "\n"]
close $channel
puts "parasitics_rc: wrote $::env(CHECK_BAD_RC)"
