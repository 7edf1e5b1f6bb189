# Rename unit sign-off configuration
include = "signoff/rename_unit.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
