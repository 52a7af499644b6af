# Own checks of release 1.3

T3_SCRIPTS := $(T3)/scripts
T3_CHECKS := $(T3)/checks
T3_FLAT_TIMING_PATCH := $(wildcard eco/t3/flat_timing.patch)
T3_FINAL_BENCHES := $(T3_SRC)/tb/scan_shift_tb.sv $(T3_SRC)/tb/bist_final_tb.sv
T3_RENAME := s/\bdpd_(chain|array)\b/dpd_\1_t3/g; s/\bdpd_(chain|array)_(func|shift|capture|mbist|flow|view|slow|fast|typical|\$$)/dpd_\1_t3_\2/g

.PHONY: t3-scripts t3-checks t3-chain-check t3-array-check t3-power t3-power-stream t3-bist-fault

# Copy of the releases' scripts and final-netlist benches, with the corrected flat timing, the derivative's names and its counts
# The copy is made to run from $(T3) with BUILD=., so that its layouts, constraints and flow settings are those of the derivative.
# The corrected flat timing is applied only while eco/t3/flat_timing.patch exists.
T3_SCRIPTS_STAGE := $(T3_CHECKS)/scripts-stage

$(BUILD)/stamps/t3.scripts: FORCE
	@$(STAMP) $@ eco/t3/checks.mk eco/t3/scripts.patch $(T3_FLAT_TIMING_PATCH) $(sort $(wildcard scripts/*))

$(T3_SCRIPTS)/.patched: $(BUILD)/stamps/t3.scripts $(T3_SRC)/.patched
	rm -rf $(T3_SCRIPTS_STAGE)
	mkdir -p $(T3_SCRIPTS_STAGE)
	cp -r scripts $(T3_SCRIPTS_STAGE)/scripts
	rm -rf $(T3_SCRIPTS_STAGE)/scripts/__pycache__
	mkdir $(T3_SCRIPTS_STAGE)/scripts/tb
	cp $(T3_FINAL_BENCHES) $(T3_SCRIPTS_STAGE)/scripts/tb/
	$(if $(T3_FLAT_TIMING_PATCH),patch -p1 --quiet --no-backup-if-mismatch -d $(T3_SCRIPTS_STAGE) < $(T3_FLAT_TIMING_PATCH),\
	  @echo "t3-scripts: eco/t3/flat_timing.patch does not exist, so the flat timing is the releases' own")
	grep -rlE 'dpd_(chain|array)' $(T3_SCRIPTS_STAGE)/scripts | xargs sed -i -E '$(T3_RENAME)'
	patch -p1 --quiet --no-backup-if-mismatch -d $(T3_SCRIPTS_STAGE) < eco/t3/scripts.patch
	@# Write only the files whose content changed, so that the flat timing sessions of an unchanged script stay current
	rsync -r --checksum --delete $(T3_SCRIPTS_STAGE)/scripts/ $(T3_SCRIPTS)/
	touch $@

t3-scripts: $(T3_SCRIPTS)/.patched

# Run a rule of the copied makefiles in $(T3)
T3_COPY = -C $(T3) BUILD=.

# Run a rule of this file again through the makefile that make was started with, which includes it
T3_SELF = -f $(firstword $(MAKEFILE_LIST))

# The final-netlist simulations of the copy, with the derivative's models and benches and the releases' build lock
T3_SIM_VARIABLES = FINALSIM_LOCK=$(abspath $(FINALSIM_LOCK)) FINALSIM_MEMORY=src/rtl/mem \
  FINALSIM_SCAN_TB=scripts/tb/scan_shift_tb.sv FINALSIM_BIST_TB=scripts/tb/bist_final_tb.sv
T3_FINALSIM := checks/finalsim

# The power check reads the sign-off runs' reports, so t3-signoff-runs runs it after them
T3_OWN_CHECKS := xcheck floorplan_dpd_chain floorplan_dpd_array flat_timing measure scan_false_path scan_sim bist_sim

.PHONY: $(foreach check,$(T3_OWN_CHECKS) power,t3-check-$(check))

# Every check runs, one after the other, and any failure fails the target
# The checks judge the layouts as they stand and never start a flow stage, so a missing layout fails its check.
t3-checks: $(T3_SCRIPTS)/.patched
	@mkdir -p $(T3_CHECKS)
	@rm -f $(T3_CHECKS)/failed
	@$(foreach check,$(T3_OWN_CHECKS),$(MAKE) --no-print-directory $(T3_SELF) t3-check-$(check) || touch $(T3_CHECKS)/failed;)
	@if [ -f $(T3_CHECKS)/failed ]; then echo "t3-checks: a check failed"; exit 1; fi
	@echo "t3-checks: every check passed"

# Four-state reset of the array, run where the file list names the derivative's sources
t3-check-xcheck: $(T3_SRC)/.patched
	$(call own_check,t3_xcheck,-C $(T3_SRC) -f $(CURDIR)/tools/tools.mk xcheck BUILD=$(abspath $(T3_CHECKS)))

t3-check-floorplan_dpd_chain: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_floorplan_dpd_chain,$(T3_SELF) t3-chain-check)

t3-check-floorplan_dpd_array: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_floorplan_dpd_array,$(T3_SELF) t3-array-check)

t3-check-flat_timing: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_flat_timing,$(T3_SELF) t3-flat-timing)

t3-check-measure: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_measure,$(T3_COPY) -f scripts/checks.mk measure)

t3-check-scan_false_path: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_scan_false_path,$(T3_COPY) -f scripts/checks.mk scan-false-path)

t3-check-scan_sim: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_scan_sim,$(T3_COPY) -f scripts/final_sims.mk scan-sim $(T3_SIM_VARIABLES) FINALSIM=$(T3_FINALSIM))

t3-check-bist_sim: $(T3_SCRIPTS)/.patched
	$(call own_check,t3_bist_sim,$(T3_COPY) -f scripts/final_sims.mk bist-sim $(T3_SIM_VARIABLES) FINALSIM=$(T3_FINALSIM))

t3-check-power:
	$(call own_check,t3_power,$(T3_SELF) t3-power)

# Floorplan of the routed levels, the top with the derivative partition's abstract
t3-chain-check: $(T3_SCRIPTS)/.patched
	cd $(T3) && python3 scripts/check_floorplan.py dpd_chain_t3 $(CURDIR)/$(T3_CHAIN_ECO)/6_final.def --routed

t3-array-check: $(T3_SCRIPTS)/.patched
	cd $(T3) && python3 scripts/check_floorplan.py dpd_array_t3 $(CURDIR)/$(T3_ARRAY_ECO)/6_final.def --routed

# Flat timing, in the job slots of a calling make or else four sessions at once, as the releases' checks run it
# Make skips a session whose log is newer than its inputs, so every log's verdict is read again.
.PHONY: t3-flat-timing
t3-flat-timing: $(T3_SCRIPTS)/.patched
	$(MAKE) --no-print-directory $(T3_COPY) -f scripts/checks.mk flat-timing
	@for corner in SS FF; do for mode in func shift capture mbist; do \
	  grep "^flat_timing: $$mode $$corner .* PASS$$" $(T3_CHECKS)/flat/$${mode}_$$corner.log \
	    || { echo "t3-flat-timing: $(T3_CHECKS)/flat/$${mode}_$$corner.log holds no passing verdict"; exit 1; }; \
	done; done

# Simulation binaries of the derivative's layouts, built ahead of the checks
.PHONY: t3-sim-builds
t3-sim-builds: $(T3_SCRIPTS)/.patched
	$(MAKE) --no-print-directory $(T3_COPY) -f scripts/final_sims.mk finalsim-builds $(T3_SIM_VARIABLES) FINALSIM=$(T3_FINALSIM)

# Planted fault that drops the last macro's done at the hub stage of the BIST status
# No netlist of the faulty RTL exists, so the top's RTL stands in for its final netlist, beside the routed partition netlists
# under every instance. The same form on the unchanged RTL must pass, so that the failure is the fault's.
T3_FAULT := last_bist_done_ignored
T3_FAULT_DIR := $(T3_CHECKS)/$(T3_FAULT)
T3_TOP_RTL := rtl/chain/dpd_pkg.sv $(addprefix rtl/common/,cdc_sync.sv clock_buffer.sv clock_gate.sv clock_mux.sv test_mux.sv) \
  $(addprefix rtl/top/,array_clock_reset.sv array_registers.sv axil_slave.sv bist_controller.sv chain_spine.sv dpd_array.sv \
  feedback_aligner.sv register_bridge.sv tap_controller.sv)

$(T3_FAULT_DIR)/src/.patched: $(T3_SRC)/.patched eco/t3/faults/$(T3_FAULT).patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(T3_SRC)/rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < eco/t3/faults/$(T3_FAULT).patch
	touch $@

# Build each form with the copy's BIST rule, the top's RTL given as its netlist
t3_fault_build = $(MAKE) --no-print-directory $(T3_COPY) -f scripts/final_sims.mk $(1)/bist/Vbist_final_tb $(T3_SIM_VARIABLES) \
  FINALSIM=$(1) FINALSIM_ARRAY_NETLIST="$(addprefix $(2)/,$(T3_TOP_RTL))"

t3-bist-fault: $(T3_SCRIPTS)/.patched $(T3_FAULT_DIR)/src/.patched
	$(call t3_fault_build,checks/$(T3_FAULT)/unchanged,src)
	$(call t3_fault_build,checks/$(T3_FAULT)/faulty,checks/$(T3_FAULT)/src)
	@echo "t3-bist-fault: the unchanged top's RTL with the routed partitions"
	$(T3_FAULT_DIR)/unchanged/bist/Vbist_final_tb $(FINALSIM_RUN) > $(T3_FAULT_DIR)/unchanged.log 2>&1 \
	  || { grep -m 5 'bist: FAIL' $(T3_FAULT_DIR)/unchanged.log; exit 1; }
	grep 'bist: PASSED' $(T3_FAULT_DIR)/unchanged.log
	@echo "t3-bist-fault: the faulty top's RTL with the routed partitions, which must fail"
	! $(T3_FAULT_DIR)/faulty/bist/Vbist_final_tb $(FINALSIM_RUN) > $(T3_FAULT_DIR)/faulty.log 2>&1
	grep -m 5 'bist: FAIL' $(T3_FAULT_DIR)/faulty.log
	grep -q 'bist: macro 55 (chain 7, macro 6) done 0' $(T3_FAULT_DIR)/faulty.log
	@echo "t3-bist-fault: the BIST run fails with macro 55 never done, and passes without the fault"

# Peak power at the sign-off workload, read from the whole sign-off run, and streaming power by the 1.2 method
T3_POWER := $(T3_CHECKS)/power
T3_PEAK_REPORT := $(BUILD)/signoff/dpd_chain_t3/report.json
T3_PEAK_ARRAY_REPORT := $(BUILD)/signoff/dpd_array_t3/report.json
T3_STREAM_CONFIG := $(T3_POWER)/config/dpd_chain_t3-stream.toml
T3_STREAM_BENCH := $(T3_POWER)/stream_tb.sv
T3_POWER_JOBS := 4

# The streaming run comes first, so that a missing sign-off report still leaves its figure
t3-power: t3-power-stream
	python3 eco/t3/power/power_figures.py --peak $(T3_PEAK_REPORT) --array $(T3_PEAK_ARRAY_REPORT) \
	  --stream $(T3_POWER)/stream/report.json --chain-def $(T3_CHAIN_FINAL) --array-def $(T3_ARRAY_FINAL)

# The 1.2 streaming bench and configuration, pointed at the derivative's partition
$(T3_STREAM_BENCH): eco/r12/stream_tb.sv eco/t3/checks.mk
	@mkdir -p $(@D)
	sed -E 's/\bdpd_chain\b/dpd_chain_t3/g' $< > $@
	grep -q '^  dpd_chain_t3 dut ($$' $@

$(T3_STREAM_CONFIG): signoff/dpd_chain_t3.toml eco/r12/power_config.py $(T3_STREAM_BENCH)
	python3 eco/r12/power_config.py signoff/dpd_chain_t3.toml --out $(@D)
	sed -i 's|"eco/r12/stream_tb.sv"|"$(T3_STREAM_BENCH)"|' $(@D)/dpd_chain_t3-stream.json
	grep -q '"$(T3_STREAM_BENCH)"' $(@D)/dpd_chain_t3-stream.json
	signoff validate $@

t3-power-stream: $(T3_SRC)/.patched $(T3_STREAM_CONFIG)
	signoff run $(T3_STREAM_CONFIG) --only power -j $(T3_POWER_JOBS) --out $(T3_POWER)/stream
