# Top clock trunk and slice branches

# Find an instance's box centre in um
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Place a cell with its lower left corner near a point in um
proc place_near {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Add a buffer from one net to a new net
proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $name
  return $net
}

# Move the slice clock gates to the slice pins and take them off the clock for the tree
# The tree builder balances the slice branches only coarsely, so it builds the top's own tree
# alone, and the gates are fed from the trunk after it.
proc detach_slice_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::slice_gates {}

  # Find the slices and the gate that drives each slice's clock pin
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wdb_slice"} {
      lappend slices [$inst getName]
    }
  }
  foreach name [lsort $slices] {
    set inst [$block findInst $name]
    set pin [$inst findITerm core_clk]
    set gate NULL
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      utl::error FLW 950 "no clock gate drives $name/core_clk"
    }
    lassign [instance_centre $inst] slice_x
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [expr {$pin_x > $slice_x ? "east" : "west"}]

    # Put the gate in the spine beside the pin
    set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
    place_near $gate [expr {$side eq "east" ? $pin_x + 1.0 : $pin_x - 1.0 - $width}] [expr {$pin_y - 0.5}]
    set clock [$gate findITerm CLK]
    dict set ::slice_gates $name [list [$gate getName] $pin_x $pin_y [[$clock getNet] getName]]
    $clock disconnect
  }
  detailed_placement
  puts "clock trunk: [dict size $::slice_gates] slice clock gates beside the slice pins, off the clock for the tree"
}

# Build the trunk up the spine to the slice gates, beside a tap for the top's own tree
# The trunk runs from the south core_clk pin up the spine's middle: a root buffer at the pin,
# one buffer at the height of each slice row's clock pins, which feeds the two gates of that
# row, and one at the middle of the die between the rows. The tree that the builder made
# hangs from a tap buffer at the pin, which also takes any delay that the top's registers need.
proc build_clock_trunk {trunk_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::trunk_cells {}

  # Find the spine between the slice pins
  set pins_x [lmap entry [dict values $::slice_gates] {lindex $entry 1}]
  set middle [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

  # Hang the built tree from the tap
  set port_net [$block findNet [lindex [dict values $::slice_gates] 0 3]]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  set ::clock_tap_net [add_clock_buffer $trunk_master clock_tap $port_net [expr {$middle + 2.0}] 3.0]
  foreach iterm $loads {
    $iterm connect $::clock_tap_net
  }

  # Chain the trunk buffers up the spine and feed each row's gates
  set rows {}
  dict for {name entry} $::slice_gates {
    dict lappend rows [format %.3f [lindex $entry 2]] [lindex $entry 0]
  }
  set net [add_clock_buffer $trunk_master clock_trunk_root $port_net [expr {$middle - 2.0}] 3.0]
  set index 0
  set passed_middle 0
  foreach height [lsort -real [dict keys $rows]] {
    if {!$passed_middle && $height > $die_middle} {
      set net [add_clock_buffer $trunk_master clock_trunk_middle $net $middle $die_middle]
      set passed_middle 1
    }
    set net [add_clock_buffer $trunk_master clock_trunk_row$index $net $middle $height]
    foreach gate_name [dict get $rows $height] {
      [[$block findInst $gate_name] findITerm CLK] connect $net
    }
    incr index
  }
  detailed_placement
  puts [format "clock trunk: %d trunk buffers up the spine at x %.2f um, the top's tree on %s" \
    [llength $::trunk_cells] $middle [$::clock_tap_net getName]]
}

# Mid-point clock arrival at a pin, at one corner
proc clock_arrival {pin_name corner} {
  with_output_to_variable report {report_arrival -scene $corner [get_pins [string map {[ \\[ ] \\]} $pin_name]]}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    utl::error FLW 951 "no clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

# Measure each slice pin's error at every corner, in ps
# The error is the top registers' mean arrival less the slice's insertion and the pin's arrival:
# positive where the pin comes too early, so that the branch wants a pad.
proc slice_clock_errors {insertion} {
  estimate_parasitics -placement
  set errors [dict create]
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival core_clk $corner]
    dict for {name entry} $::slice_gates {
      dict set errors $name $corner [expr {$mean - [dict get $insertion $corner] - [clock_arrival $name/core_clk $corner]}]
    }
  }
  return $errors
}

# Find a slice's largest error in size over the corners
proc slice_worst_error {errors name} {
  return [tcl::mathfunc::max {*}[lmap error [dict values [dict get $errors $name]] {expr {abs($error)}}]]
}

# Find one slice's largest error in size, with the slice named first
proc slice_worst_error_of {name errors} {
  return [slice_worst_error $errors $name]
}

# Find the largest error in size over every slice and corner
proc worst_error {errors} {
  return [tcl::mathfunc::max {*}[lmap name [dict keys $errors] {slice_worst_error $errors $name}]]
}

# Take a buffer out of the clock again, joining its input net to its loads
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $name]
}

