# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set corners $::env(CORNERS)
set repair_allowed [expr {![info exists ::env(WDB_ECO_REPAIR)] || $::env(WDB_ECO_REPAIR)}]

# Load the routed level with the constraints of the final report
# These leave scan_en free, as the flow does, so the repair also sees the shift paths.
load_design 6_final.odb 6_final.sdc
source_env_var_if_exists PRE_FINAL_REPORT_TCL
set_propagated_clock [all_clocks]

# Add the shift mode, as the flow's repair stages do. At the top only that mode times the paths
# between the two clock ports, which the tester drives from one shift clock. The constraints are
# judged as they stand, without the flow's own hold margins at the ports.
set ::clock_tree_built 1
unset -nocomplain ::env(WDB_PORT_HOLD_TCL)
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes

# Ask the flow's hold margin of the paths from the register port's reg_clk registers to the
# core_clk registers in shift. They are timed there as one clock across some 200 ps of
# insertion difference, and sign-off's extraction read one of them 3.2 ps lower than this one
# (run 035).
if {[llength [get_clocks -quiet reg_clk]]} {
  set reg_registers [all_registers -clock reg_clk]
  set core_registers [all_registers -clock core_clk]
  set_mode shift
  set_min_delay $::env(HOLD_SLACK_MARGIN) -from $reg_registers -to $core_registers
  set_mode func
  puts [format "eco: %d reg_clk registers held %s ps from %d core_clk registers in shift" \
    [llength $reg_registers] $::env(HOLD_SLACK_MARGIN) [llength $core_registers]]
}

set_dont_use $::env(DONT_USE_CELLS)
set rpt [open $::env(REPORTS_DIR)/7_eco.rpt w]

proc note {text} {
  puts "eco: $text"
  puts $::rpt $text
}

# Extract the routed wires and give every corner the result
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Count the violators of each design rule limit at one corner
proc limit_violations {corner} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
  }
  set counts [dict create slew 0 cap 0 fanout 0]
  set kind ""
  foreach line [split $text \n] {
    switch -glob -- $line {
      "max slew*" { set kind slew }
      "max capacitance*" { set kind cap }
      "max fanout*" { set kind fanout }
      "*(VIOLATED)*" {
        if {$kind eq ""} {
          error "eco: a violation outside a limit section: $line"
        }
        dict incr counts $kind
      }
    }
  }
  return $counts
}

# Measure setup and hold of both modes, and the limits, at every corner
proc measure {} {
  set figures [dict create]
  foreach corner $::corners {
    foreach {delay check} {max setup min hold} {
      set scenes [list $corner shift_$corner]
      set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $delay -scenes $scenes \
        -group_path_count 1] {get_property $path slack}]]
      set failing [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      dict set figures $corner $check [list $worst [llength $failing] $total]
    }
    dict set figures $corner limits [limit_violations $corner]
  }
  return $figures
}

proc print_figures {label figures} {
  foreach corner $::corners {
    foreach check {setup hold} {
      lassign [dict get $figures $corner $check] worst count total
      note [format "%s: %s %s, worst slack %.1f ps, %d failing endpoints, TNS %.1f ps" \
        $label $corner $check $worst $count $total]
    }
    set limits [dict get $figures $corner limits]
    note [format "%s: %s limits, %d slew, %d capacitance, %d fanout violations" $label $corner \
      [dict get $limits slew] [dict get $limits cap] [dict get $limits fanout]]
  }
}

# Worst slack of a check over the corners, and the sum of a limit's violations
proc worst_of {figures check} {
  tcl::mathfunc::min {*}[lmap corner $::corners {lindex [dict get $figures $corner $check] 0}]
}
proc violations_of {figures kind} {
  tcl::mathop::+ {*}[lmap corner $::corners {dict get $figures $corner limits $kind}]
}

# Time the level as routed
extract $results/7_eco.spef
set before [measure]
print_figures before $before

# Repair only what misses at some corner
set needs {}
foreach check {setup hold} {
  if {[worst_of $before $check] < 0} {
    lappend needs $check
  }
}
foreach kind {slew cap} {
  if {[violations_of $before $kind] > 0} {
    lappend needs $kind
  }
}

