# Global route repair in both modes

# Keep the ruled clock nets on their own layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Read both modes with the tree built, ahead of the repair after global routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
