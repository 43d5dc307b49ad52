# Scan chain stitching

set block [ord::get_db_block]
set design [$block getName]

# Chains of each design and clock, by scan port bit
set chain_ports [dict create \
  wdb_slice {core_clk {0 1 2 3 4 5 6 7}} \
  wdb_top {core_clk {32 33 34 35 36 37 38 39} reg_clk {40}}]
if {![dict exists $chain_ports $design]} {
  utl::error FLW 920 "no scan chains are planned for $design"
}

# Follow a clock net through buffers and clock gates to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# Group the scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_ports $design $root]} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend flops $root $inst
}

# Find a port
proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "no port $name"
  }
  return $bterm
}

# Cut each clock's flops into bands of equal count, one a chain, in y order
# Each chain runs away from the scan ports along the lower half of its band and back along
# the upper half, so that both of its ends lie near the port edge.
set die [$block getDieArea]
set ports_x [[[port_term $block "scan_in\[[lindex [dict get $chain_ports $design core_clk] 0]\]"] getBBox] xMin]
set from_west [expr {$ports_x < ([$die xMin] + [$die xMax]) / 2}]
dict for {root chains} [dict get $chain_ports $design] {
  if {![dict exists $flops $root]} {
    utl::error FLW 923 "no scan flops on $root"
  }
  set by_y [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $flops $root]]
  set count [llength $by_y]
  set chain_count [llength $chains]
  foreach bit $chains index [lsearch -all $chains *] {
    set band [lrange $by_y [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] outward {1 0} {
      set sorted [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $part]
      if {$outward != $from_west} {
        set sorted [lreverse $sorted]
      }
      lappend order {*}$sorted
    }

    # End on a flop whose output drives no port, so that no two ports share a net
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set qn [[[lindex $order $last] findITerm QN] getNet]
      if {$qn eq "NULL" || [llength [$qn getBTerms]] == 0} {
        break
      }
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Link scan input, flops and scan output
    set in_term [port_term $block "scan_in\[$bit\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_term connect $net
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set out_term [port_term $block "scan_out\[$bit\]"]
    set old [$out_term getNet]
    $out_term disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads [$old getITerms]
      if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $loads 0] getInst]
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    # Drive the scan output through a buffer of its own, since the last flop's output
    # may also feed logic, and a port must not meet logic directly
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] "scan_out_buffer$bit"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port$bit"]
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net
    puts [format "scan stitch: chain %d on %s, %d flops" $bit $root [llength $order]]
  }
}
global_connect
