# Input port hold margin of the top

# Lower the minimum input delay of every clocked input but scan_en by the port margin, in the
# mode of commands. The flow sources this in both modes.
# Port paths lose about 4 ps more hold slack than register paths between the repair after
# global routing and the final extraction, and sign-off reads them a little lower again,
# because the reference register and the capturing register share no clock path that
# pessimism removal could credit. The lowered delays stand from the clock tree repair to
# routing, and the final report reads the constraints again.
# In shift one clock stands on both clock ports, so the register port counts from it too.
set core [at_mean_arrival core_clk]
if {[llength [get_clocks -quiet reg_clk]]} {
  set reg [at_mean_arrival reg_clk]
} else {
  set reg $core
}
set margin $::env(WDB_INPUT_HOLD_MARGIN)
set reg_inputs [get_ports -filter "direction == input" {csr_* scan_in[40]}]
set core_inputs {}
foreach port [get_ports -filter "direction == input" {wr_* lkp_* cmd_* mon_* dfi_* scan_in*}] {
  if {[get_full_name $port] ne {scan_in[40]}} {
    lappend core_inputs $port
  }
}
set_input_delay {*}$core -min [expr {-$margin}] $core_inputs
set_input_delay {*}$reg -min [expr {-$margin}] $reg_inputs
puts [format "port hold: %d core_clk and %d reg_clk inputs repaired to %.1f ps more hold margin" \
  [llength $core_inputs] [llength $reg_inputs] $margin]
