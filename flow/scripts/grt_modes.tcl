# Global route repair in both modes

# Read both modes with the tree built, ahead of the repair after global routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
