# Power grid

proc add_straps {grid layer setting} {
    lassign $setting width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

proc build_power_grid {} {
    global design

    # Connect every supply pin
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Build the core grid up to the M9 supply pins
    # M6 and M8 both run horizontally, so M7 straps carry the current between them.
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_straps core M5 $design(strap_m5)
    add_straps core M6 $design(strap_m6)
    add_straps core M7 $design(strap_m7)
    add_straps core M8 $design(strap_m8)
    add_straps core M9 $design(strap_m9)
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Space the V6 cuts apart, since the default arrays break the cut spacing rule.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $design(cut_pitch_m6_m7)
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $design(cut_pitch_m8_m9)

    # Build a grid over each macro's M4 supply pins
    set halo $design(macro_halo)
    define_pdn_grid -name macros -macro -cells $design(macros) -voltage_domains CORE -halo [list $halo $halo $halo $halo]
    add_straps macros M5 $design(macro_strap_m5)
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    pdngen
}
