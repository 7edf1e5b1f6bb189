# Synthesis

yosys -import
source $::env(TECH_SETUP)
source $::env(DESIGN_CONFIG)
set build $::env(FLOW_BUILD)
file mkdir $build/reports

set macro_libs {}
foreach macro $design(macros) {
    lappend macro_libs $tech(platform)/lib/NLDM/$macro.lib
}

# Read cells and macros as black boxes
read_liberty -lib -overwrite {*}$tech(libs,ss) {*}$macro_libs

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design(top)]
foreach {name value} $design(parameters) {
    lappend slang_args -G $name=$value
}
foreach macro $design(macros) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design(top)

# Map arrays to flops and keep every register
# As memories, the rename stage's two-entry arrays lost their constant-0 lanes
# in opt_mem and their flops were numbered over the remaining bits, and equal
# registers were merged, so the sign-off RTL comparison matched the wrong bits
# (run S2).
yosys proc
memory_collect
memory_map
# Each cell type is a selection argument of its own: given as one argument with
# spaces, the selection matched nothing, and the eleven copies of the clk reset
# register were merged into one.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff} {t:$dffsr}
select -assert-any {a:keep}

# Elaborate each module with fast carry chains
synth -top $design(top) -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name every flop after its register
# Flops are named inside their own module before flattening, so that each keeps
# its instance path as well as its register name.
splitnets
yosys rename -wire {t:$_*DFF*}

# Sort the design
# Without it the wires of a module came in another order in each run, so that
# ABC and the later numbering gave a different netlist, and a different
# layout, from the same RTL.
sort

# Map flops to the first Vt
set dont_use_args {}
foreach pattern $tech(dont_use) {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lsearch -inline -glob $tech(libs,ss) *SEQ_[lindex $tech(vts) 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
sort

# Map logic for delay over every Vt
setundef -zero
set liberty_args {}
foreach lib $tech(libs,ss) {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -D $design(synth_period)
opt_clean -purge
sort

# Flatten
# Each module is mapped on its own and its cells are given public names first,
# so that every cell keeps its instance path for the fences and the reports.
yosys rename -enumerate -pattern _%_
flatten
opt_clean -purge

# Tie constants and separate ports
splitnets
hilomap -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)
insbuf -buf {*}$tech(buffer)
opt_clean -purge

# Check and write
check -assert -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
