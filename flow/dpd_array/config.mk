# Top flow settings

export DESIGN_NAME = dpd_array
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/dpd_array
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_array_flow.sdc
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/dpd_chain/views

# Libraries, with the partition's timing view of each corner
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dpd_chain_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/dpd_chain_fast.lib
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/dpd_chain.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/dpd_chain_slow.lib

# The platform assigns this list, so override it to keep DFFHQx4 out, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Frozen outline, checked against the partition's abstract and the top's utilization
OUTLINE_FILE = $(WORK_HOME)/outline.mk
$(OUTLINE_FILE): $(SYNTH_NETLIST_FILES) $(PARTITION_VIEWS)/dpd_chain.lef $(FLOW_DIR)/floorplan.py
	python3 $(FLOW_DIR)/floorplan.py array --netlist $(SYNTH_NETLIST_FILES) \
	  --partition-lef $(PARTITION_VIEWS)/dpd_chain.lef --out $@
include $(OUTLINE_FILE)

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/dpd_array/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/dpd_array/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dpd_array/macros.tcl
export PDN_TCL = $(FLOW_DIR)/dpd_array/pdn.tcl

# Stop the rows 1.08 um west of the partitions, and leave the channels between them without rows
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_PORT_OFFSET = 64

# Routing layers, with M8 and M9 left to the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The platform gives M8 and M9 no resistance, which stops the final drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/dpd_array/layer_rc.tcl

# Clock tree, routing and views
include $(FLOW_DIR)/dpd_array/backend.mk

# Placed timing in every mode at the slow corner
.PHONY: placed_timing
placed_timing:
	for mode in func shift capture mbist; do \
	  TIMING_MODE=$$mode TIMING_SDC=$(PROJECT_DIR)/constraints/dpd_array_$$mode.sdc \
	    $(OPENROAD_CMD) $(FLOW_DIR)/report_placed.tcl | grep '^placed:' || exit 1; \
	done

