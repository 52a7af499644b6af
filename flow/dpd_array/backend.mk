# Top settings after placement

# Clock tree from the hub, which balances each partition's registers with the top's by the latency of its timing view
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Clock the partitions a little later after the tree, by buffers of about one step each, to split the hold slack evenly between the ports into them and out of them at the die's edge
export BLOCK_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
export BLOCK_CLOCK_STEP = 10

# Repair after the tree, against budgets that count from it
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export REPAIR_SDC_DIR = $(PROJECT_DIR)/constraints
# Flat timing reads hold on the top's port paths up to 9 ps worse than the top alone, so the top repairs to 20 ps
export HOLD_SLACK_MARGIN = 20

# Repair the top in its four sign-off modes, because the flow's constraints leave scan_en free and time it into the TAP and register-bus registers, which no mode does
export CTS_REPAIR_IN_MODES = 1
# Repair the BIST mode through the functional one, whose constraints equal it but for comments
# Read as a second mode, the BIST constraints count their port budgets from a TAP flop that sees clk at its multiplexer with no latency, which asked for 200 ps of hold buffers on every input.
export REPAIR_MODES = func shift capture

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dpd_array/global_route.tcl

# Final layout with the partitions' own GDS, whose register files have none
PARTITION_GDS ?= $(PROJECT_DIR)/build/dpd_chain/results/asap7/dpd_chain/eco/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Routed timing in every mode, one corner a session, and the layout's figures
.PHONY: routed_timing
routed_timing:
	for corner in slow fast; do \
	  for mode in func shift capture mbist; do \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_ODB=$(TIMING_ODB) \
	    TIMING_SDC=$(PROJECT_DIR)/constraints/dpd_array_$$mode.sdc \
	      $(OPENROAD_CMD) $(FLOW_DIR)/report_routed.tcl | grep '^routed:' || exit 1; \
	  done; \
	done
	TIMING_ODB=$(TIMING_ODB) $(OPENROAD_CMD) $(FLOW_DIR)/report_layout.tcl | grep '^layout:'

# Timing ECO on the routed database, in every mode, written as the variant eco
export ECO_HOLD_MARGIN = 15
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_DELAY = 10
.PHONY: eco
eco:
	ECO_ODB=$(ECO_ODB) $(OPENROAD_CMD) $(FLOW_DIR)/eco.tcl
