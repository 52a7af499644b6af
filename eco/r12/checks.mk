# Own checks of release 1.2

R12_VARIANT := r12
R12_CHAIN_LAYOUT := $(BUILD)/dpd_chain/results/asap7/dpd_chain/$(R12_VARIANT)
R12_ARRAY_LAYOUT := $(BUILD)/dpd_array/results/asap7/dpd_array/$(R12_VARIANT)
R12_PARTITION_VIEWS := $(R12)/dpd_chain/views
R12_CHAIN_MAP := $(CHAIN_RESULTS)/scan_chains.map
R12_ARRAY_MAP := $(ARRAY_RESULTS)/scan_chains.map
R12_CHECKS := $(R12)/checks
R12_FINALSIM := $(R12)/finalsim
R12_COMMITTED_CHAINS := handoff/scan_chains.txt

# The release 1.0 rules, pointed at the 1.2 layouts and the patched testbenches
R12_CHECK_VARIABLES = BUILD=$(BUILD) CHECKS_DIR=$(R12_CHECKS) CHAIN_FINAL_DIR=$(R12_CHAIN_LAYOUT) \
  ARRAY_FINAL_DIR=$(R12_ARRAY_LAYOUT)
R12_SIM_VARIABLES = BUILD=$(BUILD) FINALSIM=$(R12_FINALSIM) FINALSIM_CHAIN_NETLIST=$(R12_CHAIN_LAYOUT)/6_final.v \
  FINALSIM_ARRAY_NETLIST=$(R12_ARRAY_LAYOUT)/6_final.v FINALSIM_CHAIN_MAP=$(R12_CHAIN_MAP) FINALSIM_ARRAY_MAP=$(R12_ARRAY_MAP) \
  FINALSIM_SCAN_TB=$(R12_SRC)/tb/scan_shift_tb.sv FINALSIM_BIST_TB=$(R12_SRC)/tb/bist_final_tb.sv \
  FINALSIM_MEMORY=$(R12_SRC)/rtl/mem

R12_OWN_CHECKS := xcheck floorplan_dpd_chain floorplan_dpd_array flat_timing measure scan_false_path chain_map scan_sim \
  bist_sim power_stream

.PHONY: r12-checks $(foreach check,$(R12_OWN_CHECKS),r12-check-$(check)) r12-chain-check r12-array-check r12-measure \
  r12-chain-map

# Every check runs, one after the other, and any failure fails the target
# The checks judge the layouts as they stand and never start a flow stage, so a missing layout fails its check.
r12-checks: $(R12_SRC)/.patched
	@mkdir -p $(R12_CHECKS)
	@rm -f $(R12_CHECKS)/failed
	@$(foreach check,$(R12_OWN_CHECKS),$(MAKE) --no-print-directory r12-check-$(check) || touch $(R12_CHECKS)/failed;)
	@if [ -f $(R12_CHECKS)/failed ]; then echo "r12-checks: a check failed"; exit 1; fi
	@echo "r12-checks: every check passed"

# Four-state reset of the array, run where the file list names the patched sources
r12-check-xcheck:
	$(call own_check,r12_xcheck,-C $(R12_SRC) -f $(CURDIR)/tools/tools.mk xcheck BUILD=$(abspath $(R12_CHECKS)))

r12-check-floorplan_dpd_chain:
	$(call own_check,r12_floorplan_dpd_chain,r12-chain-check)

r12-check-floorplan_dpd_array:
	$(call own_check,r12_floorplan_dpd_array,r12-array-check)

r12-check-flat_timing:
	$(call own_check,r12_flat_timing,-f scripts/checks.mk flat-timing $(R12_CHECK_VARIABLES))

r12-check-measure:
	$(call own_check,r12_measure,r12-measure)

r12-check-scan_false_path:
	$(call own_check,r12_scan_false_path,-f scripts/checks.mk scan-false-path $(R12_CHECK_VARIABLES))

r12-check-chain_map:
	$(call own_check,r12_chain_map,r12-chain-map)

r12-check-scan_sim:
	$(call own_check,r12_scan_sim,-f scripts/final_sims.mk scan-sim $(R12_SIM_VARIABLES))

r12-check-bist_sim:
	$(call own_check,r12_bist_sim,-f scripts/final_sims.mk bist-sim $(R12_SIM_VARIABLES))

