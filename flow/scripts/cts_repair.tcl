# Repair after the clock tree

# Hang the macro clock pins on the register tree, a little ahead of the registers
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
if {[info exists ::detached_macro_clocks]} {
  estimate_parasitics -placement
  attach_macro_clocks BUFx12f_ASAP7_75t_L core_clk 25 30
}

# Feed the slice gates of the top from the trunk, and pad each slice branch to the slice's
# insertion delay
if {[info exists ::slice_gates]} {
  build_clock_trunk BUFx24_ASAP7_75t_L
  pad_slice_branches $::env(WDB_SLICE_VIEWS) BUFx2_ASAP7_75t_L 8 10
}

# Rule the tree's nets above the leaves, where the level gives them layers
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  source [file join [file dirname [info script]] clock_rule.tcl]
}

# Read both modes again with the tree built, so that port budgets count from the mean clock
# arrival at the registers
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
estimate_parasitics -placement

# Report the tree
foreach corner $::env(CORNERS) {
  puts [format "clock tree: %s corner, core_clk mean arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
if {[info exists ::detached_macro_clocks]} {
  report_macro_clocks core_clk
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_shift_slack

# Repair setup and hold with the tree, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_shift_slack
