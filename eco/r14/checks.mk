# Own checks of release 1.4

R14_SCRIPTS := $(R14)/scripts
R14_CHECKS := $(R14)/checks
R14_FINAL_BENCHES := $(R14_SRC)/tb/scan_shift_tb.sv $(R14_SRC)/tb/bist_final_tb.sv

.PHONY: r14-scripts r14-checks r14-chain-check r14-array-check r14-bist-fault

# Copy of the releases' scripts and final-netlist benches, with the corrected flat timing of eco/t3/flat_timing.patch and
# the changes of eco/r14/scripts.patch
# The copy runs from $(R14) with BUILD=., so that its layouts, constraints and flow settings are those of release 1.4.
R14_SCRIPTS_STAGE := $(R14_CHECKS)/scripts-stage

$(BUILD)/stamps/r14.scripts: FORCE
	@$(STAMP) $@ eco/r14/checks.mk eco/t3/flat_timing.patch eco/r14/scripts.patch $(sort $(wildcard scripts/*))

$(R14_SCRIPTS)/.patched: $(BUILD)/stamps/r14.scripts $(R14_SRC)/.patched
	rm -rf $(R14_SCRIPTS_STAGE)
	mkdir -p $(R14_SCRIPTS_STAGE)
	cp -r scripts $(R14_SCRIPTS_STAGE)/scripts
	rm -rf $(R14_SCRIPTS_STAGE)/scripts/__pycache__
	mkdir $(R14_SCRIPTS_STAGE)/scripts/tb
	cp $(R14_FINAL_BENCHES) $(R14_SCRIPTS_STAGE)/scripts/tb/
	patch -p1 --quiet --no-backup-if-mismatch -d $(R14_SCRIPTS_STAGE) < eco/t3/flat_timing.patch
	patch -p1 --quiet --no-backup-if-mismatch -d $(R14_SCRIPTS_STAGE) < eco/r14/scripts.patch
	@# Write only the files whose content changed, so that the flat timing sessions of an unchanged script stay current
	rsync -r --checksum --delete $(R14_SCRIPTS_STAGE)/scripts/ $(R14_SCRIPTS)/
	touch $@

r14-scripts: $(R14_SCRIPTS)/.patched

# Run a rule of the copied makefiles in $(R14)
R14_COPY = -C $(R14) BUILD=.

# Run a rule of this file again through the makefile that make was started with, which includes it
R14_SELF = -f $(firstword $(MAKEFILE_LIST))

# The final-netlist simulations of the copy, with the release's models and benches and the releases' build lock
R14_SIM_VARIABLES = FINALSIM_LOCK=$(abspath $(FINALSIM_LOCK)) FINALSIM_MEMORY=src/rtl/mem \
  FINALSIM_SCAN_TB=scripts/tb/scan_shift_tb.sv FINALSIM_BIST_TB=scripts/tb/bist_final_tb.sv
R14_FINALSIM := checks/finalsim

R14_OWN_CHECKS := xcheck floorplan_dpd_chain floorplan_dpd_array flat_timing measure scan_false_path scan_sim bist_sim \
  power_stream

.PHONY: $(foreach check,$(R14_OWN_CHECKS),r14-check-$(check))

# Every check runs, one after the other, and any failure fails the target
# The checks judge the layouts as they stand and never start a flow stage, so a missing layout fails its check.
r14-checks: $(R14_SCRIPTS)/.patched
	@mkdir -p $(R14_CHECKS)
	@rm -f $(R14_CHECKS)/failed
	@$(foreach check,$(R14_OWN_CHECKS),$(MAKE) --no-print-directory $(R14_SELF) r14-check-$(check) || touch $(R14_CHECKS)/failed;)
	@if [ -f $(R14_CHECKS)/failed ]; then echo "r14-checks: a check failed"; exit 1; fi
	@echo "r14-checks: every check passed"

# Four-state reset of the array, run where the file list names the release's sources
r14-check-xcheck: $(R14_SRC)/.patched
	$(call own_check,r14_xcheck,-C $(R14_SRC) -f $(CURDIR)/tools/tools.mk xcheck BUILD=$(abspath $(R14_CHECKS)))

r14-check-floorplan_dpd_chain: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_floorplan_dpd_chain,$(R14_SELF) r14-chain-check)

r14-check-floorplan_dpd_array: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_floorplan_dpd_array,$(R14_SELF) r14-array-check)

r14-check-flat_timing: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_flat_timing,$(R14_SELF) r14-flat-timing)

r14-check-measure: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_measure,$(R14_COPY) -f scripts/checks.mk measure)

r14-check-scan_false_path: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_scan_false_path,$(R14_COPY) -f scripts/checks.mk scan-false-path)

r14-check-scan_sim: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_scan_sim,$(R14_COPY) -f scripts/final_sims.mk scan-sim $(R14_SIM_VARIABLES) FINALSIM=$(R14_FINALSIM))

r14-check-bist_sim: $(R14_SCRIPTS)/.patched
	$(call own_check,r14_bist_sim,$(R14_COPY) -f scripts/final_sims.mk bist-sim $(R14_SIM_VARIABLES) FINALSIM=$(R14_FINALSIM))

r14-check-power_stream:
	$(call own_check,r14_power_stream,$(R14_SELF) r14-power-stream-goal)

# Floorplan of the routed levels, the top with the partition's abstract
r14-chain-check: $(R14_SCRIPTS)/.patched
	cd $(R14) && python3 scripts/check_floorplan.py dpd_chain $(CURDIR)/$(R14_CHAIN_ECO)/6_final.def --routed \
	  --settings flow/dpd_chain/config.mk dpd_chain/outline.mk

r14-array-check: $(R14_SCRIPTS)/.patched
	cd $(R14) && python3 scripts/check_floorplan.py dpd_array $(CURDIR)/$(R14_ARRAY_ECO)/6_final.def --routed \
	  --settings flow/dpd_array/config.mk dpd_array/outline.mk --lef dpd_chain/views/dpd_chain.lef

# Flat timing, in the job slots of a calling make or else four sessions at once, as the releases' checks run it
# Make skips a session whose log is newer than its inputs, so every log's verdict is read again.
.PHONY: r14-flat-timing
r14-flat-timing: $(R14_SCRIPTS)/.patched
	$(MAKE) --no-print-directory $(R14_COPY) -f scripts/checks.mk flat-timing
	@for corner in SS FF; do for mode in func shift capture mbist; do \
	  grep "^flat_timing: $$mode $$corner .* PASS$$" $(R14_CHECKS)/flat/$${mode}_$$corner.log \
	    || { echo "r14-flat-timing: $(R14_CHECKS)/flat/$${mode}_$$corner.log holds no passing verdict"; exit 1; }; \
	done; done

# Simulation binaries of the release's layouts, built ahead of the checks
.PHONY: r14-sim-builds
r14-sim-builds: $(R14_SCRIPTS)/.patched
	$(MAKE) --no-print-directory $(R14_COPY) -f scripts/final_sims.mk finalsim-builds $(R14_SIM_VARIABLES) FINALSIM=$(R14_FINALSIM)

# Streaming power of release 1.4, against the 1.2 goal of 70% of release 1.1's 65.99 mW on the same workload and method
# The 1.1 figure is the measured one of runs/r12.rst, since release 1.1's layout is not built with release 1.4.
POWER_SOURCES_r14 := $(R14_SRC)/.patched
R14_STREAM_BEFORE_MW := 65.99

.PHONY: r14-power-stream-goal
r14-power-stream-goal:
	$(MAKE) --no-print-directory r12-power-stream POWER_RELEASE=r14
	python3 -c 'import json, sys; \
	  after, before, ratio = json.load(open(sys.argv[1]))["figures"]["power_mw"], float(sys.argv[2]), float(sys.argv[3]); \
	  print("r14-power-stream-goal: streaming %.2f mW against %.2f mW in release 1.1, %.1f%%, goal %.0f%%" % (after, before, 100 * after / before, 100 * ratio)); \
	  sys.exit(0 if after <= ratio * before else 1)' \
	  $(POWER)/r14-stream/report.json $(R14_STREAM_BEFORE_MW) $(R12_STREAM_RATIO)
