# Slice partition layout settings

root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
scripts := $(root)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = wdb_slice
export DESIGN_NICKNAME = wdb_slice
export NUM_CORES ?= 8

# synthesis
export SYNTH_NETLIST_FILES ?= $(root)/build/synth/wdb_slice/synth.v
export SDC_FILE ?= $(root)/constraints/wdb_slice_func.sdc
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# libraries and corners
macro_dir := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(macro_dir)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(macro_dir)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan
export PRE_FLOORPLAN_TCL = $(scripts)/slice_outline.tcl
export FOOTPRINT_TCL = $(scripts)/slice_floorplan.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(scripts)/slice_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_TCL = $(scripts)/post_global_place.tcl
# Spare cell clusters on a regular grid, and at half the pitch over the logic that an ECO is
# most likely to touch (the specification, section "Spare cells")
export WDB_SPARE_PITCH = 20
export WDB_SPARE_FOCUS = u_ctrl
export WDB_SPARE_FLAVOUR = L
export PRE_DETAIL_PLACE_TCL = $(scripts)/place_repair.tcl

# clock tree and repair
# Repair times the functional and the shift mode, each at both corners.
# Hold keeps 7 ps in hand, since the slice timed flat in the top reads a few ps worse, and
# setup 10 ps, since sign-off's extraction puts the registers' mean clock arrival, from which
# the port budgets count, up to 8 ps later than the flow's estimate (run 045). The input
# ports' hold padding comes out of their setup, so more hold margin left an input path short
# of setup.
export WDB_FLOW_SDC = $(root)/constraints/wdb_slice_func.sdc
export WDB_SHIFT_SDC = $(root)/constraints/wdb_slice_shift.sdc
export PRE_CTS_TCL = $(scripts)/slice_cts.tcl
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 7
export SETUP_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# global route repair
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/grt_modes.tcl

# final report
export POST_FINAL_REPORT_TCL = $(scripts)/final_corners.tcl
