# ECO layout from the spliced DEF

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/eco_spliced.def
set block [ord::get_db_block]

# Fill the rows again: no cell moved, so this must add nothing
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $before}]
puts "eco final: the filler step added $added cells"
if {$added != 0} {
  error "eco final: the filler step added $added cells to a layout whose cells did not move"
}
check_placement
global_connect

# Keep the spares and their tie nets out of any later repair again, since DEF carries no
# dont_touch
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco final: $kept spare cells kept dont_touch"

# Write the ECO's layout as the routed stage of its own flow variant
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
puts "eco final: wrote 6_final.odb, 6_final.def and 6_final.v in $results"
