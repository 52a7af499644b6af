# Predistortion array build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD := build
LEVELS := dpd_chain dpd_array
export FLOW_HOME ?= /opt/orfs/flow

# Sources as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Slow libraries, for the checks of placed levels
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Content stamps: each is rewritten only when the sha256 of its inputs changes
STAMP := python3 scripts/content_stamp.py
.PHONY: FORCE
FORCE:
.SECONDARY:

$(BUILD)/stamps/%.synth: FORCE
	@$(STAMP) $@ constraints/$*_flow.sdc tools/synth.tcl $(call design_files,$*)

# The top is synthesized with its partitions as black boxes
SYNTH_BLACKBOX_dpd_array := -blackbox dpd_chain

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/final_sims.mk
include scripts/handoff.mk
include eco/eco1/eco.mk
include eco/r12/r12.mk

# Synthesize before a layout stamp reads the netlist
$(BUILD)/stamps/dpd_chain.layout: $(BUILD)/dpd_chain/synth.v
$(BUILD)/stamps/dpd_array.layout: $(BUILD)/dpd_array/synth.v

# Equivalence of the partition's placed, scan-stitched netlist with the RTL
EQCHECK_NETLIST_dpd_chain := $(CHAIN_PLACED_V)
EQCHECK_FLAGS_dpd_chain := --scan

$(BUILD)/stamps/dpd_chain.eqcheck: $(CHAIN_PLACED_V) FORCE
	@$(STAMP) $@ $(CHAIN_PLACED_V) tools/equivalence.py $(call design_files,dpd_chain)

.PHONY: all synth bench model chain-placed-check eqcheck early views signoff test xcheck tools-check floorplan-test

all: signoff

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# Testbench on the RTL, with mutants
BENCH_CHECKS := lock,design,bench,mutants

bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/$*

# Reference model self-test
model:
	python3 model/test_model.py

# Floorplan step on the synthesized netlists, and on bad copies of them that it must refuse
floorplan-test: $(BUILD)/dpd_chain/synth.v $(BUILD)/dpd_array/synth.v $(CHAIN_VIEWS)/dpd_chain.lef
	python3 tests/test_floorplan.py --chain-netlist $(BUILD)/dpd_chain/synth.v --array-netlist $(BUILD)/dpd_array/synth.v \
	  --partition-lef $(CHAIN_VIEWS)/dpd_chain.lef --work $(BUILD)/floorplan_test

# Placed partition: constraints that match nothing, unconstrained ends, illegal macros and open supplies
chain-placed-check: $(CHAIN_PLACED_ODB)
	$(call placed_check,$(CHAIN_PLACED_ODB),constraints/dpd_chain_flow.sdc,$(CHAIN_WORK)/logs,$(CHAIN_WORK)/placed_check)

eqcheck: $(BUILD)/eqcheck/dpd_chain/pass

# Constraints and taps before routing: the partition on its placed layout, the top on its netlist with the placed partition's views
early: $(CHAIN_PLACED_DEF) $(BUILD)/dpd_array/synth.v $(CHAIN_VIEWS)/dpd_chain.lef
	signoff run signoff/dpd_chain.toml --early $(CHAIN_PLACED_DEF) --out $(BUILD)/signoff-early/dpd_chain
	signoff run signoff/dpd_array.toml --early $(BUILD)/dpd_array/synth.v --out $(BUILD)/signoff-early/dpd_array

# Partition views for the top
views: $(CHAIN_VIEWS)/dpd_chain.lef

# The top's whole run takes its bumps from the grid of its layout
$(ARRAY_WORK)/dpd_array.toml: $(ARRAY_WORK)/bumps.toml signoff/dpd_array.toml
	printf 'include = ["signoff/dpd_array.toml", "%s"]\n' $(ARRAY_WORK)/bumps.toml > $@

# Whole sign-off of release 1.0 and of the release 1.1 ECO, one sign-off run at a time, partition first, with the own checks of both releases beside them; every step runs and any failure fails the target
# The own checks of the two releases run one after the other, because side by side their flat timing sessions and a sign-off run exhausted the memory (runs/eco1.rst, Release build).
# The placed DEFs are made first, since the own checks of both releases read them side by side
signoff: $(CHAIN_FINAL) $(ARRAY_FINAL) $(ARRAY_WORK)/dpd_array.toml eco1-layouts $(ECO1)/dpd_array-eco1.toml \
  $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
	@rm -f $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory -k -j2 signoff-runs own-checks || touch $(BUILD)/signoff.failed
	@if [ -f $(BUILD)/signoff.failed ]; then echo "signoff: a level or a check failed"; exit 1; fi

# The ECO's runs use the release bars, since release 1.1 is declared on them
.PHONY: signoff-runs release-checks own-checks
signoff-runs:
	@rm -f $(BUILD)/signoff-runs.failed
	signoff run signoff/dpd_chain.toml || touch $(BUILD)/signoff-runs.failed
	signoff run $(ARRAY_WORK)/dpd_array.toml || touch $(BUILD)/signoff-runs.failed
	signoff run signoff/dpd_chain-eco1.toml --release || touch $(BUILD)/signoff-runs.failed
	signoff run $(ECO1)/dpd_array-eco1.toml --release || touch $(BUILD)/signoff-runs.failed
	@if [ -f $(BUILD)/signoff-runs.failed ]; then echo "signoff-runs: a level failed"; exit 1; fi

# Own checks of both releases, in turn
own-checks:
	@rm -f $(BUILD)/own-checks.failed
	$(MAKE) --no-print-directory release-checks || touch $(BUILD)/own-checks.failed
	$(MAKE) --no-print-directory eco1-checks || touch $(BUILD)/own-checks.failed
	@if [ -f $(BUILD)/own-checks.failed ]; then echo "own-checks: a check failed"; exit 1; fi

# Own checks of release 1.0
release-checks:
	$(MAKE) --no-print-directory -k xcheck chain-check array-check flat-timing measure scan-false-path scan-sim bist-sim

# Run a check of the project's own: a failure that signoff/pending lists stays open, and a listed check that passes must lose its row
define own_check
	@if $(MAKE) --no-print-directory $(2); then \
	  if grep -q -E '^$(1)[[:space:]]' signoff/pending; then echo "$(1): passes, so remove its row from signoff/pending"; exit 1; fi; \
	  echo "$(1): passed"; \
	elif grep -q -E '^$(1)[[:space:]]' signoff/pending; then \
	  echo "$(1): open, as signoff/pending lists"; \
	else \
	  echo "$(1): FAILED"; exit 1; \
	fi
endef

# Continuous integration
test: bench eco1-bench model floorplan-test eqcheck early
	$(call own_check,placed_dpd_chain,chain-placed-check)
	$(call own_check,floorplan_dpd_chain,chain-check)
	$(call own_check,xcheck_dpd_array,xcheck)
	@echo "test: done"
