name,figure,value
rename_unit,bench_allocations3_per_cycle,4
rename_unit,bench_allocations_per_cycle,4
rename_unit,bench_reads3_per_cycle,8
rename_unit,bench_reads_per_cycle,8
rename_unit,bench_rename3_gps,3.2
rename_unit,bench_rename_gps,3.2
rename_unit,cell_area_um2,7447.49
rename_unit,core_area_um2,14752.4
rename_unit,die_area_um2,15440
rename_unit,excepted_endpoints,0
rename_unit,exceptions,2
rename_unit,hold_slack_ns,0.009872
rename_unit,period_ns,1.25
rename_unit,power_mw,78.0324
rename_unit,setup_slack_ns,0.000359
rename_unit,synth_cells,45964
rename_unit,timed_endpoints,22304
rename_unit,wire_length_um,526282
