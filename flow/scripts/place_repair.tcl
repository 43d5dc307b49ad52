# Placement timing repair

# Repair setup in both modes
source [file join [file dirname [info script]] flow_modes.tcl]
read_flow_modes
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max
report_tns
report_shift_slack

# Buffer again every input port that meets logic directly, and keep the new
# buffer. The timing-driven placer's repair can remove a port buffer (the
# top's reg_rst_n lost its own, and a buffer put back here was removed again
# after the tree), and the ports' electrical check wants one between each port
# and its logic.
set port_buffer_cell [lindex [get_lib_cells BUFx3_ASAP7_75t_SL] 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered 0
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      set bare 1
      break
    }
  }
  if {$bare} {
    set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
      -net_name port_net]
    set_dont_touch $buffer
    incr rebuffered
  }
}
puts "port buffers: $rebuffered input ports buffered again"
