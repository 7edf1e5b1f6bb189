`verilator_config
// AXI4-Lite protection is accepted and ignored by the interface
lint_off -rule UNUSEDSIGNAL -file "*/rename_unit.sv" -match "*axi_awprot*"
lint_off -rule UNUSEDSIGNAL -file "*/rename_unit.sv" -match "*axi_arprot*"
// Scan chains are stitched by the flow, so scan_in has no RTL load
lint_off -rule UNUSEDSIGNAL -file "*/rename_unit.sv" -match "*scan_in*"
// Registers are 32-bit words, so byte address bits 1:0 are ignored
lint_off -rule UNUSEDSIGNAL -file "*/axi_regs.sv" -match "*axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*/axi_regs.sv" -match "*axi_araddr*"
// Only byte 0 holds a writable field
lint_off -rule UNUSEDSIGNAL -file "*/axi_regs.sv" -match "*axi_wstrb*"
