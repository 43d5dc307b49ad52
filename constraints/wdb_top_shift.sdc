# Flathead-WDB top, scan shift mode

# Clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the staging macros by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Ports of the core_clk domain at 40% of the shift period. scan_en is among them, and its
# tree to the scan flops and clock gates is timed like the chains.
set core_inputs [get_ports -filter "direction == input" {wr_* lkp_* cmd_* mon_* dfi_* scan_en}]
set core_outputs [get_ports -filter "direction == output" {wr_* lkp_* cmd_* mon_* dfi_*}]
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the reg_clk domain at 40% of the shift period
set reg_inputs [get_ports -filter "direction == input" {csr_* scan_in[40]}]
set reg_outputs [get_ports -filter "direction == output" {csr_* scan_out[40]}]
set_input_delay {*}$reg -max 4000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 4000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# scan_en also shifts chain 40 on reg_clk, so give it the same budget against reg_clk. The
# tester changes scan_en at 40% of the shift period in both domains, so bound its paths into
# the other clock by one shift period from that clock's edge, in place of the crossing bound
# below, which ignores clock latency and would take the 4 ns budget off one core cycle.
set_input_delay {*}$reg -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay 10000 -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers. Bound the
# release to one core cycle, and cut hold, because the pins have no timing to either clock.
set_max_delay -ignore_clock_latency 833 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossing
# The tester gives the two shift clocks no phase relation, and no chain mixes them.
# Keep the functional bound of one core cycle on the crossing and cut hold.
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
