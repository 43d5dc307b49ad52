# Global route repair in both modes

# Take the repair buffers out of the long port nets that the level names
# The slices' scan outputs cross the die to the west edge. The repair before global routing
# can leave a chain of small buffers on such a net, which the repair after it does not undo,
# so the chain is removed here and the net is buffered again from its routed length. Port
# buffers stay.
if {[info exists ::env(WDB_REBUFFER_PORTS)]} {
  set block [ord::get_db_block]
  set chain {}
  foreach port [get_ports $::env(WDB_REBUFFER_PORTS)] {
    set net [$block findNet [get_full_name $port]]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      if {[regexp {^(rebuffer|load_slew|wire)[0-9]+$} [$inst getName]]} {
        lappend chain [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  puts "port rebuffering: [llength $chain] repair buffers taken out of the nets of $::env(WDB_REBUFFER_PORTS)"
}

# Keep the ruled clock nets on their own layers
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
}

# Read both modes with the tree built, ahead of the repair after global routing
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
