# Slice outline

source [file join [file dirname [info script]] slice_straps.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Count the signal pins of the spine edge
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pin_count
  }
}

# Size the edge for pins and M6 straps at 75% of the two-track slots
# A strap pair with its wide-wire spacing takes whole slots out of every strap pitch.
set pitch_m4 [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set pitch_m6 [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set wide_spacing 0.072
set strap_span [expr {2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing] + 2 * $wide_spacing + $pitch_m6 / 2}]
set strap_slots [expr {int(ceil($strap_span / (2 * $pitch_m6)))}]
set edge_fill 0.75
set row_height 0.27
set site_width 0.054
set margin 0.54
for {set rows 1} {1} {incr rows} {
  set core_height [expr {$rows * $row_height}]
  set slots [expr {floor($core_height / (2 * $pitch_m4)) + floor($core_height / (2 * $pitch_m6))}]
  set taken [expr {$pin_count + $strap_slots * ceil($core_height / [dict get $strap_m6 pitch])}]
  if {$taken <= $edge_fill * $slots} {
    break
  }
}

# Sum cell and macro area, taking each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the width at the utilization target, taps included
set utilization 0.62
set tap_area [expr {0.108 * $row_height}]
set tap_pitch 25.0
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set taps [expr {$rows * (ceil($core_width / $tap_pitch) + 2)}]
set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $core_height}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# Hold the outline at its size at RTL freeze
# The frozen RTL and synthesis script give the derived figures above, and the specification
# fixes utilization at that point, so the outline stays put whatever a later netlist gives. A
# derived size that differs is reported, and the floorplan check judges the utilization.
set frozen_rows 410
set frozen_sites 2375
if {$rows != $frozen_rows || $sites != $frozen_sites} {
  utl::warn FLW 931 [format "derived outline of %d rows and %d sites differs from the frozen %d rows and %d sites" \
    $rows $sites $frozen_rows $frozen_sites]
}
set derived_width $core_width
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$frozen_sites * $site_width}]
set utilization_frozen [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "slice outline: %d pins, %d flops, cells %.1f um2, macros %.1f um2" $pin_count $flop_count $cell_area $macro_area]
puts [format "slice outline: derived core width %.3f um, frozen %d rows, core %.3f x %.3f um, die %s" \
  $derived_width $rows $core_width $core_height $::env(DIE_AREA)]
puts [format "slice outline: utilization %.2f%% at the frozen outline" [expr {100 * $utilization_frozen}]]
