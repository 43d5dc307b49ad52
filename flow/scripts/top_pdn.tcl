# Top power grid

source [file join [file dirname [info script]] top_straps.tcl]

# Connect supplies, the slices' and macros' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails in the spine and channels, straps up to the M9 mesh, and M9 supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $strap_m5 $strap_m6 $strap_m7 $strap_m8 $strap_m9] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}

# Join the layers; vias above M6 keep the deck's cut spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tie each slice's M6 supply pins to M7 straps over it at the pins' own pitch
# At the core's M7 pitch the drop into the slices was 12 mV, most of the top's share.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wdb_slice -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid slices -layer M7 -width [dict get $strap_m7_slice width] -spacing [dict get $strap_m7_slice spacing] \
  -pitch [dict get $strap_m7_slice pitch] -offset [dict get $strap_m7_slice offset]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Tie the staging macros' M4 rails up to M8 through dense M5, M6 and M7 straps over them
# At the core pitch one strap pair crosses a macro, which dropped 7.9% at the macros. With
# M5 alone made dense they still dropped 5.5%, through the few M6 and M7 straps beside them.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_stripe -grid staging -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
  -pitch [expr {[dict get $strap_m5 pitch] / 5}] -offset [dict get $strap_m5 offset]
foreach layer {M6 M7} strap [list $strap_m6_staging $strap_m7_staging] {
  add_pdn_stripe -grid staging -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid staging -layers {M7 M8}
