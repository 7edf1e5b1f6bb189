# Rename unit implementation constraints

source [file join [file dirname [info script]] rename_unit_func.sdc]

# Scan enable
# Free scan_en so that repair times every chain hop, those behind clock gates too.
unset_case_analysis [get_ports scan_en]
# Shift mode times scan_en at the 10 ns shift period, so here its paths get
# the same 10 ns and do not compete with functional paths in repair. The
# shift-mode SDC times these paths at sign-off with no exception, which
# bounds this one.
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks aclk]
set_multicycle_path -hold -end 3 -from [get_ports scan_en] -to [get_clocks aclk]
