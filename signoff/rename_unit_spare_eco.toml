# Rename unit: trial sign-off of the spare-cell ECO
# The block's own limits, modes, macros, scan, power, listed exceptions and
# hold goal, from the files that signoff/rename_unit.toml includes; only the
# files judged and what is frozen differ. The change is scripts/spare_eco.tcl
# (make spare-eco, then make spare-eco-signoff).
include = ["signoff/rename_unit.limits.toml", "signoff/rename_unit.common.toml"]

# The final database that the ECO starts from, and the folder of its result.
# The development base of tests/cases/spare_eco_base.tcl is judged with
# -D base=build/spare_eco_dev/base -D eco=build/spare_eco_dev/eco
# (make spare-eco-dev).
[vars]
base = "build/flow"
eco = "build/spare_eco"

[files]
synth = "build/flow/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# A metal-only change
# The result is compared with the signed-off final database that the ECO
# starts from: spare gates that stand placed and filled in it take the
# change, so every cell, filler and port stays where it was, and the logic
# differs by an inverter pair at most.
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "logic", "pins", "pin_order", "outline"]
reason = "a spare-cell ECO reconnects placed spare gates in metal and vias only, with the base layers of the signed-off final database unchanged, and keeps the logic by an inverter pair"
