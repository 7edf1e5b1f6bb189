# Static IR drop check before routing

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
stage_begin ir_drop

# Read the placed design at the typical corner
set design(corners) tt
load_stage cts
estimate_parasitics -placement
set corner [sta::find_scene tt]
set supply $tech(supply,tt)

# Toggle every net at a fixed rate
# Activity propagated from the inputs runs away in the XOR trees of the free
# list and the allocators (up to 170 uW a gate), so a flat rate stands in until
# the testbench workload gives the activity.
set_power_activity -global -activity $design(ir_activity) -duty 0.5

# Add the fixed macro power to each macro's Liberty power
foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
        continue
    }
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    set power [expr {$liberty + $design(macro_power_mw) * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power -corner tt
    puts [format "ir: %s %.2f mW Liberty, %.2f mW in all" [$inst getName] [expr {$liberty * 1e3}] [expr {$power * 1e3}]]
}

# Solve each rail from its M9 pins
set report [open $flow(reports)/ir_drop.rpt w]
set worst 0.0
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner tt
    set voltages $flow(reports)/ir_$net.csv
    analyze_power_grid -net $net -corner tt -voltage_file $voltages
    set channel [open $voltages r]
    set drop 0.0
    gets $channel
    while {[gets $channel line] >= 0} {
        set node_voltage [lindex [split $line ,] end]
        set drop [expr {max($drop, abs($node_voltage - $voltage))}]
    }
    close $channel
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1e3}] $percent $supply]
    puts [format "ir: %s worst static drop %.2f mV (%.2f%%)" $net [expr {$drop * 1e3}] $percent]
}
close $report

stage_end
if {$worst > $design(ir_limit_pct)} {
    puts [format "ir: FAIL drop %.2f%% exceeds %.1f%%" $worst $design(ir_limit_pct)]
    exit 1
}
