# Flathead-WDB top, functional mode

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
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

# Hold scan_en at 0 in functional mode. The shift mode times its tree.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Fabric ports, north edge
set fabric_inputs [get_ports -filter "direction == input" {wr_* lkp_*}]
set fabric_outputs [get_ports -filter "direction == output" {wr_* lkp_*}]
set_input_delay {*}$core -max 375 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 375 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Command arbiter and DFI, south edge. The DFI mask outputs are tied low, because
# writes are full lines, so their budget times no path.
set south_inputs [get_ports -filter "direction == input" {cmd_* mon_* dfi_*}]
set south_outputs [get_ports -filter "direction == output" {cmd_* mon_* dfi_*}]
set_input_delay {*}$core -max 300 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 330 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Register port, west edge
set csr_inputs [get_ports -filter "direction == input" csr_*]
set csr_outputs [get_ports -filter "direction == output" csr_*]
set_input_delay {*}$reg -max 2500 $csr_inputs
set_input_delay {*}$reg -min 0 $csr_inputs
set_output_delay {*}$reg -max 2500 $csr_outputs
set_output_delay {*}$reg -min 0 $csr_outputs

# Scan ports at 40% of their chain's clock. Chains 0 to 39 run on core_clk
# and chain 40 on reg_clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 333.2 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 333.2 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$reg -max 2000 [get_ports {scan_in[40]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$reg -max 2000 [get_ports {scan_out[40]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[40]}]

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers. Bound the
# release to one core cycle, and cut hold, because the pins have no timing to either clock.
set_max_delay -ignore_clock_latency 833 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossing
# The request and acknowledge pass two-flop synchronizers, and the handshake holds address,
# data and read data stable while they do. Bound the words to one core cycle, so that they
# settle before the synchronized control is seen, and cut hold between the unrelated clocks.
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
