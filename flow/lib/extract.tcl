# Parasitic extraction of a saved database

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
read_db $::env(EXTRACT_ODB)

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