# Count what the repair changes
set drc_errors 0
set added 0
set resized 0
set rerouted 0
if {$needs eq {}} {
  note "nothing needs repair at [join $corners { and }], so the routed database is kept as it is"
} elseif {!$repair_allowed} {
  note "[join $needs {, }] need repair, but WDB_ECO_REPAIR is 0, so the routed database is kept as it is"
}

if {$needs ne {} && $repair_allowed} {
  note "repairing [join $needs {, }]"
  set block [ord::get_db_block]

  # Record every cell's master and place, and every net's pins
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set net_pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }

  # Open the routes for edits
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Repair the limits, then setup, then hold, each only where it misses. The top's routing did
  # not converge after a repair of 191 cells for one hold end (run 035), most of them from the
  # limit repair, which found nothing that missed.
  # Setup repair aims at the flow's own margin, so once it runs it also pads ends that meet by
  # less than the margin, not only those that miss. Hold is repaired to zero, since the margin
  # over every path added 360 cells at the top.
  if {"slew" in $needs || "cap" in $needs} {
    repair_design -verbose
  }
  if {"setup" in $needs} {
    set margins {}
    if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
      lappend margins -setup_margin $::env(SETUP_SLACK_MARGIN)
    }
    repair_timing -setup {*}$margins -repair_tns 100 -verbose
  }
  if {"hold" in $needs} {
    repair_timing -hold -verbose
  }

  # Legalize with the cells that kept their master locked, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Find the cells that are new, resized or moved
  set changed_insts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      dict set changed_insts $name 1
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      dict set changed_insts $name 1
    } elseif {[lrange [dict get $places $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed_insts $name 1
    }
  }

  # Take the wires off every net whose pins changed or moved, so the router builds it anew
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      incr rerouted
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  note [format "%d cells added, %d resized, %d cells moved or changed, %d nets routed again" \
    $added $resized [dict size $changed_insts] $rerouted]

  # Route the changed nets
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  # Count the violations in the router's report, and stop on a report that can't be read
  if {![file exists $drc_report]} {
    error "eco: the router wrote no report $drc_report"
  }
  set report_file [open $drc_report]
  set drc_text [read $report_file]
  close $report_file
  set drc_errors [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
  if {$drc_errors == 0 && [string trim $drc_text] ne ""} {
    error "eco: $drc_report holds no violation that can be counted"
  }
  note "$drc_errors router violations left"

  # Fill the rows again and connect the supplies of the new cells
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Time the repaired level
  extract $results/7_eco.spef
  set after [measure]
  print_figures after $after

  # Write the repaired level
  orfs_write_db $results/7_eco.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $results/7_eco.def
  write_verilog $results/7_eco.v -remove_cells [find_physical_only_masters]
  set changed 1
} else {
  # Keep the routed level's files as they are
  set after $before
  foreach suffix {odb def v} {
    file copy -force $results/6_final.$suffix $results/7_eco.$suffix
    file mtime $results/7_eco.$suffix [clock seconds]
  }
  note "7_eco.odb, 7_eco.def and 7_eco.v are copies of 6_final, nothing changed"
  set changed 0
}
file copy -force $results/6_final.sdc $results/7_eco.sdc

# Write the figures for the flow result check
set metrics [open $::env(LOG_DIR)/7_eco.json w]
puts $metrics "\{"
foreach {label figures} [list before $before after $after] {
  foreach check {setup hold} {
    puts $metrics [format "  \"eco__%s__timing__%s__ws\": %.3f," $label $check [worst_of $figures $check]]
  }
  foreach kind {slew cap fanout} {
    puts $metrics [format "  \"eco__%s__drv__max_%s\": %d," $label $kind [violations_of $figures $kind]]
  }
}
puts $metrics "  \"eco__design__instance__added\": $added,"
puts $metrics "  \"eco__design__instance__resized\": $resized,"
puts $metrics "  \"eco__route__nets_rerouted\": $rerouted,"
puts $metrics "  \"eco__route__drc_errors\": $drc_errors,"
puts $metrics "  \"eco__changed\": $changed"
puts $metrics "\}"
close $metrics
close $rpt
puts "eco: wrote 7_eco.odb, 7_eco.def, 7_eco.v, 7_eco.spef and 7_eco.sdc in $results"
