# Rename unit floorplan

set core [[block] getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set die [[block] getDieArea]
set die_x1 [to_um [$die xMax]]
set die_y1 [to_um [$die yMax]]
lassign $design(macro_grid) grid_x grid_y

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Find the register file macros
set macro_width 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {gen_bank\[([0-3])\]\.gen_copy\[([01])\]\.u_bank_sram\.u_macro$} $name -> bank copy]} {
        error "floorplan: unexpected macro [$inst getName]"
    }
    set macro($bank,$copy) $inst
    set macro_width [to_um [[$inst getMaster] getWidth]]
    set macro_height [to_um [[$inst getMaster] getHeight]]
}
if {[array size macro] != 8} {
    error "floorplan: found [array size macro] of 8 register file macros"
}

# Measure the logic of the west end
# The rename stage, tag free list and retire stage sit at the west end under
# their pins, and the allocators of banks 0 and 1 east of them, beside their
# banks. The macro row starts where that logic fits at 55% density. Sized for
# the first three alone, the west end held all five at up to 87% in places
# after repair (S3), and the allocator of bank 1 went to the east end, from
# where its write data ran back over banks 1 and 2 on M6.
proc cell_area {patterns} {
    set area 0.0
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            set master [$inst getMaster]
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    return $area
}
set west_area [cell_area {u_rename_stage.* u_tag_free_list.* u_commit_map.*}]
set west_width [expr {$west_area / 0.55 / ($core_y1 - $core_y0)}]
set west_allocator_patterns {gen_alloc??0??.* gen_alloc??1??.*}
set west_allocator_area [cell_area $west_allocator_patterns]
set west_allocator_width [expr {$west_allocator_area / 0.55 / ($core_y1 - $core_y0)}]
puts [format "floorplan: west end logic %.0f um2 needs %.1f um, allocators of banks 0 and 1 %.0f um2 %.1f um" \
    $west_area $west_width $west_allocator_area $west_allocator_width]

# Place the macro row
# Banks 0 to 3 run west to east. In each pair the copies face their pins (all on
# the macro's west edge) into one channel between them, where the write data
# fans out to both, so copy 0 is mirrored.
set pair_channel 8.0
set pair_gap 6.0
# The middle gap is twice as wide. The operand select gathers the map's result
# and the read data of all eight macros there, and in P16 its cells and the
# map's lowest rows stood at 84 to 93% around a 6 um gap, where the detailed
# router left nearly all of its violations.
set middle_gap 12.0
set pair_width [expr {2 * $macro_width + $pair_channel}]
set row_width [expr {4 * $pair_width + 2 * $pair_gap + $middle_gap}]
set west_x1 [expr {$core_x0 + $west_width}]
set row_x0 [expr {$west_x1 + $west_allocator_width + $design(macro_halo)}]
# Raise the row to leave the operand read about 11 um under it
set row_y0 [snap [expr {$core_y0 + 11.0}] $grid_y]
if {$row_x0 + $row_width > $core_x1 - 20.0} {
    error "floorplan: the macro row does not fit east of the west end"
}
for {set bank 0} {$bank < 4} {incr bank} {
    set pair_x0 [expr {$row_x0 + $bank * ($pair_width + $pair_gap) + ($bank >= 2 ? $middle_gap - $pair_gap : 0.0)}]
    set west_x [snap $pair_x0 $grid_x]
    set east_x [expr {$west_x + [snap [expr {$macro_width + $pair_channel}] $grid_x]}]
    place_macro -macro_name [$macro($bank,0) getName] -location [list $west_x $row_y0] -orientation MY
    place_macro -macro_name [$macro($bank,1) getName] -location [list $east_x $row_y0] -orientation R0
    set channel($bank) [list [expr {$west_x + $macro_width}] $row_y0 $east_x [expr {$row_y0 + $macro_height}]]
}
set row_x1 [expr {[to_um [[$macro(3,1) getBBox] xMax]]}]
set row_top [expr {$row_y0 + $macro_height}]
puts [format "floorplan: macro row %.2f to %.2f um, %.2f to %.2f um" $row_x0 $row_x1 $row_y0 $row_top]

