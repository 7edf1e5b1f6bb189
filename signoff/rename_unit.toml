# Rename unit sign-off configuration
# The limits are the specification's; the modes, macros, scan, power, listed
# exceptions and the hold goal are shared with the block's other
# configurations through signoff/rename_unit.common.toml.
include = ["signoff/rename_unit.limits.toml", "signoff/rename_unit.common.toml"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# The ECO stage may change only what an ECO may
# The final database is compared with the routed database that the ECO stage
# starts from: the stage adds hold buffers and swaps cells to another Vt, and
# it moves no cell that routing placed, changes no pin and no clock tree cell.
# The start is the routed database with its spare tie nets renamed as the
# final stage renames them (scripts/rename_spare_nets.tcl), since a tie net
# named as its tie cell cannot be read as a netlist.
[frozen]
start = "build/flow/routed_named.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO stage after detailed routing repairs by buffers and Vt swaps only"
