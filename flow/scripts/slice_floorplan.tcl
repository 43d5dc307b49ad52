# Slice floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Find the entry macros in the order of the line bits they hold
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  utl::error FLW 901 "expected 8 entry macros, found [llength $macros]"
}

# Place four columns of two beside the spine edge, pins facing it
# Column 0 stands nearest the edge, behind a band for the port registers. Each column's pin
# side faces a channel that keeps room for the hold buffers on the macro inputs.
set port_band 14.0
set pin_channel 8.0
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

# Put the macro pins on M4 tracks
set track_m4 0.048
set pin_offset [expr {0.012 - 0.096}]
# Keep 0.24 um between the rows, since the macros' edge rails on M4 otherwise stand 32 nm
# apart once the macro grid ties them, which breaks M4 spacing.
set row_gap 0.24
set row_pitch [expr {$track_m4 * ceil(($macro_height + $row_gap) / $track_m4)}]
set bottom [expr {$pin_offset + $track_m4 * floor(($core_middle - $macro_height - $pin_offset) / $track_m4)}]
foreach name $macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set pin_x [expr {$core_right - $port_band - $column * ($macro_width + $pin_channel)}]
  set x [expr {$pin_x - $macro_width}]
  set y [expr {$bottom + $row * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Keep logic out of the pin channels, leaving them to buffers
foreach column {1 2 3} {
  set left [expr {$core_right - $port_band - $column * ($macro_width + $pin_channel) + $halo}]
  set right [expr {$left + $pin_channel - 2 * $halo}]
  set top [expr {$bottom + 2 * $row_pitch}]
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

source [file join [file dirname [info script]] slice_pins.tcl]