# Keep the pair channels free for pin access
# Soft blockages keep global placement out and still let repair buffers in.
for {set bank 0} {$bank < 4} {incr bank} {
    create_blockage -region $channel($bank) -soft
}

# Cut rows around the macros and insert taps
# Short rows beside the macros get taps of their own, since every cell needs one
# within the kit's distance.
tapcell -distance $tech(tap_distance) \
    -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)

# Fence units into a box
# The floorplan keeps each fence box as a property for the density report, since
# the fences are released after global placement.
proc fence {name x0 y0 x1 y1 patterns free_area max_density} {
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set cells {}
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            $group addInst $inst
            lappend cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    set density [expr {$area / $free_area}]
    odb::dbStringProperty_create [block] fence_$name [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] $patterns]
    puts [format "floorplan: %s fence holds %d cells, %.0f um2 at %.0f%%, x %.2f to %.2f um, y %.2f to %.2f um" \
        $name [llength $cells] $area [expr {100 * $density}] $x0 $x1 $y0 $y1]
    if {$density > $max_density} {
        error "floorplan: the $name fence is overfilled"
    }
    return $cells
}

# Fence the map into the north band
# The map spreads over the band above and east of the macro row, so that its
# eight read muxes do not crowd the middle of the strip.
set map_x0 [snap [expr {$west_x1 + $design(macro_halo)}] $tech(site_width)]
set map_y0 [expr {$core_y0 + ceil(($row_top + $design(macro_halo) - $core_y0) / $tech(row_height)) * $tech(row_height)}]
set map_cells [fence map $map_x0 $map_y0 $core_x1 $core_y1 u_register_map.* [expr {($core_x1 - $map_x0) * ($core_y1 - $map_y0)}] 0.55]

# Place the map registers in tag order
# Left to the placer, the registers of one entry spread over the whole band and
# the 64 select trees of the eight read ports crossed it many times: in F1,
# 1,872 nets crossed the middle of the band against about 1,000 horizontal
# tracks. Tags run west to east, two to a column, so that each slice of sixteen
# tags keeps its select logic in 20 um of the band, and bit b of every entry
# lies in one horizontal lane.
sites_init
set map_bits {}
foreach inst $map_cells {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_register_map\.gen_slice\[(\d+)\]\.u_slice\.(.*)$} $name -> slice register]} {
        continue
    }
    if {[regexp {^gen_entry\[(\d+)\]\.valid\$} $register -> entry]} {
        lappend map_bits [list [expr {16 * $slice + $entry}] 0 $inst]
    } elseif {[regexp {^entry_reg\[(\d+)\]\$} $register -> index]} {
        lappend map_bits [list [expr {16 * $slice + $index / 7}] [expr {$index % 7 + 1}] $inst]
    }
}
set map_tags [expr {[llength $map_bits] / 8}]
if {$map_tags != $::env(NUM_TAGS) || [llength $map_bits] != 8 * $map_tags} {
    error "floorplan: found [llength $map_bits] map registers for $::env(NUM_TAGS) tags"
}
set map_columns [expr {($map_tags + 1) / 2}]
set column_pitch [expr {($core_x1 - $map_x0 - 2.0) / $map_columns}]
set lane_pitch [expr {($core_y1 - $map_y0) / 16.0}]
foreach bit $map_bits {
    lassign $bit tag field inst
    set x [expr {$map_x0 + 1.0 + ([expr {$tag / 2}] + 0.5) * $column_pitch}]
    set y [expr {$map_y0 + (2 * $field + $tag % 2 + 0.5) * $lane_pitch}]
    place_free $inst $x $y
}
puts [format "floorplan: %d map registers of %d tags placed in %d columns %.2f um apart" [llength $map_bits] $map_tags $map_columns $column_pitch]

