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

# Write the ECO's layout as the routed stage of its own flow variant
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
puts "eco final: wrote 6_final.odb, 6_final.def and 6_final.v in $results"
