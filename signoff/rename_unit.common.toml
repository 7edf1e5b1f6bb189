# Rename unit sign-off settings shared by every configuration of the block
# What follows the design and its constraints (modes, macros, scan, power,
# listed exceptions and the block's own hold goal) stands here once, and
# each configuration adds its files and what it freezes:
# signoff/rename_unit.toml for the flow's own build, and
# signoff/rename_unit_spare_eco.toml for the trial of the spare-cell ECO.
design = "design.json"

# aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["aclk", "clk"]]

[[mode]]
name = "func"
sdc = ["constraints/rename_unit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rename_unit_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan flops and chains are added by the flow after floorplanning
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplanning and chains are stitched after global placement"

# Activity for power from the sustained workload
[power]
workload = "test=workload"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "wb_reg[5]", "wb_reg[6]", "wb_reg[13]", "wb_reg[19]"]
reason = "responses are OKAY or SLVERR only, and port p grants only in bank p, so the bank bits that are 0 in p stay 0"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are 32-bit words with address bits 1:0 ignored, protection is ignored, and only RESERVE reads a strobe, bit 0"

# Hold margin at FF for the block alone
# Flat timing of a block inside a larger design has read hold 4 to 6 ps worse
# than the block alone, so the block keeps 6 ps at FF in both modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
