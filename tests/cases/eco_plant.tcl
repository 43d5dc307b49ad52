# Planted ECO violations

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
set db [ord::get_db]

# Give each logic cell of a path another threshold voltage, where the same cell has that flavour
# The flavours share one footprint and pin layout, so the routed wires still fit.
proc swap_flavour {path to} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]

    # Leave the kept port buffers alone, which the database refuses to change
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|fakeregfile)} $master]
        || ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> stem flavour] || $flavour eq $to} {
      continue
    }
    set target [$::db findMaster $stem$to]
    if {$target ne "NULL"} {
      $inst swapMaster $target
      incr count
    }
  }
  return $count
}

# Swap the worst paths of a check, one at a time, until its worst slack falls below a target
proc plant {corner delay to target} {
  set swapped 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack] {
    set count [swap_flavour $path $to]
    incr swapped $count
    if {$count > 0} {
      puts [format "plant: %d cells to %s on %s -> %s, slack %.1f ps" $count $to \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {[get_property $worst slack] < $target} {
      break
    }
  }
  return $swapped
}

# Slow the worst setup paths at the slow corner with RVT, and speed up the worst hold paths at
# the fast corner with SLVT
puts "plant: [plant slow max R -10] cells made RVT"
puts "plant: [plant fast min SL -1] cells made SLVT"

# Report the planted slack
foreach {corner delay} {slow max fast min} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "plant: %s %s worst slack now %.1f ps" $corner $delay [get_property $path slack]]
}

# Write the planted level in place of the routed one
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
puts "plant: wrote 6_final.odb, 6_final.def and 6_final.v in $results"
