# Layout picture

source $::env(TECH_SETUP)
source $::env(DESIGN_CONFIG)
set stage $::env(PICTURE_STAGE)
set build $::env(FLOW_BUILD)
read_db $build/$stage.odb
set block [ord::get_db_block]

# List every placed instance with its group
# Groups follow the instance path, so that the floorplan's regions show.
set groups {
    map u_register_map.*
    rename {u_rename_stage.* u_tag_free_list.*}
    retire u_commit_map.*
    allocators gen_alloc*
    operands u_operand_read.*
    control {u_axi_regs.* u_event_counters.* u_reset_control.*}
}
set boxes $build/$stage.boxes
set channel [open $boxes w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set group other
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set group macro
    } else {
        foreach {label patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $label
                }
            }
        }
    }
    set box [$inst getBBox]
    puts $channel "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel

# Draw it with KLayout
set ::env(PICTURE_BOXES) $boxes
set ::env(PICTURE_PNG) $build/$stage.png
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set ::env(PICTURE_PNG) $build/${stage}_congestion.png
}
exec klayout -zz -r [file join [file dirname [info script]] picture.py] >@ stdout 2>@ stderr
file delete $boxes
