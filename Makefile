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
include eco/r12/power.mk
include eco/r12/handoff.mk
include eco/t3/t3.mk
include eco/t3/flow.mk
include eco/t3/flat.mk
include eco/t3/f2.mk
include eco/t3/checks.mk
include eco/r14/r14.mk
include eco/r14/flow.mk
include eco/r14/checks.mk
include eco/r14/handoff.mk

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

# Testbench, coverage and mutants on the RTL
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(foreach level,$(LEVELS),bench-$(level))

bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/$*

# Reference model self-test, of release 1.0 and of the release 1.4 and derivative copies
model: $(R14_SRC)/.patched $(T3_SRC)/.patched
	python3 model/test_model.py
	cd $(R14_SRC) && python3 model/test_model.py
	cd $(T3_SRC) && python3 model/test_model.py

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
	signoff run signoff/dpd_chain.toml --early $(CHAIN_PLACED_DEF) -j $(TOOL_THREADS) --out $(BUILD)/signoff-early/dpd_chain
	signoff run signoff/dpd_array.toml --early $(BUILD)/dpd_array/synth.v -j $(TOOL_THREADS) --out $(BUILD)/signoff-early/dpd_array

# Partition views for the top
views: $(CHAIN_VIEWS)/dpd_chain.lef

# The top's whole run takes its bumps from the grid of its layout
$(ARRAY_WORK)/dpd_array.toml: $(ARRAY_WORK)/bumps.toml signoff/dpd_array.toml
	printf 'include = ["signoff/dpd_array.toml", "%s"]\n' $(ARRAY_WORK)/bumps.toml > $@

# Releases that make signoff builds and signs off, the base first
# Release 1.4 is a new layout that replaces the ECO stages of releases 1.1 and 1.2, and the derivative builds on its
# sources, so those two are built. The rules of releases 1.0 to 1.2 stay for RELEASES="1.0 1.1 1.2", and their
# measured build is the release build of commit d2580a6.
RELEASES ?= 1.4 1.3

.PHONY: signoff-runs sim-builds release-checks $(foreach release,$(RELEASES),signoff-$(release) layouts-$(release) \
  signoff-runs-$(release) sim-builds-$(release) own-checks-$(release))

# Layouts and run configurations of each release
# The placed DEFs come with every release, since the level measurements of each release read them.
layouts-1.0: $(CHAIN_FINAL) $(ARRAY_FINAL) $(ARRAY_WORK)/dpd_array.toml $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
layouts-1.1: eco1-layouts $(ECO1)/dpd_array-eco1.toml $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
layouts-1.2: r12-layouts $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
layouts-1.3: t3-layouts
layouts-1.4: r14-layouts

# Sign-off runs of each release, partition first, the top even when the partition fails
# The ECO releases take the release bars, since they are declared on them.
signoff-runs-1.0:
	@rm -f $(BUILD)/$@.failed
	signoff run signoff/dpd_chain.toml || touch $(BUILD)/$@.failed
	signoff run $(ARRAY_WORK)/dpd_array.toml || touch $(BUILD)/$@.failed
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi

signoff-runs-1.1:
	@rm -f $(BUILD)/$@.failed
	signoff run signoff/dpd_chain-eco1.toml --release || touch $(BUILD)/$@.failed
	signoff run $(ECO1)/dpd_array-eco1.toml --release || touch $(BUILD)/$@.failed
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi

signoff-runs-1.2:
	$(MAKE) --no-print-directory r12-signoff-runs

signoff-runs-1.3:
	$(MAKE) --no-print-directory t3-signoff-runs

signoff-runs-1.4:
	$(MAKE) --no-print-directory r14-signoff-runs

# Sign-off runs of every release in turn, since only one whole sign-off may run at a time
signoff-runs:
	@rm -f $(BUILD)/$@.failed
	@$(foreach release,$(RELEASES),$(MAKE) --no-print-directory signoff-runs-$(release) || touch $(BUILD)/$@.failed;)
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi

# Own checks of each release
own-checks-1.0: release-checks
own-checks-1.1: eco1-checks
own-checks-1.2: r12-checks
own-checks-1.3: t3-checks
own-checks-1.4: r14-checks

# Own checks of release 1.0, one after the other, since the measurements read the flat timing run
RELEASE_OWN_CHECKS := xcheck chain-check array-check flat-timing measure scan-false-path scan-sim bist-sim

release-checks:
	@rm -f $(BUILD)/$@.failed
	@$(foreach check,$(RELEASE_OWN_CHECKS),$(MAKE) --no-print-directory $(check) || touch $(BUILD)/$@.failed;)
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a check failed"; exit 1; fi
	@echo "$@: every check passed"

