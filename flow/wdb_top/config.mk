# Top level layout settings

root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
scripts := $(root)/flow/scripts
SLICE_RESULTS ?= $(root)/build/pd/results/asap7/wdb_slice/base
slice_views := $(SLICE_RESULTS)

export PLATFORM = asap7
export DESIGN_NAME = wdb_top
export DESIGN_NICKNAME = wdb_top
export NUM_CORES ?= 8

# synthesis
export SYNTH_NETLIST_FILES ?= $(root)/build/synth/wdb_top/synth.v
export SDC_FILE ?= $(root)/constraints/wdb_top_func.sdc
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC

# libraries and corners, the slice taken as its placed abstract
macro_dir := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(macro_dir)/lef/fakeregfile_32x46.lef $(slice_views)/wdb_slice.lef
export ADDITIONAL_LIBS = $(macro_dir)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(slice_views)/wdb_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(slice_views)/wdb_slice_fast.lib
export ADDITIONAL_GDS = $(slice_views)/7_eco.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# floorplan
export PRE_FLOORPLAN_TCL = $(scripts)/top_outline.tcl
export FOOTPRINT_TCL = $(scripts)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(scripts)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(scripts)/post_global_place.tcl
# Spare cell clusters on a regular grid, and at half the pitch over the logic that an ECO is
# most likely to touch (the specification, section "Spare cells")
export WDB_SPARE_PITCH = 48
export WDB_SPARE_FOCUS = u_regs u_sched u_ingress u_staging
export WDB_SPARE_FLAVOUR = L
export PRE_DETAIL_PLACE_TCL = $(scripts)/place_repair.tcl

# clock tree and repair
# Repair times the functional and the shift mode, each at both corners.
# The trunk and the slice branches are placed by script and the tree builder gets the top's
# own nets. Each slice pin is padded to lead the top's registers by the slice's insertion at
# both corners.
export WDB_FLOW_SDC = $(root)/constraints/wdb_top_func.sdc
export WDB_SHIFT_SDC = $(root)/constraints/wdb_top_shift.sdc
export WDB_SLICE_VIEWS = $(slice_views)
# The last pad of each branch is trimmed among buffers of three thresholds, whose delays scale
# differently between the corners.
export WDB_CLOCK_TRIM_MASTERS = $(foreach size,BUFx2 BUFx3 BUFx4 BUFx4f,$(foreach flavour,SL L R,$(size)_ASAP7_75t_$(flavour)))
export PRE_CTS_TCL = $(scripts)/top_cts.tcl
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/cts_repair.tcl
# Input ports are repaired to 10 ps more hold margin than registers, from the tree to routing.
export HOLD_SLACK_MARGIN = 5
export WDB_PORT_HOLD_TCL = $(scripts)/top_port_hold.tcl
export WDB_INPUT_HOLD_MARGIN = 10
export TNS_END_PERCENT = 100

# global route repair
# Clock nets above the leaves, on double width and spacing. M7 and M5 are the least used
# layers at global route (12.3% and 20.6%).
export CLOCK_ROUTING_LAYERS = M5-M7
export WDB_CLOCK_RULE_WIDTH ?= 2
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/grt_modes.tcl
# The slices' scan outputs, whose nets cross the die to the west edge
export WDB_REBUFFER_PORTS = scan_out*

# final report
export PRE_FINAL_REPORT_TCL = $(scripts)/top_final_report.tcl
export POST_FINAL_REPORT_TCL = $(scripts)/final_corners.tcl
