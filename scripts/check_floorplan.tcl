# Floorplan and scan check

set odb_path $::env(CHECK_ODB)
set settings $::env(DESIGN_CONFIG)
set routing $::env(CHECK_ROUTING)
set failures 0

proc fail {message} {
    global failures
    puts "floorplan check: FAIL $message"
    incr failures
}

proc pass {message} {
    puts "floorplan check: ok $message"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Targets
set target_utilization 0.52
set utilization_tolerance 0.01
set target_aspect 4.0
set aspect_tolerance 0.05
set target_halo 1.0
set pair_channel {7.0 9.0}
set sides {
    north {dec_* ren_* clk}
    south {iss_* opr_* wb_*}
    west {ret_* rst_n}
    east {axi_* aclk aresetn scan_*}
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 aclk}
set top_signal_layer M7
set supply_only_layers {M8 M9}

puts "floorplan check: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the settings against the targets
source $settings
if {$design(macro_halo) < $target_halo} {
    fail "macro halo setting $design(macro_halo) um, target $target_halo um"
}

# Check utilization at the floorplan
set synth_cells [odb::dbDoubleProperty_find $block synth_cell_area]
set synth_macros [odb::dbDoubleProperty_find $block synth_macro_area]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
    fail "the database does not record the synthesized area"
} else {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
        fail [format "utilization at floorplan %.3f, target %.2f" $utilization $target_utilization]
    } else {
        pass [format "utilization at floorplan %.3f" $utilization]
    }
}

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail [format "core aspect ratio %.3f, target %.1f" $aspect $target_aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Find the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {gen_bank\[([0-3])\]\.gen_copy\[([01])\]\.u_bank_sram\.u_macro$} $name -> bank copy]} {
        fail "unexpected macro $name"
        continue
    }
    set macro($bank,$copy) $inst
}
if {[array size macro] != 8} {
    fail "[array size macro] of 8 register file macros found"
}

# Check macro orientation and the pair channels
# Copy 0 is mirrored and copy 1 is not, so that the pins of both face the channel.
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west > $east ? "west" : "east"}]
}
set blockages [$block getBlockages]
for {set bank 0} {$bank < 4} {incr bank} {
    if {![info exists macro($bank,0)] || ![info exists macro($bank,1)]} {
        continue
    }
    set west_copy $macro($bank,0)
    set east_copy $macro($bank,1)
    set before $failures
    if {[$west_copy getOrient] ne "MY" || [$east_copy getOrient] ne "R0"} {
        fail "bank $bank orientations [$west_copy getOrient] and [$east_copy getOrient], expected MY and R0"
    }
    if {[pin_side $west_copy] ne "east" || [pin_side $east_copy] ne "west"} {
        fail "bank $bank pins do not face the pair channel"
    }
    set channel_x0 [[$west_copy getBBox] xMax]
    set channel_x1 [[$east_copy getBBox] xMin]
    set width [um [expr {$channel_x1 - $channel_x0}]]
    if {$width < [lindex $pair_channel 0] || $width > [lindex $pair_channel 1]} {
        fail [format "bank %d pair channel %.2f um wide" $bank $width]
    }
    set covered 0
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $channel_x0 && [$box xMax] >= $channel_x1} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "bank $bank pair channel has no soft blockage"
    }
    if {$failures == $before} {
        pass [format "bank %d copies face a %.2f um channel" $bank $width]
    }
}
set west_to_east {}
for {set bank 0} {$bank < 4} {incr bank} {
    if {[info exists macro($bank,0)]} {
        lappend west_to_east [[$macro($bank,0) getBBox] xMin]
    }
}
if {$west_to_east ne [lsort -integer $west_to_east]} {
    fail "banks do not run 0 to 3 from west to east"
}

# Check the keep-out around each macro
# Before detailed placement only fixed cells are held to it.
set legalized [expr {[info exists ::env(CHECK_LEGALIZED)] && $::env(CHECK_LEGALIZED)}]
set halo [expr {int(round($target_halo * [$block getDbUnitsPerMicron])) - 1}]
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            fail "row [$row getName] lies within the halo of macro [$macro($key) getName]"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
            continue
        }
        if {!$legalized && ![$inst isFixed]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            fail "[$inst getName] overlaps macro [$macro($key) getName]"
            break
        }
    }
}

if {$failures == 0} {
    pass "no row or cell within $target_halo um of a macro"
}

# Check the side of every pin
proc side_of {box die} {
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $least} {
            set best $side
            set least $distance
        }
    }
    return $best
}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        fail "pin $name belongs to no interface"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "pin $name is not placed"
        continue
    }
    set side [side_of [[lindex $pins 0] getBBox] $die]
    if {$side ne $expected} {
        fail "pin $name on the $side edge, expected $expected"
    }
    incr pin_count
}
pass "$pin_count pins checked against their sides"

# Check the routing layers
set channel [open $routing r]
set rules [read $channel]
close $channel
if {![regexp -- {-signal\s+M([0-9])-M([0-9])} $rules -> lowest highest]} {
    fail "no signal layer range in $routing"
} elseif {$lowest < 1 || "M$highest" ne $top_signal_layer} {
    fail "signal layers M$lowest to M$highest, target M1 to $top_signal_layer"
} else {
    pass "signal layers M$lowest to M$highest"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer in $supply_only_layers} {
                fail "signal pin [$bterm getName] on $layer"
            }
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne [lindex $supply_only_layers end]} {
                fail "supply pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in $supply_only_layers} {
            fail "signal net [$net getName] routed on [$layer getName], a power-only layer"
            break
        }
    }
}

# Follow a scan path to the next scan input or the scan output
proc next_in_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Check the scan chains
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fail "[$inst getName] is not a scan flop ($master)"
    }
    if {[string match SDF* $master]} {
        dict set flops [$inst getName] 0
    }
}
foreach {chain clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set length 0
    set clocks {}
    set step [next_in_chain [$port getNet] 0]
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        set name [$inst getName]
        if {[dict get $flops $name]} {
            fail "chain $chain meets $name twice"
            break
        }
        dict set flops $name 1
        dict set clocks [clock_port $inst] 1
        incr length
        set step [next_in_chain [[$inst findITerm QN] getNet] 0]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} {
        fail "chain $chain ends at '$step' after $length flops, not at scan_out\[$chain\]"
    }
    if {[dict keys $clocks] ne [list $clock]} {
        fail "chain $chain runs on clocks [dict keys $clocks], expected $clock"
    }
    pass "chain $chain has $length flops on [dict keys $clocks]"
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
} else {
    pass "every one of [dict size $flops] scan flops is on a chain"
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: all passed"
