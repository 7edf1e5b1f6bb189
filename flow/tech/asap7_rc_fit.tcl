# Unit RC fitted to OpenRCX extraction by scripts/fit_rc.tcl (generated, run P17)
# 24382 routed nets of rename_unit. M1, M8, M9 keep the set-up values.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 0.029709 -capacitance 0.16538
set_layer_rc -layer M3 -resistance 0.031271 -capacitance 0.17339
set_layer_rc -layer M4 -resistance 0.018012 -capacitance 0.2294
set_layer_rc -layer M5 -resistance 0.018956 -capacitance 0.16154
set_layer_rc -layer M6 -resistance 0.011868 -capacitance 0.22212
set_layer_rc -layer M7 -resistance 0.012497 -capacitance 0.17856
set_layer_rc -layer M8 -resistance 0.00844656 -capacitance 0.2352
set_layer_rc -layer M9 -resistance 0.00889465 -capacitance 0.2358
