# Hand-off view check

source flow/lib/flow.tcl
set views $flow(build)/views
set top $design(top)
set check $::env(CHECK)
set failures 0
set read {}
set unread {}

proc fail {message} {
    global failures
    puts "check views: FAIL $message"
    incr failures
}

# Read one view and count the reader's warnings
# A warning from a reader marks a line that was skipped or taken otherwise
# than written, so it fails the check like an error does, though the view
# counts as read.
proc read_view {name path command} {
    global read unread
    if {$path ne "" && ![file exists $path]} {
        fail "$name: no file at $path"
        lappend unread "$name, no file"
        return 0
    }
    set reader [lindex $command 0]
    utl::teeStringBegin
    set code [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    if {$code} {
        fail "$name: $reader stopped: $message"
        lappend unread "$name, $reader stopped"
        return 0
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } $text]
    if {$warnings} {
        fail "$name: $reader gave $warnings warnings"
        lappend read "$name, with $warnings warnings"
    } else {
        puts "check views: read $name with $reader"
        lappend read $name
    }
    return 1
}

# Compare two pin lists, each a dictionary of name and direction
proc compare_pins {reference_name reference name pins} {
    set missing {}
    set extra {}
    set reversed {}
    dict for {pin direction} $reference {
        if {![dict exists $pins $pin]} {
            lappend missing $pin
        } elseif {[dict get $pins $pin] ne $direction} {
            lappend reversed "$pin ([dict get $pins $pin])"
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $reference $pin]} {
            lappend extra $pin
        }
    }
    foreach {list words} [list $missing "lacks [llength $missing] pins of the $reference_name" \
                              $extra "has [llength $extra] pins that the $reference_name lacks" \
                              $reversed "has [llength $reversed] pins of another direction than in the $reference_name"] {
        if {[llength $list]} {
            fail "the $name $words: [join [lrange [lsort $list] 0 7] {, }][expr {[llength $list] > 8 ? ", ..." : ""}]"
        }
    }
    if {![llength $missing] && ![llength $extra] && ![llength $reversed]} {
        puts "check views: the $name agrees with the $reference_name on [dict size $pins] pins"
    }
}

# List what was read and end
proc finish {} {
    global read unread failures check
    foreach name $read {
        puts "check views: read     $name"
    }
    foreach name $unread {
        puts "check views: not read $name"
    }
    if {$failures} {
        puts "check views: $check: $failures failures"
        exit 1
    }
    puts "check views: $check: passed"
}

