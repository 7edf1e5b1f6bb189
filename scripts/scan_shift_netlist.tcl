# Netlist for the scan shift run

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_shift_netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_ODB)"
