# Rename unit: limits from the block specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells, so the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro is taken at 3 mW for static drop
[power]
macro_mw.fakeregfile_64x64 = 3.0

# Core clock, 800 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

# AXI4-Lite clock, divided by two and synchronous
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.037]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Decode in and its ready, north edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Renamed micro-ops out and their ready, north edge
[[timing.port]]
name = "ren_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Issue tags in, south edge
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# Operands out, south edge
[[timing.port]]
name = "opr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# Writeback in and its answer, south edge
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.625]

# Retire in, west edge
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Core reset, synchronous to clk
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# AXI4-Lite and its reset, on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 1.25]

# Every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput from the testbench workload
[[goal]]
figure = "bench_rename_gps"
min = 3.2

[[goal]]
figure = "bench_reads_per_cycle"
min = 8.0

[[goal]]
figure = "bench_allocations_per_cycle"
min = 4.0

# Outline fixed at RTL freeze: 52% starting utilization at 4:1 gives a core of
# 242.838 x 60.750 um and a die of 245.430 x 62.910 um (15,440.0 um2); the
# bound allows for rounding of the product only
[[goal]]
figure = "die_area_um2"
max = 15441.0
