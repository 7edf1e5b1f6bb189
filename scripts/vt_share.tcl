# Vt share check

source flow/lib/flow.tcl
set slvt_limit_pct 32.0
set odb_path $flow(build)/final.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb_path $::env(CHECK_ODB)
}

puts "vt share: reading $odb_path"
if {![file exists $odb_path]} {
    puts "vt share: FAIL no database at $odb_path"
    exit 1
}
read_db $odb_path

# Count the standard cells of each Vt
# Taps, end caps, fill and decap cells carry no logic, so they stay out of the count.
array set count {}
foreach vt $tech(vts) {
    set count($vt) 0
}
set cells 0
set unknown {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set name [$master getName]
    set found ""
    foreach vt $tech(vts) {
        if {[string match *$tech(vt_suffix,$vt) $name]} {
            set found $vt
        }
    }
    if {$found eq ""} {
        lappend unknown $name
        continue
    }
    incr count($found)
    incr cells
}

if {[llength $unknown]} {
    puts "vt share: FAIL [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
    exit 1
}
if {$cells == 0} {
    puts "vt share: FAIL no standard cells in $odb_path"
    exit 1
}

# Report the mix
foreach vt $tech(vts) {
    puts [format "vt share: %-4s %6d cells, %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}
set slvt_pct [expr {100.0 * $count(SLVT) / $cells}]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "vt share: FAIL SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_pct $cells $slvt_limit_pct]
    exit 1
}
puts [format "vt share: passed, SLVT %.1f%% of %d cells, limit %.0f%%" $slvt_pct $cells $slvt_limit_pct]
