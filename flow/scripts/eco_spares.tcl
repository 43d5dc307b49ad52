# Functional ECO on spare cells

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set results $::env(RESULTS_DIR)
set prefix $::env(ECO_NET_PREFIX)
set report [open $results/eco_spares.rpt w]

proc note {text} {
  puts "eco spares: $text"
  puts $::report $text
}

proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# Read the plan: each gate's master and the nets on its pins
set gates {}
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[llength $line] < 4 || [lindex $line 0] ne "gate"} {
    error "eco spares: unparsed plan line: $line"
  }
  lassign $line - name master
  set pins {}
  foreach ref [lrange $line 3 end] {
    if {![regexp {^(\w+)=(\w+):(.*)$} $ref - pin kind target]} {
      error "eco spares: unparsed pin $ref of $name"
    }
    lappend pins $pin $kind $target
  }
  lappend gates [list $name $master $pins]
}
close $plan
note "[llength $gates] gates in $::env(ECO_PLAN)"

# Find the register pins that the cone meets
proc register_pin {target} {
  set slash [string last / $target]
  set inst [$::block findInst [string range $target 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco spares: no cell [string range $target 0 [expr {$slash - 1}]] in the base layout"
  }
  set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco spares: no pin $target in the base layout"
  }
  return $iterm
}

# Collect the free spares of each master: every input on its cluster's tie net, output open
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] - cluster] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_low")} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  note "[llength $insts] free spares of $master"
}

# Count a spare in a channel between partitions as farther away than it is: the channel's
# tracks carry the partitions' buses, and nets from a spare there met no free track on their
# way out (run 046)
set channel_reach [expr {round($::env(ECO_CHANNEL_REACH) * $dbu)}]
set channel_cost [expr {round($::env(ECO_CHANNEL_COST) * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
proc extra_cost {inst} {
  lassign [$inst getLocation] x y
  foreach box $::blocks {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {max($dx, $dy) < $::channel_reach} {
      return $::channel_cost
    }
  }
  return 0
}

# Place each gate near the register pins that it meets, and a gate between spares near the
# spares already chosen for its neighbours. The gates are taken in passes until every one has
# a place to aim at.
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set chosen [dict create]
set wire_places [dict create]
set all_ends {}
foreach gate $gates {
  foreach {pin kind target} [lindex $gate 2] {
    if {$kind in {in out}} {
      lappend all_ends [[[register_pin $target] getInst] getLocation]
    }
  }
}
set waiting $gates
for {set pass 0} {[llength $waiting] > 0} {incr pass} {
  set later {}
  foreach gate $waiting {
    lassign $gate name master pins
    set points {}
    foreach {pin kind target} $pins {
      if {$kind in {in out}} {
        lappend points [[[register_pin $target] getInst] getLocation]
      } elseif {$kind eq "wire" && [dict exists $wire_places $target]} {
        lappend points {*}[dict get $wire_places $target]
      }
    }
    if {$points eq {} && $pass < 4} {
      lappend later $gate
      continue
    }
    if {$points eq {}} {
      set points $all_ends
    }
    lassign [centre $points] x y

    # Take the nearest free spare of the gate's master
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
      error "eco spares: no free spare of $master left for $name"
    }
    set best ""
    set best_distance -1
    foreach inst [dict get $free $master] {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y) + [extra_cost $inst]}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set chosen $name $best
    foreach {pin kind target} $pins {
      if {$kind eq "wire"} {
        dict lappend wire_places $target [$best getLocation]
      }
    }
    note [format "%s %s on %s at %s %s, %s um from its aim" $name $master [$best getName] \
      {*}[lmap value [$best getLocation] {um $value}] [um $best_distance]]
  }
  set waiting $later
}

# Wire the chosen spares
# Each register input keeps its net, which gains the spare's pin. Each register's D pin leaves
# its old net for the new output net. A net between spares is new.
set changed [dict create]
set new_nets [dict create]
proc new_net {key} {
  if {![dict exists $::new_nets $key]} {
    set name "${::prefix}_[regsub -all {[^A-Za-z0-9]+} $key _]"
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $key $net
    dict set ::changed $name $net
  }
  dict get $::new_nets $key
}
set old_d_nets {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  regexp {^(spare_\d+)_} [$inst getName] - cluster
  set tie_net [$block findNet "${cluster}_low"]
  dict set changed "${cluster}_low" $tie_net
  $inst setDoNotTouch 0
  $tie_net setDoNotTouch 0
  foreach {pin kind target} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco spares: $master has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    switch $kind {
      in {
        set net [[register_pin $target] getNet]
        if {$net eq "NULL"} {
          error "eco spares: register pin $target has no net"
        }
      }
      out {
        set net [new_net $target]
        if {[$iterm isOutputSignal]} {
          set d_pin [register_pin $target]
          set old [$d_pin getNet]
          if {$old ne "NULL"} {
            lappend old_d_nets $old
            dict set changed [$old getName] $old
            $d_pin disconnect
          }
          $d_pin connect $net
        }
      }
      wire {
        set net [new_net $target]
      }
      const {
        if {$target ne "0"} {
          error "eco spares: a constant one needs a tie-high spare, which the plan does not ask for"
        }
        set net [$block findNet "${cluster}_low"]
      }
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set changed [$net getName] $net
  }
}

# Keep the used spares and their tie nets out of any later repair, as before
dict for {name inst} $chosen {
  $inst setDoNotTouch 1
  regexp {^(spare_\d+)_} [$inst getName] - cluster
  [$block findNet "${cluster}_low"] setDoNotTouch 1
}

# Cut off the old D nets that now reach nothing: the gates that drove them stay in place with
# their outputs open, since a metal-only change keeps every cell
set dead 0
foreach net [lsort -unique $old_d_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      note "left open: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), which drove [$net getName]"
      $iterm disconnect
    }
    dict unset changed [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr dead
  }
}

# Take the wires off every changed net, so that only these are routed again
set rerouted 0
set names [open $results/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $names $name
  incr rerouted
}
close $names
note "[dict size $chosen] spares used, [dict size $new_nets] new nets, $dead old D nets cut off, $rerouted nets to route"

write_db $results/eco_patched.odb
write_def $results/eco_patched.def
close $report
puts "eco spares: wrote eco_patched.def and eco_nets.txt in $results"
