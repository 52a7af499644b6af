# Review tests of release 1.2

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

REVIEW := $(BUILD)/review
REVIEW_DIR := eco/r12/review
REVIEW_SIM := python3 $(REVIEW_DIR)/review_sim.py
REVIEW_R12 := --design $(BUILD)/r12/designs/dpd_chain.json --src $(BUILD)/r12/src
REVIEW_ECO1 := --design $(BUILD)/eco1/designs/dpd_chain.json --src $(BUILD)/eco1/src
REVIEW_E4 := --tb $(REVIEW_DIR)/e4_tb.sv --top e4_tb --cases-plusarg
REVIEW_SEEDS := 1 2 3
REVIEW_FAULTS := read_first write_first read_last write_last read_after_idle write_after_idle gate_open flag_early
REVIEW_BENCH_RUNS := workload rmw_hazard full_scale carrier_change adapt_blocks state_rules bist resets bist_drain

.PHONY: r12-review-tests r12-review-eco1 r12-review-faults r12-review-timing

# E4 on the 1.2 sources, then on two bad copies that it must catch
r12-review-tests: $(BUILD)/r12/src/.patched
	$(REVIEW_SIM) $(REVIEW_R12) $(REVIEW_E4) --work $(REVIEW)/e4-r12 \
	  $(foreach seed,$(REVIEW_SEEDS),--run +verilator+seed+$(seed))
	$(REVIEW_SIM) $(REVIEW_R12) $(REVIEW_E4) --work $(REVIEW)/e4-write_after_idle --expect fail \
	  --fault $(REVIEW_DIR)/faults/write_after_idle.patch --run +verilator+seed+1
	$(REVIEW_SIM) $(REVIEW_R12) $(REVIEW_E4) --work $(REVIEW)/e4-flag_early --expect fail \
	  --fault $(REVIEW_DIR)/faults/flag_early.patch --run +verilator+seed+1

# E4 on the release 1.1 sources, to see whether a case is new to 1.2
r12-review-eco1: $(BUILD)/eco1/src/.patched
	$(REVIEW_SIM) $(REVIEW_ECO1) $(REVIEW_E4) --work $(REVIEW)/e4-eco1 \
	  $(foreach seed,$(REVIEW_SEEDS),--run +verilator+seed+$(seed))

# Partition bench and E4 on each gate fault, reported run by run
r12-review-faults: $(BUILD)/r12/src/.patched
	for fault in $(REVIEW_FAULTS); do \
	  $(REVIEW_SIM) $(REVIEW_R12) --tb $(BUILD)/r12/src/tb/dpd_chain_tb.sv --top dpd_chain_tb --chdir-src --expect report \
	    --work $(REVIEW)/bench-$$fault --fault $(REVIEW_DIR)/faults/$$fault.patch \
	    $(foreach run,$(REVIEW_BENCH_RUNS),--run "+test=$(run) +period_ns=0.8138 +verilator+seed+1") \
	    | tee $(REVIEW)/bench-$$fault.txt; \
	  $(REVIEW_SIM) $(REVIEW_R12) $(REVIEW_E4) --expect report --work $(REVIEW)/e4-$$fault \
	    --fault $(REVIEW_DIR)/faults/$$fault.patch --run +verilator+seed+1 | tee $(REVIEW)/e4-$$fault.txt; \
	done

# Register-file clock pins, data paths and gate enables of a timed layout, or of a netlist with ideal clocks
# Give REVIEW_ODB (an OpenROAD database) or REVIEW_DEF, with REVIEW_SPEF_DIR holding CORNER.spef or REVIEW_SPEF for
# every corner, or else REVIEW_NETLIST alone.
REVIEW_CORNERS := SS FF
REVIEW_MODES := func mbist
REVIEW_NAME ?= layout

r12-review-timing:
	mkdir -p $(REVIEW)/timing
	for mode in $(REVIEW_MODES); do \
	  for corner in $(REVIEW_CORNERS); do \
	    log=$(REVIEW)/timing/$(REVIEW_NAME)_$${mode}_$${corner}.log; \
	    echo "r12-review-timing: $(REVIEW_NAME) $$mode $$corner"; \
	    spef=$(if $(REVIEW_SPEF),$(REVIEW_SPEF),$(REVIEW_SPEF_DIR)/$$corner.spef); \
	    env REVIEW_CORNER=$$corner REVIEW_SDC=constraints/dpd_chain_$$mode.sdc \
	      $(if $(REVIEW_ODB),REVIEW_ODB=$(REVIEW_ODB) REVIEW_SPEF=$$spef) \
	      $(if $(REVIEW_DEF),REVIEW_DEF=$(REVIEW_DEF) REVIEW_SPEF=$$spef) \
	      $(if $(REVIEW_NETLIST),REVIEW_NETLIST=$(REVIEW_NETLIST)) \
	      openroad -no_splash -no_init -threads 4 -exit $(REVIEW_DIR)/macro_paths.tcl > $$log 2>&1; \
	    grep -q "^macro_paths: done" $$log || { tail -20 $$log; exit 1; }; \
	    grep -v "^\[WARNING" $$log | sed -n '/^macro /,/^Startpoint/p' | grep -v "^Startpoint"; \
	  done; \
	done
