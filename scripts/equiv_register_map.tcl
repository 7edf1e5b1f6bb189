# Map restructuring equivalence

yosys -import
set started [clock milliseconds]
set root [file dirname [file dirname [file normalize [info script]]]]
set tags [expr {[info exists ::env(NUM_TAGS)] ? $::env(NUM_TAGS) : 128}]
set rtl [expr {[info exists ::env(EQUIV_RTL)] ? $::env(EQUIV_RTL) : "$root/rtl"}]
set build [expr {[info exists ::env(EQUIV_BUILD)] ? $::env(EQUIV_BUILD) : "$root/build/equiv_map/$tags"}]
file mkdir $build
puts "equiv_register_map: NUM_TAGS $tags, sliced map from $rtl"

# Take the frozen map from its commit
# Its module is renamed so that both maps can be elaborated side by side.
set frozen_commit 7443591
set frozen [exec git -C $root show $frozen_commit:rtl/register_map.sv]
if {[regsub {\nmodule register_map } $frozen "\nmodule register_map_frozen " frozen] != 1} {
    error "equiv_register_map: no module register_map in $frozen_commit:rtl/register_map.sv"
}
set handle [open $build/register_map_frozen.sv w]
puts $handle $frozen
close $handle

# Model the clock gate cell
# The cell is modelled by its function, a latch open while CLK is low and an AND
# gate, so that formalff -declockgate can turn each gated flop into a flop with
# a clock enable on clk. A black box would hide the gates from the proof,
# because the solver updates every flop on every step whatever its clock.
set handle [open $build/icg_model.sv w]
puts $handle {module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule}
close $handle

# Read both maps
puts "equiv_register_map: reading the frozen map of $frozen_commit and the sliced map"
read_slang --keep-hierarchy --top register_map_frozen --top register_map -G NUM_TAGS=$tags \
    $build/register_map_frozen.sv $rtl/register_map.sv $rtl/map_slice.sv \
    $root/rtl/clock_gate.sv $build/icg_model.sv

# Clean the latch model
# The latch process leaves an undefined mux input for the closed phase. It is
# removed so that the latch takes ENA | SE directly and no X reaches an enable.
opt_expr -mux_undef ICGx1_ASAP7_75t_R*
opt_clean ICGx1_ASAP7_75t_R*
select -assert-none {ICGx1_ASAP7_75t_R*/t:$mux}

# Flatten both maps
# The top attribute is cleared first, or flatten drops the map that is not top.
setattr -mod -unset top register_map register_map_frozen
flatten
delete {ICGx1_ASAP7_75t_R$*} {clock_gate$*} {map_slice$*}
opt_clean

# Turn gated clocks into clock enables
formalff -declockgate
opt_clean

# Check that every flop is clocked by clk
select -assert-none t:*dff* t:*dlatch* %u w:clk {%co1:+[CLK]} %d

# Unmap clock enables into muxes
# equiv_simple follows only plain flops back to the previous cycle.
dffunmap

# Name the sliced map's registers after the frozen map's
yosys cd register_map
for {set tag 0} {$tag < $tags} {incr tag} {
    set slice [expr {$tag / 16}]
    set entry [expr {$tag % 16}]
    foreach register {valid register_id} {
        yosys rename "gen_slice\[$slice\].u_slice.gen_entry\[$entry\].$register" "gen_entry\[$tag\].$register"
    }
}
yosys cd

# Match every register and output bit
equiv_make register_map_frozen register_map equiv
select -assert-count [expr {8 * $tags}] w:gen_entry* %ci1 {t:$equiv} %i
select -assert-count 64 w:read_found w:read_reg %u %ci1 {t:$equiv} %i

# Prove each bit from matched state one cycle earlier
# With every register matched, equiv_simple -seq 2 is the induction step taken
# bit by bit. equiv_induct adds nothing here and takes about 16 minutes at 128
# tags, because it solves the whole map at once.
puts "equiv_register_map: proving [expr {8 * $tags}] register bits and 64 output bits"
equiv_simple -seq 2
tee -q -o $build/equiv_status.txt equiv_status

# Report the result
set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
set unproven {}
set handle [open $build/equiv_status.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {Unproven \$equiv \S+ \\(\S+)_gold} $line -> name] && $name ni $unproven} {
        lappend unproven $name
    }
}
close $handle
if {[llength $unproven] > 0} {
    puts "equiv_register_map: FAIL NUM_TAGS $tags after $seconds s, unproven [join $unproven { }]"
}
equiv_status -assert
puts "equiv_register_map: PASS NUM_TAGS $tags, frozen and sliced maps equivalent, $seconds s"
