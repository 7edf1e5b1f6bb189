# Hand-off views

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
set views $flow(build)/views
set top $design(top)
set view $::env(VIEW)
file mkdir $views

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {$view eq "sdc"} {
    # Inline one mode and drop the port drive
    # write_timing_model counts the driving cell of a clock port into every arc
    # (about 20 ps at FF), so the top would read hold better than flat timing.
    # The views leave the port drive to the top level.
    set mode $::env(MODE)
    set source [file join [file dirname $design(sdc)] ${top}_$mode.sdc]
    if {![file exists $source]} {
        error "views: mode $mode has no constraints at $source"
    }
    set text ""
    set dropped 0
    foreach line [split [string trimright [slurp $source]] "\n"] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            set lines [split [string trimright [slurp [file join [file dirname $source] $name]]] "\n"]
        } else {
            set lines [list $line]
        }
        foreach line $lines {
            if {![regexp {^\s*set_driving_cell\s} $line]} {
                append text "$line\n"
            } elseif {[string match {*\\} $line]} {
                error "views: a set_driving_cell command continues over several lines"
            } else {
                incr dropped
            }
        }
    }
    if {[string match *set_driving_cell* $text]} {
        error "views: set_driving_cell is left in the view constraints"
    }
    spill $views/${top}_$mode.sdc $text
    puts "views: dropped $dropped set_driving_cell commands from $source"
    puts "views: wrote $views/${top}_$mode.sdc"

} elseif {$view eq "lef"} {
    read_db $flow(build)/final.odb
    set die [[block] getDieArea]
    set width [to_um [$die dx]]
    set height [to_um [$die dy]]

    # Find the supply pins
    set pin_boxes {}
    foreach net $design(supply_nets) {
        foreach bpin [[[block] findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pin_layers [lsort -unique [lsearch -all -inline -index 0 -subindices $pin_boxes *]]

    # Check that the pin layers hold nothing but the pins
    foreach net $design(supply_nets) {
        foreach swire [[[block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} {
                    continue
                }
                set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape ni $pin_boxes} {
                    set corners [lmap value [lrange $shape 1 end] {to_um $value}]
                    error "views: $net has a shape on [lindex $shape 0] that is not a pin, at $corners um"
                }
            }
        }
    }

    # Write the abstract
    # Every occupied metal becomes a whole-die obstruction. The supply pin layer
    # is left open between the pins, so that the top-level grid can land on
    # them, and the implant layers are left out.
    write_abstract_lef -bloat_occupied_layers $views/$top.full.lef
    set text ""
    set keep 1
    set in_obstructions 0
    foreach line [split [string trimright [slurp $views/$top.full.lef]] "\n"] {
        if {$line eq "  OBS"} {
            set in_obstructions 1
        } elseif {$line eq "  END"} {
            set in_obstructions 0
            set keep 1
        } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in $tech(metals) && $layer ni $pin_layers}]
        }
        if {$keep} {
            append text "$line\n"
        }
    }
    file delete $views/$top.full.lef

    # Check the abstract against the die
    if {![regexp -line {^\s*SIZE (\S+) BY (\S+) ;} $text -> lef_width lef_height]} {
        error "views: the abstract has no size"
    }
    set failed 0
    if {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
        puts "views: FAIL the abstract is not the size of the die, $width by $height um"
        set failed 1
    }
    set edges {west 0 east 0 south 0 north 0}
    set pins 0
    set pin ""
    set in_obstructions 0
    set obstructed {}
    foreach line [split $text "\n"] {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            incr pins
            set signal 1
            set sides {}
        } elseif {$pin ne "" && [regexp {USE (\S+) ;} $line -> use]} {
            set signal [expr {$use eq "SIGNAL"}]
        } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            if {$x1 <= 0} { lappend sides west }
            if {$x2 >= $width} { lappend sides east }
            if {$y1 <= 0} { lappend sides south }
            if {$y2 >= $height} { lappend sides north }
        } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
            set sides [lsort -unique $sides]
            if {$signal && ![llength $sides]} {
                puts "views: FAIL pin $pin is off the die edge"
                set failed 1
            } elseif {$signal && [llength $sides] > 1} {
                puts "views: FAIL pin $pin lies on the $sides edges"
                set failed 1
            } elseif {$signal} {
                dict incr edges $sides
            }
            set pin ""
        } elseif {$line eq "  OBS"} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
            lappend obstructed $layer
        }
    }
    set terms [llength [[block] getBTerms]]
    if {$pins != $terms} {
        puts "views: FAIL the abstract has $pins pins and the block $terms"
        set failed 1
    }
    puts "views: abstract $lef_width by $lef_height um with $pins pins"
    puts "views: signal pins on the edges [join $edges { }]"
    puts "views: obstructions on $obstructed, supply pins on $pin_layers"
    if {$failed} {
        error "views: the abstract does not match the block"
    }
    spill $views/$top.lef $text
    puts "views: wrote $views/$top.lef"

} elseif {$view eq "lib"} {
    set corner $::env(CORNER)
    if {$corner ni $tech(corners)} {
        error "views: corner $corner is not one of $tech(corners)"
    }
    if {![file exists $flow(build)/final.spef]} {
        error "views: no extracted parasitics in $flow(build)/final.spef"
    }

    # Time one corner alone
    # With several corners loaded, write_timing_model gives the fast view the
    # clock-to-output of the slow corner, which hides hold misses at the top.
    # The models are written in the flow mode, the functional one with scan_en
    # free, so that they carry the scan ports' arcs too.
    set design(corners) [list $corner]
    set design(sdc) $views/${top}_flow.sdc
    load_stage final
    read_spef $flow(build)/final.spef
    set ::clock_tree_built 1
    read_sdc $design(sdc)
    set_propagated_clock [all_clocks]

    # Write the timing model
    set path $views/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $path
    set text [slurp $path]

    # Turn the supply ports into supply pins
    # write_timing_model gives the block's supply nets as input pins, which a
    # parent would take for signals, so they become pg_pin groups here.
    set voltage $tech(supply,$corner)
    set voltage_maps ""
    foreach net $design(supply_nets) {
        if {[[[block] findBTerm $net] getSigType] eq "POWER"} {
            set type primary_power
            append voltage_maps "  voltage_map ($net, $voltage);\n"
        } else {
            set type primary_ground
            append voltage_maps "  voltage_map ($net, 0.0);\n"
        }
        set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
        if {[regsub $pattern $text $replacement text] != 1} {
            error "views: the $corner model has no input pin $net to turn into a supply pin"
        }
    }
    if {[regsub -line {^(\s*nom_voltage\s*:.*;)$} $text "\\1\n[string trimright $voltage_maps]" text] != 1} {
        error "views: the $corner model has no nominal voltage"
    }

    # Mark the macro figures as estimates
    set estimate "Arcs through the [join $design(macros) { and }] macros rest on a typical-only view and are estimates."
    set header "/*\n * $top timing model at $corner, from the routed block with extracted parasitics\n"
    append header " * $estimate\n */\n"
    spill $path "$header$text"
    puts "views: $corner model: $estimate"

    # Check the arcs of each clock pin
    set failed 0
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            set name [get_full_name $port]
            set outputs [regexp -all "related_pin : \"$name\";\\s*timing_type : rising_edge;" $text]
            set checks [regexp -all "related_pin : \"$name\";\\s*timing_type : (setup|hold)_rising;" $text]
            puts "views: $corner clock pin $name has $outputs clock-to-output arcs and $checks setup and hold arcs"
            if {!$outputs || !$checks} {
                set failed 1
            }
        }
    }
    if {$failed} {
        file delete $path
        error "views: a clock pin of the $corner model lacks its arcs"
    }
    puts "views: wrote $path"

} elseif {$view eq "netlist"} {
    read_db $flow(build)/final.odb

    # Leave out the physical-only cells
    # Fill, decap and tap cells have no Liberty view and no signal pins, so
    # without them the netlist links against Liberty alone. GDS and DEF keep them.
    set physical {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            dict incr physical [$master getName]
        }
    }

    # Write the netlist without supply pins
    # The parent times and simulates the netlist, which needs no supply pins,
    # and joins the supplies at the abstract's pins. The old file is deleted
    # first, since earlier views hard-linked it to final.v, which writing
    # through the link would overwrite.
    file delete $views/$top.v
    write_verilog -remove_cells [dict keys $physical] $views/$top.v
    set count [tcl::mathop::+ 0 {*}[dict values $physical]]
    set kept [expr {[llength [[block] getInsts]] - $count}]
    puts "views: netlist has $kept cells, without $count fill, decap and tap cells of [dict size $physical] kinds"
    puts "views: wrote $views/$top.v"

} elseif {$view eq "collect"} {
    # Link the final stage views
    # Hard links keep the folder whole without a second copy of the SPEF and GDS.
    foreach {source name} [list final.gds $top.gds final.spef $top.spef] {
        file delete $views/$name
        if {[file exists $flow(build)/$source]} {
            file link -hard $views/$name $flow(build)/$source
        }
    }

    # Check every view
    set names [list $top.gds $top.lef $top.v $top.spef ${top}_flow.sdc]
    foreach mode $::env(MODES) {
        lappend names ${top}_$mode.sdc
    }
    foreach corner $::env(CORNERS) {
        lappend names ${top}_$corner.lib
    }
    set missing 0
    foreach name $names {
        if {![file exists $views/$name] || [file size $views/$name] == 0} {
            puts "views: FAIL $name is missing"
            incr missing
        } else {
            puts [format "views: %-24s %10.1f kB" $name [expr {[file size $views/$name] / 1024.0}]]
        }
    }
    if {$missing} {
        error "views: $missing of [llength $names] views are missing from $views"
    }
    puts "views: all [llength $names] views are in $views"

} else {
    error "views: unknown view $view, expected sdc, lef, lib, netlist or collect"
}
