# Partition settings after placement

# Clock tree, with the register files hung on the register tree after it is built
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_MASTERS = fakeregfile_64x64 fakeregfile_128x64
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Repair after the tree, against budgets that count from it
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export REPAIR_SDC_DIR = $(PROJECT_DIR)/constraints
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dpd_chain/global_route.tcl

# Routed timing in every mode, one corner a session, and the layout's figures
.PHONY: routed_timing
routed_timing:
	for corner in slow fast; do \
	  for mode in func shift capture mbist; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_ODB=$(TIMING_ODB) \
	    TIMING_SDC=$(PROJECT_DIR)/constraints/dpd_chain_$$mode.sdc \
	      $(OPENROAD_CMD) $(FLOW_DIR)/report_routed.tcl | grep '^routed:' || exit 1; \
	  done; \
	done
	TIMING_ODB=$(TIMING_ODB) $(OPENROAD_CMD) $(FLOW_DIR)/report_layout.tcl | grep '^layout:'

# Timing ECO on the routed database, in every mode, written as the variant eco
export REPAIR_MODES = func shift capture mbist
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_DELAY = 10
.PHONY: eco
eco:
	ECO_ODB=$(ECO_ODB) $(OPENROAD_CMD) $(FLOW_DIR)/eco.tcl
