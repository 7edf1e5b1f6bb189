# Rename unit implementation constraints

source [file join [file dirname [info script]] rename_unit_func.sdc]

# Scan enable
# Free scan_en so that repair times every chain hop, those behind clock gates too.
unset_case_analysis [get_ports scan_en]
# scan_en changes only between shift and capture, so its paths get one 10 ns
# shift period here and do not compete with functional paths in repair. Both
# sign-off modes hold scan_en constant, so sign-off times none of these paths,
# and the integrator times scan_en as a signal of the shift period.
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks aclk]
set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks aclk]