# Final-netlist simulation binaries, built one after the other ahead of the own checks
# The own checks then find them current. A release without an entry here builds its binaries in its own checks.
SIM_BUILDS_1.0 := finalsim-builds
SIM_BUILDS_1.1 := eco1-sim-builds
SIM_BUILDS_1.2 := r12-sim-builds
SIM_BUILDS_1.3 := t3-sim-builds
SIM_BUILDS_1.4 := r14-sim-builds

$(foreach release,$(RELEASES),sim-builds-$(release)): sim-builds-%:
	$(if $(SIM_BUILDS_$*),$(MAKE) --no-print-directory -j1 $(SIM_BUILDS_$*),@echo "$@: left to the own checks")

sim-builds:
	@rm -f $(BUILD)/$@.failed
	@$(foreach release,$(RELEASES),$(MAKE) --no-print-directory sim-builds-$(release) || touch $(BUILD)/$@.failed;)
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a build failed"; exit 1; fi

# Job slots of make signoff
# The sign-off runs hold one slot, in turn, and the simulation builds and own checks share the others. A build also
# waits for its lock, so beside a sign-off run there are at most one build (3.3 GB) and three flat timing sessions,
# and four sessions once the builds have ended. A session of the derivative takes 5.5 GB against 4.2 GB for the
# releases', so four of them and a whole run of the top (21.4 GB) leave about 3.6 GB of the 47 GB free. Six slots,
# as for three releases (runs/r12_buildtime.rst), would allow five such sessions and more memory than the machine has.
SIGNOFF_SLOTS := 5

# The simulation builds and own checks run at a lower priority than the sign-off runs, which are the longest path
# In the release build of commit 1408769 they shared the processors equally, and the sign-off runs took up to twice
# their time on an idle machine (runs/r12_buildtime.rst).
CHECK_NICE := nice -n 10

niced-%:
	$(CHECK_NICE) $(MAKE) --no-print-directory $*

# Reverse a list
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# Build, sign off and check one release, for example make signoff-1.1
$(foreach release,$(RELEASES),signoff-$(release)): signoff-%: layouts-%
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_SLOTS) signoff-runs-$* niced-sim-builds-$* niced-own-checks-$* \
	  || { echo "$@: a level or a check failed"; exit 1; }

# The derivative alone, from an empty build
.PHONY: signoff-t3
signoff-t3: signoff-1.3

# Build, sign off and check every release
# Every step runs, and any failure fails the target. The layouts come first, and the own checks then start newest first.
signoff: $(foreach release,$(RELEASES),layouts-$(release))
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_SLOTS) signoff-runs niced-sim-builds \
	  $(foreach release,$(call reverse,$(RELEASES)),niced-own-checks-$(release)) \
	  || { echo "signoff: a level or a check failed"; exit 1; }

# Hand-off views of each release, each in its own folder: build/handoff, build/handoff-eco1, build/handoff-r12 and
# build/handoff-r14
# The derivative's views come with its release.
HANDOFF_RELEASES ?= 1.4
handoff-1.1: handoff-eco1
handoff-1.2: handoff-r12
handoff-1.4: handoff-r14

# Hand-off views of every release in turn, each built and read back after make signoff; any failure fails the target
.PHONY: handoff $(foreach release,$(HANDOFF_RELEASES),handoff-$(release))
handoff:
	@rm -f $(BUILD)/$@.failed
	@$(foreach release,$(HANDOFF_RELEASES),$(MAKE) --no-print-directory handoff-$(release) || touch $(BUILD)/$@.failed;)
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: the views of a release failed"; exit 1; fi
	@echo "$@: the views of releases $(HANDOFF_RELEASES) were built and read back"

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

# Sign-off runs of the benches in continuous integration, three at a time
# Each run takes four cores (TOOL_THREADS), so the three stay within the machine's 15. The steps after them stay
# serial, because under a job server the layout flow's make would run its stage goals side by side.
CI_BENCH_SLOTS := 3

.PHONY: ci-benches
ci-benches:
	$(MAKE) --no-print-directory --output-sync=target -j$(CI_BENCH_SLOTS) bench eco1-bench r12-bench-ci t3-bench-ci \
	  r14-bench-ci

# Continuous integration
test: ci-benches model floorplan-test eqcheck early
	$(call own_check,placed_dpd_chain,chain-placed-check)
	$(call own_check,floorplan_dpd_chain,chain-check)
	$(call own_check,xcheck_dpd_array,xcheck)
	@echo "test: done"
