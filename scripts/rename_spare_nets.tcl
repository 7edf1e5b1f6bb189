# Routed database with the spare tie nets renamed

# Rename each spare tie net as the final stage does
# Sign-off's frozen comparison reads the routed database as a netlist, and a
# net named as its tie cell (spare_cNN_tie) stops Yosys reading it. Only the
# names change: every cell, connection and wire stays as routed.
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
    if {[regexp {^spare_(c[0-9]+)_tie$} [$net getName] -> cluster]} {
        $net rename spare_${cluster}_lo
        incr count
    }
}
puts "rename spare nets: renamed $count tie nets"
write_db $::env(RENAME_OUT)