# Find the pad or tap delay buffer that drives a clock pin, or NULL
proc driving_pad {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![regexp {_clock_pad[0-9]+$|^clock_tap_delay[0-9]+$} [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Give a pad the master that makes a measure of the errors smallest
proc choose_pad_master {pad masters insertion measure} {
  set best_master [[$pad getMaster] getName]
  set best [{*}$measure [slice_clock_errors $insertion]]
  foreach master $masters {
    if {$master eq [[$pad getMaster] getName]} {
      continue
    }
    $pad swapMaster [[ord::get_db] findMaster $master]
    set figure [{*}$measure [slice_clock_errors $insertion]]
    if {$figure < $best - 0.05} {
      set best $figure
      set best_master $master
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best_master]
  return $best_master
}

# Pad each slice branch so that its clock pin leads the top's registers by the slice's
# insertion delay at both corners
# The insertion is the mean clock arrival at the slice's registers, which the routed slice's
# timing view of each corner records beside it. A branch more than the early limit out at
# either corner gets pads while they make its worse corner better, and a branch whose pin comes
# later than the late limit at either corner delays the tap of the top's tree instead, which
# moves every top register and no slice. The last tap delay and the last pad of each branch
# then take the master of WDB_CLOCK_TRIM_MASTERS that leaves the smallest error. Pads of weak
# buffers scale between the corners more than the top's tree does, so the slow corner alone
# cannot set a branch.
proc pad_slice_branches {views pad_master early_limit late_limit} {
  set block [ord::get_db_block]
  set insertion [dict create]
  foreach corner $::env(CORNERS) {
    set file [open $views/wdb_slice_$corner.latency]
    dict set insertion $corner [string trim [read $file]]
    close $file
  }

  # Pad coarsely with one master
  set pads 0
  set finished {}
  set errors [slice_clock_errors $insertion]
  for {set round 0} {$round < 60} {incr round} {
    set lowest ""
    set latest ""
    set earliest ""
    dict for {name by_corner} $errors {
      set low [tcl::mathfunc::min {*}[dict values $by_corner]]
      set middle [expr {($low + [tcl::mathfunc::max {*}[dict values $by_corner]]) / 2}]
      if {$lowest eq "" || $low < $lowest} {
        set lowest $low
        set latest $name
      }
      set out [expr {[slice_worst_error $errors $name] > $early_limit}]
      if {$name ni $finished && $out && $middle > 0 && ($earliest eq "" || $middle > $earliest_middle)} {
        set earliest $name
        set earliest_middle $middle
      }
    }

    # Take a pad out of the latest branch, else delay the top's tap, while a slice pin comes
    # later than the limit
    # Without the first step a pad that one corner needs can make the other corner late, and
    # the tap and the pads then grow together until the rounds run out.
    if {$lowest < -$late_limit} {
      set pad [driving_pad [[$block findInst [lindex [dict get $::slice_gates $latest] 0]] findITerm CLK]]
      if {$pad ne "NULL" && [string match *_clock_pad* [$pad getName]]} {
        remove_clock_buffer [$pad getName]
        lappend finished $latest
        set errors [slice_clock_errors $insertion]
        continue
      }
      set tap_buffer [$block findInst clock_tap]
      set input [$tap_buffer findITerm A]
      lassign [instance_centre $tap_buffer] x y
      set net [add_clock_buffer $pad_master clock_tap_delay$pads [$input getNet] [expr {$x - 2.0}] $y]
      $input disconnect
      $input connect $net
      incr pads
      set finished {}
      set errors [slice_clock_errors $insertion]
      continue
    }
    if {$earliest eq ""} {
      break
    }

    # Pad the branch that leads most, and keep the pad only if its worse corner improves
    lassign [dict get $::slice_gates $earliest] gate_name
    set input [[$block findInst $gate_name] findITerm CLK]
    lassign [instance_centre [$block findInst $gate_name]] x y
    set name "[regsub -all {[^A-Za-z0-9_]+} $earliest _]_clock_pad$pads"
    set net [add_clock_buffer $pad_master $name [$input getNet] $x [expr {$y + 0.5}]]
    $input disconnect
    $input connect $net
    set padded [slice_clock_errors $insertion]
    if {[slice_worst_error $padded $earliest] < [slice_worst_error $errors $earliest]} {
      set errors $padded
      incr pads
    } else {
      remove_clock_buffer $name
      lappend finished $earliest
      set errors [slice_clock_errors $insertion]
    }
  }
  detailed_placement

  # Trim the tap delay against every branch, then each branch's last pad against its own error
  set tap_pad [driving_pad [[$block findInst clock_tap] findITerm A]]
  if {$tap_pad ne "NULL"} {
    set master [choose_pad_master $tap_pad $::env(WDB_CLOCK_TRIM_MASTERS) $insertion worst_error]
    puts "slice clocks: tap delay [$tap_pad getName] is $master"
  }
  dict for {name entry} $::slice_gates {
    set pad [driving_pad [[$block findInst [lindex $entry 0]] findITerm CLK]]
    if {$pad eq "NULL"} {
      continue
    }
    set master [choose_pad_master $pad $::env(WDB_CLOCK_TRIM_MASTERS) $insertion [list slice_worst_error_of $name]]
    puts "slice clocks: $name last pad [$pad getName] is $master"
  }
  detailed_placement

  # Hold the gates and the trunk as they stand
  # Repair and its legalizing once moved a slice gate 20 um from its pads after padding, which
  # put about 10 ps on that branch at the slow corner and 3 ps at the fast one.
  set gate_names [lmap entry [dict values $::slice_gates] {lindex $entry 0}]
  set_dont_touch [get_cells [concat $::trunk_cells $gate_names]]
  foreach name [concat $::trunk_cells $gate_names] {
    [$block findInst $name] setPlacementStatus FIRM
  }

  # Report each slice pin's lead against the slice's insertion delay
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival core_clk $corner]
    dict for {name entry} $::slice_gates {
      set lead [expr {$mean - [clock_arrival $name/core_clk $corner]}]
      puts [format "slice clocks: %s corner, %s pin leads the top's registers (mean %.1f ps) by %.1f ps, its insertion %.1f ps, skew %+.1f ps" \
        $corner $name $mean $lead [dict get $insertion $corner] [expr {[dict get $insertion $corner] - $lead}]]
    }
  }
  set kept [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {_clock_pad[0-9]+$|^clock_tap_delay[0-9]+$}]]
  puts [format "slice clocks: %d pad buffers, worst skew over both corners %.1f ps" $kept [worst_error [slice_clock_errors $insertion]]]
}
