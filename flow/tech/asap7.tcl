# ASAP7 technology set-up

set platform $::env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
file mkdir $out
puts "tech: reading the kit under $platform"

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc number {value} {
    return [format %.4g $value]
}

# Read the layer stack
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set text [slurp $tech_lef]
set stack {}
set name ""
foreach line [split $text "\n"] {
    if {$name eq "" && [regexp {^LAYER (\S+)\s*$} $line -> name]} {
        set body($name) ""
    } elseif {$name ne "" && [regexp "^END $name\\s*\$" $line]} {
        lappend stack $name
        set name ""
    } elseif {$name ne ""} {
        append body($name) "\n$line"
    }
}
foreach name $stack {
    if {![regexp {TYPE\s+(\w+)} $body($name) -> type]} {
        error "tech: layer $name has no TYPE"
    }
    set layer($name,type) $type
    if {$type ne "ROUTING"} {
        continue
    }
    if {![regexp {DIRECTION\s+(\w+)} $body($name) -> direction]} {
        error "tech: routing layer $name has no DIRECTION"
    }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body($name) -> width]} {
        error "tech: routing layer $name has no WIDTH"
    }
    set layer($name,direction) $direction
    set layer($name,width) $width
    if {[regexp {PITCH\s+([0-9.]+)\s+FIRSTLASTPITCH\s+([0-9.]+)} $body($name) -> pitch edge]} {
        set layer($name,pitch) $pitch
        set layer($name,edge_pitch) $edge
    } elseif {[regexp {\n\s*PITCH\s+([0-9.]+)(?:\s+[0-9.]+)?\s*;} $body($name) -> pitch]} {
        set layer($name,pitch) $pitch
    } else {
        error "tech: routing layer $name has no PITCH"
    }
}
set metals [lsearch -all -inline -regexp $stack {^M[0-9]$}]
if {[llength $metals] != 9} {
    error "tech: expected M1 to M9, found $metals"
}
puts "tech: metal stack $metals"

# Read the placement site
set cell_lef(R) $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {![regexp {SITE (\S+)\s+CLASS CORE ;\s+SIZE ([0-9.]+) BY ([0-9.]+) ;} [slurp $cell_lef(R)] -> site site_width row_height]} {
    error "tech: no core site in $cell_lef(R)"
}
puts "tech: site $site, $site_width by $row_height um"

# Write the tracks
# Each layer's preferred tracks sit at half its minimum width from the origin, and
# its other direction follows the preferred tracks of the layer below. M2 follows
# the cell rows, with the wider first and last pitch at each row edge.
set channel [open $out/tracks.tcl w]
set below ""
foreach metal $metals {
    set pitch $layer($metal,pitch)
    set offset [number [expr {$layer($metal,width) / 2.0}]]
    if {$below eq ""} {
        set other_pitch $pitch
        set other_offset $offset
    } else {
        set other_pitch $layer($below,pitch)
        set other_offset [number [expr {$layer($below,width) / 2.0}]]
    }
    if {[info exists layer($metal,edge_pitch)]} {
        set edge $layer($metal,edge_pitch)
        set count [expr {int(round(($row_height - 2 * $edge) / $pitch)) + 1}]
        for {set index 0} {$index < $count} {incr index} {
            set row_offset [number [expr {$edge + $index * $pitch}]]
            puts $channel "make_tracks $metal -x_offset $other_offset -x_pitch $other_pitch -y_offset $row_offset -y_pitch $row_height"
        }
        puts $channel "make_tracks $metal -x_offset $other_offset -x_pitch $other_pitch -y_offset $row_height -y_pitch $row_height"
    } elseif {$layer($metal,direction) eq "VERTICAL"} {
        puts $channel "make_tracks $metal -x_offset $offset -x_pitch $pitch -y_offset $other_offset -y_pitch $other_pitch"
    } else {
        puts $channel "make_tracks $metal -x_offset $other_offset -x_pitch $other_pitch -y_offset $offset -y_pitch $pitch"
    }
    set below $metal
}
close $channel

# Read the platform's RC settings
# M1 to M7 and the vias take the platform's correlated values (setRC.tcl). The
# platform gives M8 and M9 nothing, so their values come from the kit's OpenRCX
# rules at minimum width and pitch. These are first values only, until the fit
# to OpenRCX extraction of a routed run replaces them.
set rc_text [slurp $platform/setRC.tcl]
foreach {line name resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $rc_text] {
    set rc($name) [list $resistance $capacitance]
}
foreach {line name resistance} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $rc_text] {
    set via_rc($name) $resistance
}
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> signal_r signal_c]} {
    error "tech: no signal wire RC in setRC.tcl"
}
set rules [slurp $platform/rcx_patterns.rules]
foreach metal {M8 M9} {
    set level [string range $metal 1 end]
    if {![regexp "Metal $level RESOVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n0 \[0-9.\]+ 0 (\[0-9.e-\]+)" $rules -> resistance]} {
        error "tech: no resistance for $metal in the OpenRCX rules"
    }
    if {![regexp "Metal $level OVER 0\nDIST count \[0-9\]+ width \[0-9.\]+\n\[0-9.\]+ (\[0-9.e-\]+) (\[0-9.e-\]+)" $rules -> coupling fringe]} {
        error "tech: no capacitance for $metal in the OpenRCX rules"
    }
    # Convert pF per um to fF per um
    set rc($metal) [list $resistance [number [expr {(2 * $coupling + $fringe) * 1000.0}]]]
}

