# Rename unit clock tree settings

# Tree cells and wire estimate
set clock(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock(root_buffer) BUFx12f_ASAP7_75t_L
set clock(wire_layer) M5

# Macro clock advance
# The register file macros take their clock about 30 ps ahead of the register
# leaves at FF, so that the 50 ps hold of their inputs is met by skew rather
# than by buffer chains.
set clock(macro_advance_ps) 30
set clock(macro_pins) {rclk wclk}
