# Database with too many SLVT cells

read_db $::env(CHECK_GOOD_ODB)
set block [ord::get_db_block]

# Swap two of every five logic cells to their SLVT twin
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
        continue
    }
    if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 5 >= 2} {
        continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "vt_share_slvt: swapped $swapped cells to SLVT"

write_db $::env(CHECK_BAD_ODB)