if {$check eq "abstract"} {
    set corners $::env(CORNERS)

    # Read the abstract
    read_lef $tech(tech_lef)
    if {![read_view "abstract $top.lef" $views/$top.lef [list read_lef $views/$top.lef]]} {
        finish
    }
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "the abstract has no macro $top"
        finish
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
        } else {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    puts "check views: abstract $top is $width by $height um with [dict size $lef_pins] signal pins and supply pins [lsort $supply_pins]"
    if {[lsort $supply_pins] ne [lsort $design(supply_nets)]} {
        fail "the abstract has supply pins [lsort $supply_pins], not $design(supply_nets)"
    }

    # Read the timing models, a corner each
    define_corners {*}$corners
    set models {}
    foreach corner $corners {
        set path $views/${top}_$corner.lib
        if {[read_view "$corner model ${top}_$corner.lib" $path [list read_liberty -corner $corner $path]]} {
            dict set models $corner {}
            foreach port [get_lib_pins -quiet ${top}_$corner/$top/*] {
                if {![$port is_bus]} {
                    dict set models $corner [get_name $port] [get_property $port direction]
                }
            }
        }
    }

    # Take the ports of the netlist's top module
    if {![file exists $views/$top.v]} {
        fail "netlist $top.v: no file at $views/$top.v"
        lappend unread "netlist $top.v ports, no file"
        finish
    }
    set channel [open $views/$top.v r]
    set text [read $channel]
    close $channel
    set start [string first "module $top (" $text]
    set header_end [string first ");" $text $start]
    set body_end [string first "\nendmodule" $text $start]
    if {$start < 0 || $header_end < 0 || $body_end < 0} {
        fail "netlist $top.v has no module $top"
        lappend unread "netlist $top.v ports, no module $top"
        finish
    }
    set port_list [string range $text [expr {$start + [string length "module $top ("]}] [expr {$header_end - 1}]]
    set body [string range $text $header_end $body_end]
    set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $body]
    set netlist_pins {}
    set wrapper_ports {}
    set wrapper_declarations ""
    set connections {}
    foreach {line direction msb lsb name} $declarations {
        if {$msb eq ""} {
            dict set netlist_pins $name $direction
        } else {
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
                dict set netlist_pins "$name\[$bit\]" $direction
            }
        }
        lappend wrapper_ports $name
        append wrapper_declarations "[string trim $line]\n"
        lappend connections ".$name\($name\)"
    }
    set listed [lsort [lmap name [split $port_list ,] {string trim $name}]]
    if {$listed ne [lsort $wrapper_ports]} {
        fail "netlist $top.v declares [llength $wrapper_ports] ports and lists [llength $listed]"
    }
    puts "check views: netlist $top has [llength $wrapper_ports] ports, [dict size $netlist_pins] bits"
    lappend read "netlist $top.v ports"

    # Compare the pins of the views
    compare_pins "netlist" $netlist_pins "abstract" $lef_pins
    dict for {corner pins} $models {
        compare_pins "netlist" $netlist_pins "$corner model" $pins
    }

    # Link a parent that holds the block once
    set scratch $flow(build)/views_check
    file mkdir $scratch
    set channel [open $scratch/parent.v w]
    puts $channel "module ${top}_parent ([join $wrapper_ports {, }]);"
    puts -nonewline $channel $wrapper_declarations
    puts $channel "$top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $scratch/parent.v
    if {[read_view "parent with $top as a macro" "" [list link_design ${top}_parent]]} {
        set instance [[block] findInst u_block]
        set joined 0
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                incr joined
            }
        }
        puts "check views: parent holds u_block of [[$instance getMaster] getName] ([[$instance getMaster] getType]) with $joined of [dict size $lef_pins] signal pins joined"
        if {$joined != [dict size $lef_pins]} {
            fail "the parent joins $joined of the [dict size $lef_pins] signal pins of the abstract"
        }
        set model [get_lib_cells -quiet -of_objects [get_cells u_block]]
        if {![llength $model]} {
            fail "the parent's u_block has no timing model"
        } else {
            puts "check views: parent times u_block with [get_full_name $model]"
        }
    }

    # Read the GDS with KLayout
    # The top cell must be the die that the abstract gives, and only the
    # macros may be empty, since the kit's fake macros have no layout.
    set ::env(CHECK_GDS) $views/$top.gds
    set ::env(CHECK_TOP) $top
    set ::env(CHECK_SIZE) "$width $height"
    set ::env(CHECK_EMPTY) $design(macros)
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set gds_reader {
import os
import sys
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["CHECK_GDS"])
top = os.environ["CHECK_TOP"]
width, height = (float(value) for value in os.environ["CHECK_SIZE"].split())
tops = [cell.name for cell in layout.top_cells()]
print(f"check views: GDS has {layout.cells()} cells on {len(layout.layer_indexes())} layers, top cells {' '.join(tops)}")
if tops != [top]:
    sys.exit(f"check views: the GDS top cells are {tops}, not {top} alone")
box = layout.cell(top).dbbox()
print(f"check views: GDS {top} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.0005:
    sys.exit(f"check views: the GDS top cell is not the die of {width} by {height} um")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in os.environ["CHECK_EMPTY"].split())
if empty:
    sys.exit(f"check views: the GDS has {len(empty)} empty cells: {' '.join(empty[:8])}")
}
    if {![file exists $views/$top.gds]} {
        fail "GDS $top.gds: no file at $views/$top.gds"
        lappend unread "GDS $top.gds, no file"
    } elseif {[catch {exec $python -c $gds_reader 2>@1} output]} {
        regsub {\n?child process exited abnormally$} $output {} output
        puts $output
        fail "GDS $top.gds: the KLayout read failed"
        lappend unread "GDS $top.gds, KLayout failed"
    } else {
        puts $output
        puts "check views: read GDS $top.gds with KLayout"
        lappend read "GDS $top.gds"
    }
    finish

} elseif {$check eq "timing"} {
    set mode $::env(MODE)
    set check "timing $mode"

    # Read the kit at the slow corner
    # The kit's known Liberty warnings are silenced for the kit alone.
    set design(corners) {ss}
    read_physical_views
    read_timing_views
    foreach id {1212 1111 1140} {
        unsuppress_message STA $id
    }

    # Read and link the netlist
    if {![read_view "netlist $top.v" $views/$top.v [list read_verilog $views/$top.v]] || \
            ![read_view "netlist $top.v, linked to the ss cells" "" [list link_design $top]]} {
        finish
    }
    set unmodelled {}
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![info exists modelled($name)]} {
            set modelled($name) [expr {[sta::find_liberty_cell $name] ne "NULL"}]
        }
        if {!$modelled($name)} {
            dict incr unmodelled $name
        }
    }
    puts "check views: netlist $top has [llength [[block] getInsts]] cells and [llength [[block] getNets]] nets"
    if {[dict size $unmodelled]} {
        fail "[tcl::mathop::+ {*}[dict values $unmodelled]] cells have no timing view, such as [lindex [dict keys $unmodelled] 0]"
    }

    # Read the parasitics
    set spef $views/$top.spef
    if {[read_view "parasitics $top.spef" $spef [list read_spef $spef]]} {
        set spef_nets [exec grep -c {^\*D_NET} $spef]
        puts "check views: the SPEF has $spef_nets nets"
    }

    # Read the constraints
    # The SDC counts port budgets from the mean clock arrival, which it measures
    # only on a built tree.
    set ::clock_tree_built 1
    set sdc $views/${top}_$mode.sdc
    if {![read_view "$mode constraints ${top}_$mode.sdc" $sdc [list read_sdc $sdc]]} {
        finish
    }

    # Time the block
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 1
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Check that every driven net carries parasitics
    # A driver without parasitics passes only when its net has no load, as on
    # an unread input or a clock tree's dummy load, since then nothing is routed.
    if {[lsearch $read "parasitics *"] >= 0} {
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        set section ""
        set loadless 0
        set loadless_nets 0
        set loaded {}
        foreach line [split $text "\n"] {
            if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
                puts "check views: $line"
                if {$section eq "partially unannotated" && $count > 0} {
                    fail "$count drivers are partly annotated"
                }
            } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
                set name [string trim $line]
                set object [[block] findITerm $name]
                if {$object eq "NULL"} {
                    set object [[block] findBTerm $name]
                }
                if {$object eq "NULL"} {
                    fail "unannotated driver $name is not in the netlist"
                    continue
                }
                set net [$object getNet]
                set loads 0
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm getIoType] ne "OUTPUT"} {
                            incr loads
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getIoType] ne "INPUT"} {
                            incr loads
                        }
                    }
                }
                if {$loads} {
                    lappend loaded $name
                } else {
                    incr loadless
                    if {$net ne "NULL"} {
                        incr loadless_nets
                    }
                }
            }
        }
        puts "check views: $loadless unannotated drivers have no load, and $loadless_nets of them have a net"
        if {[llength $loaded]} {
            fail "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
        }
        set nets [llength [[block] getNets]]
        if {$nets != $spef_nets + $loadless_nets} {
            fail "the netlist has $nets nets, but the SPEF and the loadless nets add up to [expr {$spef_nets + $loadless_nets}]"
        } else {
            puts "check views: the $nets nets of the netlist are $spef_nets nets of the SPEF and $loadless_nets without load"
        }
    }
    finish

} else {
    error "check views: unknown check $check, expected abstract or timing"
}
