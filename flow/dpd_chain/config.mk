# Partition flow settings

export DESIGN_NAME = dpd_chain
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/dpd_chain
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_chain_flow.sdc

# Libraries of the slow and fast corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Register files
# Take the delay memory's abstract from a copy whose M4 supply rails stop at the obstruction, because the kit's rails end 24 nm from the signal pins and leave every pin beside a rail unroutable.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(WORK_HOME)/macros/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns this list, so override it to keep DFFHQx4 out, which has no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Frozen outline, checked against the netlist's utilization
OUTLINE_FILE = $(WORK_HOME)/outline.mk
$(OUTLINE_FILE): $(SYNTH_NETLIST_FILES) $(FLOW_DIR)/floorplan.py
	python3 $(FLOW_DIR)/floorplan.py chain --netlist $(SYNTH_NETLIST_FILES) --out $@
include $(OUTLINE_FILE)

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/dpd_chain/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/dpd_chain/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dpd_chain/macros.tcl
export PDN_TCL = $(FLOW_DIR)/dpd_chain/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree, routing and views
include $(FLOW_DIR)/dpd_chain/backend.mk

# Placed timing in every mode at the slow corner
.PHONY: placed_timing
placed_timing:
	for mode in func shift capture mbist; do \
	  TIMING_MODE=$$mode TIMING_SDC=$(PROJECT_DIR)/constraints/dpd_chain_$$mode.sdc \
	    $(OPENROAD_CMD) $(FLOW_DIR)/report_placed.tcl | grep '^placed:' || exit 1; \
	done

# Timing view of one corner, and the abstract with the slow one
.PHONY: views
views:
	VIEW_CORNER=$(VIEW_CORNER) VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) \
	VIEW_SDC=$(PROJECT_DIR)/constraints/dpd_chain_view.sdc $(OPENROAD_CMD) $(FLOW_DIR)/write_views.tcl
