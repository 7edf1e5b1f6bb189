# Floorplan with broken rules

# Read the good database
read_db $::env(CHECK_GOOD_ODB)
set block [ord::get_db_block]

# Turn one mirrored copy the wrong way
foreach inst [$block getInsts] {
    if {[string match {*gen_bank?1?.gen_copy?0?.u_bank_sram.u_macro} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# Move a decode pin to the south edge
set bterm [$block findBTerm dec_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] 0 [expr {$x + 12}] 240

# Break one scan chain
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
[$flop findITerm SI] disconnect

# Route one signal net on M8
set net [[$flop findITerm D] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 0 0
$encoder addPoint 1000 0
$encoder end

write_db $::env(CHECK_BAD_ODB)