# Fence the operand read under the middle of the macro row
# The read data of all eight macros meets in the operand select, and the operand
# pins lie under the row, so the select is held there. Left free, it went east
# of the row and pulled the read data of banks 0 and 1 through the east half,
# where the trial global route overflowed on M2 and M4. The ends of the row stay
# open for the allocators, which write their own banks.
set operand_x0 [snap [expr {$row_x0 + 0.75 * $pair_width}] $tech(site_width)]
set operand_x1 [snap [expr {$row_x1 - 0.75 * $pair_width}] $tech(site_width)]
# The fence reaches up to the top of the row, since the placer takes the area of
# every fixed cell in the core off each fence (GPL-0301 on a fence of the south
# band alone). The macros are fixed inside it, and the select stays near its pins.
set operand_y1 [expr {$core_y0 + ceil(($row_top + $design(macro_halo) - $core_y0) / $tech(row_height)) * $tech(row_height)}]
set operand_free [expr {($operand_x1 - $operand_x0) * ($operand_y1 - $core_y0) - 8 * $macro_width * $macro_height}]
fence operands $operand_x0 $core_y0 $operand_x1 $operand_y1 u_operand_read.* $operand_free 0.55

# Fence the rename stage and tag free list into the north of the west end
# Left free, the tag free list followed the map's clear lines east, and its
# pick logic stretched over the whole strip (-423 ps at global route, run P9).
set rename_area [cell_area {u_rename_stage.* u_tag_free_list.*}]
set rename_x1 [snap $west_x1 $tech(site_width)]
set rename_height [expr {$rename_area / 0.55 / ($rename_x1 - $core_x0)}]
set rename_y0 [expr {$core_y1 - ceil($rename_height / $tech(row_height)) * $tech(row_height)}]
fence rename $core_x0 $rename_y0 $rename_x1 $core_y1 {u_rename_stage.* u_tag_free_list.*} \
    [expr {($rename_x1 - $core_x0) * ($core_y1 - $rename_y0)}] 0.55

# Fence the retire stage and the allocators of banks 0 and 1 under the rename stage
# The allocators' free counts also feed the reserve level of the AXI4-Lite
# registers at the east end. Left free, the free vector and count of bank 1
# followed them there (P14: 423 of its cells at x = 220 to 240 um), and the
# release path from the commit map crossed the strip twice (-131.1 ps after
# placement). The fence takes the west end under the rename stage, and the
# west end is sized for exactly this logic, so it is a little denser than the
# others.
set retire_area [expr {($operand_x0 - $core_x0) * ($rename_y0 - $core_y0)}]
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    set width [expr {min($operand_x0, [to_um [$box xMax]] + $design(macro_halo)) - max($core_x0, [to_um [$box xMin]] - $design(macro_halo))}]
    set height [expr {min($rename_y0, [to_um [$box yMax]] + $design(macro_halo)) - max($core_y0, [to_um [$box yMin]] - $design(macro_halo))}]
    if {$width > 0 && $height > 0} {
        set retire_area [expr {$retire_area - $width * $height}]
    }
}
lassign $channel(0) channel_x0 channel_y0 channel_x1
set retire_area [expr {$retire_area - ($channel_x1 - $channel_x0 - 2 * $design(macro_halo)) * ($rename_y0 - $channel_y0)}]
fence retire $core_x0 $core_y0 $operand_x0 $rename_y0 [concat u_commit_map.* $west_allocator_patterns] $retire_area 0.60

# Fence the allocators of banks 2 and 3 and the AXI4-Lite side into the east end
# Ports 2 and 3 enter east of the macro row. Left free, these allocators went
# west after the retire stage, and their write data crossed the row twice (run
# P9). The placer takes the area of every fixed cell in the core off each fence
# (about 910 um2 here), so a fence of the two allocators under half the row's
# height alone diverged once the row moved east (GPL-0305). The fence takes the
# east end up to the map, with the registers and counters behind the AXI4-Lite
# port, which sit there anyway.
set east_x0 $operand_x1
set east_y1 $operand_y1
set east_area [expr {($core_x1 - $east_x0) * ($east_y1 - $core_y0)}]
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    set width [expr {min($core_x1, [to_um [$box xMax]] + $design(macro_halo)) - max($east_x0, [to_um [$box xMin]] - $design(macro_halo))}]
    if {$width > 0} {
        set east_area [expr {$east_area - $width * ($macro_height + 2 * $design(macro_halo))}]
    }
}
fence allocators $east_x0 $core_y0 $core_x1 $east_y1 {gen_alloc??2??.* gen_alloc??3??.* u_axi_regs.* u_event_counters.*} \
    $east_area 0.55

