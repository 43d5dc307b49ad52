# Flathead-WDB top, scan shift mode

# Clock from the tester
# The tester drives both clock ports from its one shift clock, in phase, so one clock stands on
# both. scan_en and the register port's crossing are then timed within that clock.
create_clock -name core_clk -period 10000 [get_ports {core_clk reg_clk}]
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
set shift [at_mean_arrival core_clk]

# Ports at 40% of the shift period. scan_en is among them, and its tree to the scan flops and
# clock gates of both domains is timed like the chains.
set shift_inputs [get_ports -filter "direction == input" {wr_* lkp_* cmd_* mon_* dfi_* csr_* scan_*}]
set shift_outputs [get_ports -filter "direction == output" {wr_* lkp_* cmd_* mon_* dfi_* csr_* scan_*}]
set_input_delay {*}$shift -max 4000 $shift_inputs
set_input_delay {*}$shift -min 0 $shift_inputs
set_output_delay {*}$shift -max 4000 $shift_outputs
set_output_delay {*}$shift -min 0 $shift_outputs

# Resets
# Both resets are asserted asynchronously and reach only their synchronizers. Bound the
# release to one core cycle, and cut hold, because the pins have no timing to the clock.
set_max_delay -ignore_clock_latency 833 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
