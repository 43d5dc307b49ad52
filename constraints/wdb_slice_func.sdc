# Flathead-WDB slice, functional mode

# Clock, gated in the top
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the entry macros by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Hold scan_en at 0 in functional mode. The shift mode times its tree.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers. The timing views are written with slice_views set, without
# drivers, since the top times its own drivers into the slice pins.
set_load 10 [all_outputs]
if {![info exists ::slice_views] || !$::slice_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# A boundary path runs from a top register to a slice register, or back, within one
# period. The slice may take 30% of it (250 ps, a pin and its port flop within 20 um),
# which leaves 70% (583 ps) outside for the top's register, the wire across the spine
# and the 30 ps boundary skew. The top pads each slice branch so that the slice
# registers' mean arrival matches its own registers, so the same figures hold in all
# four instances, mirrored or not.
set outside 583

# Write and lookup, bank events and offers, prepare and commit, drain and status
set slice_inputs [get_ports {rst_n wr_* lkp_* bev_* sel_* cmt_*}]
set slice_outputs [get_ports {fwd_* ofr_* prep_* drn_* sts_*}]
set_input_delay {*}$core -max $outside $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max $outside $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# Scan ports
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
