# Final report setup of the top

source [file join [file dirname [info script]] top_layer_rc.tcl]

# Read the constraints again without the flow's port hold margin
set ::clock_tree_built 1
read_sdc $::env(WDB_FLOW_SDC)
