# ==============================================================================
# config.mk  ORFS settings of the dfu block
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = dfu
export DESIGN_NICKNAME = dfu
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
  RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
else
  RTL_FILES := rtl/dfu.sv $(filter-out rtl/dfu.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/dfu_*.sv))))
endif

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE      = $(PROJECT_DIR)/constraints/dfu_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT first: it gives the flops, clock buffers, ties and fill
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires on M5 rather than the platform's average of the stack
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full and half adder map gives slow carry chains at this period
export ADDER_MAP_FILE :=

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core follows the synthesized netlist: cells and macros over the core
# at 52%, height over width 1/1.6, pins 2.16 um outside the core.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN       = 2.16

# The pins are placed with the outline, through the footprint hook
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15

# Sourced by cts_post.tcl, which restitches the chains by leaf before repair
export DFU_SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl

# ORFS unsets SDC_FILE after synthesis, and cts_post.tcl reads it again
export DFU_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
