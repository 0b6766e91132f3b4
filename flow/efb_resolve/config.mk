export DESIGN_NAME = efb_resolve
export PLATFORM = asap7

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
ROOT_DIR := $(abspath $(LEVEL_DIR)/../..)

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(sort $(wildcard $(ROOT_DIR)/rtl/*.sv))
export SDC_FILE = $(ROOT_DIR)/constraints/efb_resolve_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = 0 0 211.626 49.14
export CORE_AREA = 1.08 1.08 210.546 48.06
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/dont_use.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
# Rows stop 1.08 um (four rows, twenty sites) short of each macro, which
# leaves room for the vias from its M4 pins down to the cells.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 6

# REPAIR MARGINS
# Slews are repaired to 80% of their limit, because sign-off's extraction
# read slews up to 8% over the limit on nets that the flow had passed.
export SLEW_MARGIN = 20
