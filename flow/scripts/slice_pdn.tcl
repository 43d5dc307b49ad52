# Slice power grid

source [file join [file dirname [info script]] slice_straps.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the M6 straps as supply pins
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} strap [list $strap_m5 $strap_m6] {
  add_pdn_stripe -grid slice -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Tie the macros' M4 rails to dense M5 straps over them
# At the core pitch one or two strap pairs cross a macro, and their few vias carry the
# macro's whole 2 mW.
define_pdn_grid -name entry_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid entry_macros -layer M5 -width [dict get $strap_m5_macro width] \
  -spacing [dict get $strap_m5_macro spacing] -pitch [dict get $strap_m5_macro pitch] -offset [dict get $strap_m5_macro offset]
add_pdn_connect -grid entry_macros -layers {M4 M5}
add_pdn_connect -grid entry_macros -layers {M5 M6}
