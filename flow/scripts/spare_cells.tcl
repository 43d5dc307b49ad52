# Spare cells

# The flow sources hooks inside a procedure, so the tables that the procedures below read are
# declared global
global dbu rows cluster_width
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]

# Cluster contents, the same at both levels
# Every gate input is tied to the cluster's own tie-low cell, and the tie-high cell's output
# stays open for an ECO that needs a constant one. Flops are left out: a spare flop needs the
# tree builder's clock, which it refuses on a dont_touch cell, and it would sit outside the
# scan chains.
set cluster_cells {
  tie_lo TIELOx1
  tie_hi TIEHIx1
  inv0 INVx1 inv1 INVx1
  nand0 NAND2x1 nand1 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1
  aoi0 AOI21x1
  oai0 OAI21x1
  xor0 XOR2x1
  buf0 BUFx2
  buf1 BUFx4
}
set flavour $::env(WDB_SPARE_FLAVOUR)
set pitch [expr {round($::env(WDB_SPARE_PITCH) * $dbu)}]
set focus_modules $::env(WDB_SPARE_FOCUS)

# Find the masters and the cluster's width
# The cells stand one site apart. With every other wire held in a metal-only ECO, two abutted
# spares left the router no way into both pins of one of them (run 046).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach {role cell} $cluster_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no master ${cell}_ASAP7_75t_$flavour"
  }
  dict set masters $role $master
  incr cluster_width [expr {[$master getWidth] + $site_width}]
}

# Find the free stretches of each row, outside fixed cells, blocks and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1} {
      lappend taken [list $x0 $x1]
    }
  }
  set free {}
  set left [$box xMin]
  foreach stretch [lsort -integer -index 0 $taken] {
    lassign $stretch x0 x1
    if {$x0 > $left} {
      lappend free [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$box xMax]} {
    lappend free [list $left [$box xMax]]
  }
  lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0] $free]
}

# Find the free row position nearest to a point, within six microns
# The cluster stands in one row, on the row's sites.
proc free_place {x y} {
  set radius [expr {round(6.0 * $::dbu)}]
  set best {}
  set best_distance -1
  foreach row $::rows index [lsearch -all $::rows *] {
    lassign $row row_y orient site origin free
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $radius} {
      continue
    }
    set ideal [expr {$x - $::cluster_width / 2}]
    foreach stretch $free {
      lassign $stretch x0 x1
      set first [expr {$origin + $site * int(ceil(double($x0 - $origin) / $site))}]
      set last [expr {$origin + $site * int(floor(double($x1 - $::cluster_width - $origin) / $site))}]
      if {$last < $first} {
        continue
      }
      set left [expr {$origin + $site * round(double($ideal - $origin) / $site)}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {$dy + abs($left - $ideal)}]
      if {$distance <= $radius && ($best_distance < 0 || $distance < $best_distance)} {
        set best [list $left $row_y $orient $index]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Take a placed cluster's stretch out of its row
proc take_place {index left right} {
  set row [lindex $::rows $index]
  set free {}
  foreach stretch [lindex $row 4] {
    lassign $stretch x0 x1
    if {$right <= $x0 || $x1 <= $left} {
      lappend free $stretch
      continue
    }
    if {$x0 < $left} {
      lappend free [list $x0 $left]
    }
    if {$right < $x1} {
      lappend free [list $right $x1]
    }
  }
  lset ::rows $index 4 $free
}

# Lay the regular grid over the core, then a grid of half the pitch over the middle of each
# focus module's cells
set core [$block getCoreArea]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y grid]
  }
}
set half [expr {$pitch / 2}]
foreach module $focus_modules {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 941 "no cells of the focus module $module"
  }

  # Take the box of the middle half of the cells in each direction, so that a module that
  # spreads along the spine doesn't cover the whole die
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 4}]
  set high [expr {[llength $xs] * 3 / 4}]
  lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] x0 y0 x1 y1

  # Widen a box to at least one pitch each way, so that a small module gets four clusters
  foreach {low_name high_name} {x0 x1 y0 y1} {
    set span [expr {[set $high_name] - [set $low_name]}]
    if {$span < $pitch} {
      set $low_name [expr {[set $low_name] - ($pitch - $span) / 2}]
      set $high_name [expr {[set $low_name] + $pitch}]
    }
  }
  puts [format "spare cells: %s has %d cells, middle box %.1f %.1f %.1f %.1f um" $module [llength $xs] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  for {set y [expr {$y0 + $half / 2}]} {$y <= $y1} {incr y $half} {
    for {set x [expr {$x0 + $half / 2}]} {$x <= $x1} {incr x $half} {
      lappend points [list $x $y $module]
    }
  }
}

# Place each cluster, skipping points with no free row nearby
set tie_lo_master [dict get $masters tie_lo]
set placed 0
set sources [dict create]
set skipped 0
set cells 0
foreach point $points {
  lassign $point x y source
  set place [free_place $x $y]
  if {$place eq {}} {
    incr skipped
    continue
  }
  lassign $place left row_y orient row_index
  set cluster "spare_$placed"

  # Make the cells side by side, fixed in place and kept by every repair
  # The tie net's name differs from the tie cell's, since a Verilog netlist can't give a cell
  # and a net one name.
  set tie_net [odb::dbNet_create $block "${cluster}_low"]
  set x $left
  foreach {role cell} $cluster_cells {
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master "${cluster}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr x [expr {[$master getWidth] + $site_width}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {$role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      } elseif {$role ni {tie_lo tie_hi} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    incr cells
  }
  $tie_net setDoNotTouch 1
  take_place $row_index $left $x
  puts [format "spare cells: %s at %.3f %.3f (%s)" $cluster [expr {$left / double($dbu)}] \
    [expr {$row_y / double($dbu)}] $source]
  dict incr sources $source
  incr placed
}
dict for {source count} $sources {
  puts "spare cells: $count clusters from $source"
}
global_connect
puts [format "spare cells: %d clusters, %d cells, %d points without a free row, pitch %.1f um, %s" \
  $placed $cells $skipped [expr {$pitch / double($dbu)}] $design]