# Place one cell at the free site nearest to a point and hold it there
proc place_beside {pattern x y} {
    set insts [find_insts $pattern]
    if {[llength $insts] != 1} {
        error "floorplan: [llength $insts] instances match $pattern"
    }
    set inst [lindex $insts 0]
    place_free $inst $x $y
    puts [format "floorplan: %s placed at %.3f %.3f um" [$inst getName] [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]]]
}

# Place the reset capture registers beside their pins
# The capture flops sit inside the endcaps and clear of the first taps.
set pin_y [expr {($core_y0 + $core_y1) / 2.0}]
place_beside {*rst_n_capture*} [expr {$core_x0 + 1.08}] $pin_y
place_beside {*aresetn_capture*} [expr {$core_x1 - 2.7}] $pin_y

# List the ports of one interface
proc ports {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "floorplan: no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# List the writeback and issue ports of some lanes
proc lane_ports {ports slots} {
    set names {}
    foreach port $ports {
        foreach {field width} {wb_valid 1 wb_tag 8 wb_seq 8 wb_data 64 wb_grant 1 wb_refuse 1 wb_reg 7 wb_bank_empty 1} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$field\[[expr {$port * $width + $bit}]\]"
            }
        }
    }
    foreach slot $slots {
        foreach {field width} {iss_valid 1 iss_tag 8} {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$field\[[expr {$slot * $width + $bit}]\]"
            }
        }
    }
    return $names
}

# Place the north pins
# Decode and renamed micro-ops sit at the west of the north edge, above the rename
# stage, and the clock enters at the centre.
set north_west [concat [ports dec_*] [ports ren_*]]
set_io_pin_constraint -region top:[format %.2f $core_x0]-[format %.2f [expr {$core_x0 + 56.0}]] -pin_names $north_west
place_pin -pin_name clk -layer M5 -location [list [snap [expr {$die_x1 / 2.0}] 0.048] $die_y1] -pin_size {0.024 0.24} -force_to_die_boundary

# Place the south pins
# Operand bits lie in slices under the macro row, bit i of all eight slots
# together, with valid and replay at the west end of the slice order.
set operand_order {}
for {set slot 0} {$slot < 8} {incr slot} {
    lappend operand_order "opr_valid\[$slot\]" "opr_replay\[$slot\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
    for {set slot 0} {$slot < 8} {incr slot} {
        lappend operand_order "opr_data\[[expr {$slot * 64 + $bit}]\]"
    }
}
if {[llength $operand_order] != [llength [ports opr_*]]} {
    error "floorplan: operand pin order misses ports"
}
set_io_pin_constraint -region bottom:[format %.2f $row_x0]-[format %.2f $row_x1] -pin_names $operand_order -group -order
set_io_pin_constraint -region bottom:[format %.2f $core_x0]-[format %.2f [expr {$row_x0 - 1.0}]] -pin_names [lane_ports {0 1} {0 1 2 3}]
set_io_pin_constraint -region bottom:[format %.2f [expr {$row_x1 + 1.0}]]-[format %.2f $core_x1] -pin_names [lane_ports {2 3} {4 5 6 7}]

# Place the west and east pins
# Each reset pin sits level with its capture register.
set reset_y [snap $pin_y 0.048]
place_pin -pin_name rst_n -layer M4 -location [list 0 $reset_y] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name aresetn -layer M4 -location [list $die_x1 $reset_y] -pin_size {0.24 0.024} -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [ports ret_*]
set_io_pin_constraint -region right:* -pin_names [concat [ports axi_*] aclk [ports scan_*]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