# Streaming power of releases 1.1 and 1.2 on the same workload and method, against the goal of 70%
.PHONY: r12-check-power_stream
r12-check-power_stream:
	$(call own_check,r12_power_stream,r12-power-stream-goal)

.PHONY: r12-power-stream-goal
r12-power-stream-goal:
	$(MAKE) --no-print-directory r12-power-stream POWER_RELEASE=eco1
	$(MAKE) --no-print-directory r12-power-stream POWER_RELEASE=r12
	$(MAKE) --no-print-directory r12-power-goal

# Simulation binaries of the 1.2 layouts, built ahead of the checks
.PHONY: r12-sim-builds
r12-sim-builds: $(R12_SRC)/.patched
	$(MAKE) --no-print-directory -f scripts/final_sims.mk finalsim-builds $(R12_SIM_VARIABLES)

# Floorplan of the routed levels, the top with the 1.2 partition's abstract
r12-chain-check:
	python3 scripts/check_floorplan.py dpd_chain $(R12_CHAIN_LAYOUT)/6_final.def --routed

r12-array-check:
	python3 scripts/check_floorplan.py dpd_array $(R12_ARRAY_LAYOUT)/6_final.def --routed --lef $(R12_PARTITION_VIEWS)/dpd_chain.lef

# Level measurements, with the clock arrival of the flat run on the 1.2 layouts
r12-measure: $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
	python3 scripts/measure_levels.py --build $(BUILD) --flat $(R12_CHECKS)/flat --variant $(R12_VARIANT) \
	  --partition-lef $(R12_PARTITION_VIEWS)/dpd_chain.lef

# Chain map traced from the 1.2 netlists, which must equal the committed map of release 1.0
# The registers' edges in scan shift come from the project's shift constraints, read on the flow's parasitics.
R12_MAP_CHECK = $(R12_CHECKS)/chains

r12-chain-map: HANDOFF_WORK = $(R12_MAP_CHECK)
r12-chain-map: HANDOFF_ENV = $(HANDOFF_LIBS) HANDOFF_DESIGN=dpd_array HANDOFF_CORNERS=SS HANDOFF_ROLE=edges \
  HANDOFF_SDC=constraints/dpd_array_shift.sdc HANDOFF_NETLIST=$(R12_MAP_CHECK)/dpd_array.v \
  HANDOFF_SPEF=$(R12_ARRAY_LAYOUT)/6_final.spef HANDOFF_PARTITION_SPEF=$(R12_CHAIN_LAYOUT)/6_final.spef \
  HANDOFF_OUT=$(R12_MAP_CHECK)/scan_edges.txt
r12-chain-map:
	@mkdir -p $(R12_MAP_CHECK)
	@rm -f $(R12_MAP_CHECK)/dpd_array.v $(R12_MAP_CHECK)/scan_edges.txt $(R12_MAP_CHECK)/scan_chains.txt
	python3 scripts/handoff_netlist.py --top $(R12_ARRAY_LAYOUT)/6_final.v --partition $(R12_CHAIN_LAYOUT)/6_final.v \
	  --out $(R12_MAP_CHECK)/dpd_array.v
	$(call handoff_session,scripts/handoff_session.tcl,scan_edges)
	python3 scripts/handoff_chains.py --netlist $(R12_MAP_CHECK)/dpd_array.v --top dpd_array --partition dpd_chain \
	  --top-map $(R12_ARRAY_MAP) --partition-map $(R12_CHAIN_MAP) --edges $(R12_MAP_CHECK)/scan_edges.txt \
	  --liberty $(call corner_libs,SS) --out $(R12_MAP_CHECK)/scan_chains.txt
	@cmp -s $(R12_MAP_CHECK)/scan_chains.txt $(R12_COMMITTED_CHAINS) || { \
	  echo "r12-chain-map: the chains of the 1.2 netlists differ from $(R12_COMMITTED_CHAINS):"; \
	  diff $(R12_COMMITTED_CHAINS) $(R12_MAP_CHECK)/scan_chains.txt | head -20; exit 1; }
	@echo "r12-chain-map: the 1.2 netlists hold the chains of $(R12_COMMITTED_CHAINS)"
