export DESIGN_NAME = efb_top
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
ROOT_DIR := $(abspath $(LEVEL_DIR)/../..)
EFB_VARIANT ?= base
VIEWS_DIR ?= $(ROOT_DIR)/build/efb_top/views

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(ROOT_DIR)/rtl/efb_top.sv
export SDC_FILE = $(ROOT_DIR)/constraints/efb_top_func.sdc

# PARTITIONS
# Abstract LEF and timing views of the placed partitions, one view a corner.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/efb_slice.lef $(VIEWS_DIR)/efb_resolve.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/efb_slice_slow.lib $(VIEWS_DIR)/efb_resolve_slow.lib
PARTITION_BUILD ?= $(ROOT_DIR)/build
export ADDITIONAL_GDS = $(PARTITION_BUILD)/efb_slice/results/6_final.gds $(PARTITION_BUILD)/efb_resolve/results/6_final.gds

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/efb_slice_fast.lib $(VIEWS_DIR)/efb_resolve_fast.lib

# FLOORPLAN
export DIE_AREA := $(shell tclsh $(LEVEL_DIR)/outline.tcl die $(EFB_VARIANT))
export CORE_AREA := $(shell tclsh $(LEVEL_DIR)/outline.tcl core $(EFB_VARIANT))
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Six chains of the top's own flops, one of them in the fabric domain. The
# reset synchronizers have asynchronous resets and no scan twin, and test_mode
# bypasses them.
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_UNSCANNED_CELLS = DFFASRHQN*
export SCAN_CHAINS = 38 39 40 41 42 43
export SCAN_DOMAIN_CHAINS = fabric_clk 43
# Each chain takes the flops of one clock gate in a row. Linked by place
# alone, the chains crossed between gated subtrees at most flops, and hold
# repair in shift took 20,000 buffers (top_base_route_15).
export SCAN_GROUP_BY_CLOCK = 1

# PLACEMENT
export PLACE_DENSITY = 0.45
# Port buffers are moved to their pins after global placement
# (port_buffers.tcl), since placement drew them up to 238 um away, into the
# upper channel for axi_wready, and the W channel missed by 669 ps.
# Repairs keep 20% of each slew limit in hand, as in the partitions: with
# none, 89 pins of the routed top were over the limit at sign-off.
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_pre.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/set_rc.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/set_rc.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/set_rc.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_post.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree may spend no skew on the top's data paths.
# Subtrees of the fastest threshold: a clock gate's 600 registers over a
# column of the north strip took 230 ps in RVT buffers.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 50 -latency_for_inputs 0
export HOLD_SLACK_MARGIN = 6

# ROUTING
# Global route may end with a little overflow (30 tracks in the base and
# 47 in the narrow revision, top_*_final_32), which detailed routing
# clears; it keeps it rather than stop the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_post.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl

# TIMING ECO
# Slack kept in hand by the repair on the routed layout, for the difference
# between the flow's timing and sign-off's. Sign-off read the AXI4 W inputs'
# fanout 19 to 28 ps slower than the ECO (top_*_final_32 and 33), most of
# it in the extraction, so setup keeps 30.
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 5
export PRE_ECO_TCL = $(LEVEL_DIR)/eco_pre.tcl
export CLOCK_BALANCE_TCL = $(LEVEL_DIR)/clock_balance.tcl
export ECO_FINAL_DESIGN_REPAIR = 1
export ECO_FINAL_SLEW_MARGIN = 20
# Long straight wires that sign-off's extraction reads slower than the flow's
# get a buffer mid-shape before the last route (long_wires.tcl).
export ECO_FINAL_EDITS_TCL = $(LEVEL_DIR)/long_wires.tcl
export POST_ECO_TCL = $(LEVEL_DIR)/eco_post.tcl
