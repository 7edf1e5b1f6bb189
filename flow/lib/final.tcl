# Final stage: fill, extraction, reports and GDS

set lib_dir [file dirname [info script]]
source $lib_dir/flow.tcl
source $lib_dir/report.tcl
source $lib_dir/endpoints.tcl
stage_begin final
load_stage eco

# Rename the spare tie nets
# A net named as its tie cell (spare_cNN_tie) stops Yosys reading the netlist
# and makes OpenSTA take the net's SPEF nodes for the cell's pins, so each one
# leaves the final database as spare_cNN_lo.
foreach net [[block] getNets] {
    if {[regexp {^spare_(c[0-9]+)_tie$} [$net getName] -> cluster]} {
        $net rename spare_${cluster}_lo
    }
}

# Fill the rows
# The placer fills a gap only with fillers of the Vt of the cells beside it,
# so the fillers of the set-up are taken in every Vt of the library.
set fill_cells {}
foreach cell $tech(fill_cells) {
    if {![regexp {^(.*_ASAP7_75t_)R$} $cell -> base]} {
        error "final: fill cell $cell is not an RVT cell"
    }
    foreach tag {L R SL} {
        lappend fill_cells $base$tag
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Write the views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $flow(build)/final.v
write_def $flow(build)/final.def

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $flow(build)/final.spef
foreach corner $design(corners) {
    read_spef -corner $corner $flow(build)/final.spef
}
set ::clock_tree_built 1
read_sdc $design(sdc)
set_propagated_clock [all_clocks]

# Report on extracted parasitics
report_stage final extracted
write_endpoint_slacks $flow(reports)/final.endpoints
stage_end

# Stream the GDS
set ::env(STREAM_DESIGN) $design(top)
set ::env(STREAM_DEF) $flow(build)/final.def
set ::env(STREAM_GDS) $flow(build)/final.gds
set ::env(STREAM_LYT) $tech(platform)/KLayout/asap7.lyt
set ::env(STREAM_LEFS) [concat $tech(tech_lef) $tech(cell_lefs) [macro_views lef]]
set ::env(STREAM_CELL_GDS) [glob $tech(platform)/gds/asap7sc7p5t_28_*_220121a.gds]
set ::env(STREAM_ALLOW_EMPTY) {^fakeregfile_64x64$}
exec klayout -zz -r [file join $lib_dir stream.py] >@ stdout 2>@ stderr
