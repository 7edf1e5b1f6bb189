# Stage margin check

set reports [lindex $argv 0]
if {$reports eq ""} {
    set reports $::env(FLOW_BUILD)/reports
}
source $::env(DESIGN_CONFIG)
foreach stage {placed cts} {
    if {![info exists design(margin,$stage)]} {
        puts "stage margins: FAIL no design(margin,$stage) in $::env(DESIGN_CONFIG)"
        exit 1
    }
    set margin($stage) $design(margin,$stage)
}
set margin(final) 0

# Read the endpoint slacks of each stage
foreach stage {placed cts final} {
    set path $reports/$stage.endpoints
    puts "stage margins: reading $path"
    if {![file exists $path]} {
        puts "stage margins: FAIL no file at $path"
        exit 1
    }
    set channel [open $path r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set slacks($stage) [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {![regexp {^(-?[0-9]+\.[0-9]+) (\S.*)$} $line -> slack name]} {
            puts "stage margins: FAIL $path line $number unparsed: $line"
            exit 1
        }
        dict set slacks($stage) $name $slack
    }
    if {![dict size $slacks($stage)]} {
        puts "stage margins: FAIL no endpoints in $path"
        exit 1
    }

    # Report WNS and the endpoints that meet the margin
    set worst [tcl::mathfunc::min {*}[dict values $slacks($stage)]]
    set meeting 0
    foreach slack [dict values $slacks($stage)] {
        if {$slack >= $margin($stage)} {
            incr meeting
        }
    }
    puts [format "stage margins: %-6s WNS %7.1f ps, margin %s ps, %d of %d endpoints meet it" \
        $stage $worst $margin($stage) $meeting [dict size $slacks($stage)]]
}

# Report each stage's change to the final stage
# The 1st percentile stands beside the worst, since one path can lose more
# than a margin should cover.
foreach stage {placed cts} {
    set changes {}
    dict for {name slack} $slacks($stage) {
        if {[dict exists $slacks(final) $name]} {
            lappend changes [expr {[dict get $slacks(final) $name] - $slack}]
        }
    }
    set changes [lsort -real $changes]
    set percentile [lindex $changes [expr {int(0.01 * [llength $changes])}]]
    puts [format "stage margins: %-6s to final, worst change %+.1f ps, 1st percentile %+.1f ps, median %+.1f ps over %d endpoints" \
        $stage [lindex $changes 0] $percentile [lindex $changes [expr {[llength $changes] / 2}]] [llength $changes]]
}

# Hold every endpoint that met both margins to sign-off
set held 0
set offenders {}
dict for {name placed} $slacks(placed) {
    if {$placed < $margin(placed) || ![dict exists $slacks(cts) $name] || [dict get $slacks(cts) $name] < $margin(cts)} {
        continue
    }
    incr held
    set cts [dict get $slacks(cts) $name]
    if {![dict exists $slacks(final) $name]} {
        lappend offenders [list -inf $placed $cts $name]
    } elseif {[dict get $slacks(final) $name] < 0} {
        lappend offenders [list [dict get $slacks(final) $name] $placed $cts $name]
    }
}
puts "stage margins: $held endpoints met both margins"

if {[llength $offenders]} {
    foreach offender [lrange [lsort -real -index 0 $offenders] 0 24] {
        lassign $offender final placed cts name
        if {$final eq "-inf"} {
            puts "stage margins: FAIL $name placed $placed ps, cts $cts ps, untimed at the final stage"
        } else {
            puts "stage margins: FAIL $name placed $placed ps, cts $cts ps, final $final ps"
        }
    }
    if {[llength $offenders] > 25} {
        puts "stage margins: the 25 worst offenders are listed"
    }
    puts "stage margins: [llength $offenders] of $held endpoints miss at the final stage"
    exit 1
}
puts "stage margins: passed, all $held meet at the final stage"
