# Functional and shift modes

# Read the functional constraints and the shift constraints as two modes, each timed at every
# corner, so that repair mends both. The port hold margin, where a level has one, is set in
# both. Commands are left in the functional mode, whose constraints the stages write out.
proc read_flow_modes {} {
  set_mode func
  read_sdc $::env(WDB_FLOW_SDC)

  # Add the shift mode's scenes before its constraints, so that their budgets count from
  # the tree in that mode
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  read_sdc $::env(WDB_SHIFT_SDC)

  # Lower the input hold budgets of both modes
  if {[info exists ::env(WDB_PORT_HOLD_TCL)]} {
    foreach mode {func shift} {
      set_mode $mode
      source $::env(WDB_PORT_HOLD_TCL)
    }
  }
  set_mode func
  puts "flow modes: [join [lmap scene [get_scenes] {get_name $scene}]]"
}

# Return the worst of the paths, one for each path group
proc worst_path {paths} {
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Report the worst setup and hold slack of the shift mode's scenes
proc report_shift_slack {} {
  foreach corner $::env(CORNERS) {
    foreach {delay check} {max setup min hold} {
      set path [find_timing_paths -path_delay $delay -scenes shift_$corner -group_path_count 1]
      set enable [find_timing_paths -path_delay $delay -scenes shift_$corner -from [get_ports scan_en] -group_path_count 1]
      if {![llength $path] || ![llength $enable]} {
        error "shift mode: no $check path at $corner"
      }
      puts [format "shift mode: %s %s, worst slack %.1f ps, from scan_en %.1f ps" $corner $check \
        [get_property [worst_path $path] slack] [get_property [worst_path $enable] slack]]
    }
  }
}