# Read the fitted values
set fit_path [file join [file dirname [info script]] asap7_rc_fit.tcl]
if {[file exists $fit_path]} {
    foreach {line name resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} [slurp $fit_path]] {
        set rc($name) [list $resistance $capacitance]
    }
    puts "tech: unit RC of the metals from $fit_path"
}
foreach metal $metals {
    if {![info exists rc($metal)]} {
        error "tech: no unit RC for $metal"
    }
}

# Write the RC settings
set channel [open $out/rc.tcl w]
foreach metal $metals {
    lassign $rc($metal) resistance capacitance
    puts $channel "set_layer_rc -layer $metal -resistance $resistance -capacitance $capacitance"
}
foreach via [lsort [array names via_rc]] {
    puts $channel "set_layer_rc -via $via -resistance $via_rc($via)"
}
puts $channel "set_wire_rc -signal -resistance $signal_r -capacitance $signal_c"
# Clock nets are estimated on M5, where the tree is routed
puts $channel "set_wire_rc -clock -layer M5"
close $channel

# Write the routing rules
set channel [open $out/routing.tcl w]
puts $channel "set_routing_layers -signal M2-M7 -clock M4-M7"
# M2 to M4 keep a quarter of their tracks for pin access. M5 to M7 reach no
# cell pin, and over the macros M6 is the only horizontal layer.
puts $channel "set_global_routing_layer_adjustment M2-M4 0.25"
puts $channel "set_global_routing_layer_adjustment M5-M7 0.10"
close $channel

# List the Liberty views by corner and Vt
set vt_tags {LVT L RVT R SLVT SL}
set corners {ss SS ff FF tt TT}
set lib_dir $platform/lib/NLDM
foreach {corner kit_corner} $corners {
    set libs($corner) {}
    foreach {vt tag} $vt_tags {
        foreach pattern [list \
            asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            if {![file exists $lib_dir/$pattern]} {
                error "tech: missing $lib_dir/$pattern"
            }
            lappend libs($corner) $lib_dir/$pattern
        }
    }
}

# List the cells of each Vt
set channel [open $out/vt_cells.tcl w]
foreach {vt tag} $vt_tags {
    set cell_lef($tag) $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    set cells [lsort [regexp -all -inline -line {^MACRO \S+} [slurp $cell_lef($tag)]]]
    set names {}
    foreach {keyword name} [join $cells] {
        lappend names $name
    }
    if {[llength $names] < 200} {
        error "tech: only [llength $names] cells in $cell_lef($tag)"
    }
    puts $channel "set tech(vt_cells,$vt) {$names}"
    puts "tech: $vt has [llength $names] cells"
}
close $channel

# Write the technology view
# Cells below x1 drive, scan flops and clock gates stay out of mapping and repair,
# as in the platform. DFFHQx4 has no scan twin, and the negative-edge, set/reset
# flops and latches have no place in this flow's scan scheme.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set channel [open $out/asap7.tcl w]
puts $channel "set tech(platform) $platform"
puts $channel "set tech(metals) {$metals}"
foreach metal $metals {
    puts $channel "set tech(direction,$metal) $layer($metal,direction)"
    puts $channel "set tech(pitch,$metal) $layer($metal,pitch)"
}
puts $channel "set tech(signal_layers) {M2 M7}"
puts $channel "set tech(clock_layers) {M4 M7}"
puts $channel "set tech(supply_only_layers) {M8 M9}"
puts $channel "set tech(site) $site"
puts $channel "set tech(site_width) $site_width"
puts $channel "set tech(row_height) $row_height"
puts $channel "set tech(tech_lef) $tech_lef"
puts $channel "set tech(cell_lefs) {$cell_lef(L) $cell_lef(R) $cell_lef(SL)}"
foreach {corner kit_corner} $corners {
    puts $channel "set tech(libs,$corner) {$libs($corner)}"
}
puts $channel "set tech(corners) {ss ff tt}"
foreach {corner kit_corner} $corners {
    set seq [lsearch -inline -glob $libs($corner) *SEQ_RVT_*]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [slurp $seq] -> voltage]} {
        error "tech: no nominal voltage in $seq"
    }
    puts $channel "set tech(supply,$corner) $voltage"
}
puts $channel "set tech(vts) {LVT RVT SLVT}"
foreach {vt tag} $vt_tags {
    puts $channel "set tech(vt_suffix,$vt) _ASAP7_75t_$tag"
}
puts $channel "set tech(dont_use) {$dont_use}"
puts $channel "set tech(tap_cell) TAPCELL_ASAP7_75t_R"
puts $channel "set tech(tap_distance) 25"
puts $channel "set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}"
puts $channel "set tech(tie_low) {TIELOx1_ASAP7_75t_L L}"
puts $channel "set tech(port_buffer) BUFx2_ASAP7_75t_R"
puts $channel "set tech(buffer) {BUFx2_ASAP7_75t_L A Y}"
puts $channel "set tech(scan_flop) SDFHx1_ASAP7_75t_L"
puts $channel "set tech(fill_cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}"
puts $channel "set tech(tracks) $out/tracks.tcl"
puts $channel "set tech(rc) $out/rc.tcl"
puts $channel "set tech(routing) $out/routing.tcl"
puts $channel "source $out/vt_cells.tcl"
close $channel
puts "tech: wrote $out/asap7.tcl"
