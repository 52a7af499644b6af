# Own checks and hand-off of release 1.1

ECO1_VARIANT := eco1
ECO1_CHAIN_LAYOUT := $(BUILD)/dpd_chain/results/asap7/dpd_chain/$(ECO1_VARIANT)
ECO1_ARRAY_LAYOUT := $(BUILD)/dpd_array/results/asap7/dpd_array/$(ECO1_VARIANT)
ECO1_PARTITION_VIEWS := $(ECO1)/dpd_chain/views
ECO1_CHAIN_MAP := $(CHAIN_RESULTS)/scan_chains.map
ECO1_ARRAY_MAP := $(ARRAY_RESULTS)/scan_chains.map
ECO1_CHECKS := $(ECO1)/checks
ECO1_FINALSIM := $(ECO1)/finalsim
ECO1_COMMITTED_CHAINS := handoff/scan_chains.txt

# The release 1.0 rules, pointed at the ECO layouts and the patched testbenches
ECO1_CHECK_VARIABLES = BUILD=$(BUILD) CHECKS_DIR=$(ECO1_CHECKS) CHAIN_FINAL_DIR=$(ECO1_CHAIN_LAYOUT) \
  ARRAY_FINAL_DIR=$(ECO1_ARRAY_LAYOUT)
ECO1_SIM_VARIABLES = BUILD=$(BUILD) FINALSIM=$(ECO1_FINALSIM) FINALSIM_CHAIN_NETLIST=$(ECO1_CHAIN_LAYOUT)/6_final.v \
  FINALSIM_ARRAY_NETLIST=$(ECO1_ARRAY_LAYOUT)/6_final.v FINALSIM_CHAIN_MAP=$(ECO1_CHAIN_MAP) FINALSIM_ARRAY_MAP=$(ECO1_ARRAY_MAP) \
  FINALSIM_SCAN_TB=$(ECO1_SRC)/tb/scan_shift_tb.sv FINALSIM_BIST_TB=$(ECO1_SRC)/tb/bist_final_tb.sv \
  FINALSIM_MEMORY=$(ECO1_SRC)/rtl/mem

ECO1_OWN_CHECKS := xcheck floorplan_dpd_chain floorplan_dpd_array flat_timing measure scan_false_path chain_map scan_sim \
  bist_sim

.PHONY: eco1-checks $(foreach check,$(ECO1_OWN_CHECKS),eco1-check-$(check)) eco1-chain-check eco1-array-check eco1-measure \
  eco1-chain-map handoff-eco1

# Every check runs, one after the other, and any failure fails the target
# The checks judge the layouts as they stand and never start a flow stage, so a missing layout fails its check.
eco1-checks: $(ECO1_SRC)/.patched
	@mkdir -p $(ECO1_CHECKS)
	@rm -f $(ECO1_CHECKS)/failed
	@$(foreach check,$(ECO1_OWN_CHECKS),$(MAKE) --no-print-directory eco1-check-$(check) || touch $(ECO1_CHECKS)/failed;)
	@if [ -f $(ECO1_CHECKS)/failed ]; then echo "eco1-checks: a check failed"; exit 1; fi
	@echo "eco1-checks: every check passed"

# Four-state reset of the array, run where the file list names the patched sources
eco1-check-xcheck:
	$(call own_check,eco1_xcheck,-C $(ECO1_SRC) -f $(CURDIR)/tools/tools.mk xcheck BUILD=$(abspath $(ECO1_CHECKS)))

eco1-check-floorplan_dpd_chain:
	$(call own_check,eco1_floorplan_dpd_chain,eco1-chain-check)

eco1-check-floorplan_dpd_array:
	$(call own_check,eco1_floorplan_dpd_array,eco1-array-check)

eco1-check-flat_timing:
	$(call own_check,eco1_flat_timing,-f scripts/checks.mk flat-timing $(ECO1_CHECK_VARIABLES))

eco1-check-measure:
	$(call own_check,eco1_measure,eco1-measure)

eco1-check-scan_false_path:
	$(call own_check,eco1_scan_false_path,-f scripts/checks.mk scan-false-path $(ECO1_CHECK_VARIABLES))

eco1-check-chain_map:
	$(call own_check,eco1_chain_map,eco1-chain-map)

eco1-check-scan_sim:
	$(call own_check,eco1_scan_sim,-f scripts/final_sims.mk scan-sim $(ECO1_SIM_VARIABLES))

eco1-check-bist_sim:
	$(call own_check,eco1_bist_sim,-f scripts/final_sims.mk bist-sim $(ECO1_SIM_VARIABLES))

# Simulation binaries of the ECO layouts, built ahead of the checks
.PHONY: eco1-sim-builds
eco1-sim-builds: $(ECO1_SRC)/.patched
	$(MAKE) --no-print-directory -f scripts/final_sims.mk finalsim-builds $(ECO1_SIM_VARIABLES)

# Floorplan of the routed levels, the top with the ECO partition's abstract
eco1-chain-check:
	python3 scripts/check_floorplan.py dpd_chain $(ECO1_CHAIN_LAYOUT)/6_final.def --routed

eco1-array-check:
	python3 scripts/check_floorplan.py dpd_array $(ECO1_ARRAY_LAYOUT)/6_final.def --routed --lef $(ECO1_PARTITION_VIEWS)/dpd_chain.lef

# Level measurements, with the clock arrival of the flat run on the ECO layouts
eco1-measure: $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF)
	python3 scripts/measure_levels.py --build $(BUILD) --flat $(ECO1_CHECKS)/flat --variant $(ECO1_VARIANT) \
	  --partition-lef $(ECO1_PARTITION_VIEWS)/dpd_chain.lef

# Chain map traced from the ECO netlists, which must equal the committed map of release 1.0
# The registers' edges in scan shift come from the project's shift constraints, read on the flow's parasitics.
ECO1_MAP_CHECK = $(ECO1_CHECKS)/chains

eco1-chain-map: HANDOFF_WORK = $(ECO1_MAP_CHECK)
eco1-chain-map: HANDOFF_ENV = $(HANDOFF_LIBS) HANDOFF_DESIGN=dpd_array HANDOFF_CORNERS=SS HANDOFF_ROLE=edges \
  HANDOFF_SDC=constraints/dpd_array_shift.sdc HANDOFF_NETLIST=$(ECO1_MAP_CHECK)/dpd_array.v \
  HANDOFF_SPEF=$(ECO1_ARRAY_LAYOUT)/6_final.spef HANDOFF_PARTITION_SPEF=$(ECO1_CHAIN_LAYOUT)/6_final.spef \
  HANDOFF_OUT=$(ECO1_MAP_CHECK)/scan_edges.txt
eco1-chain-map:
	@mkdir -p $(ECO1_MAP_CHECK)
	@rm -f $(ECO1_MAP_CHECK)/dpd_array.v $(ECO1_MAP_CHECK)/scan_edges.txt $(ECO1_MAP_CHECK)/scan_chains.txt
	python3 scripts/handoff_netlist.py --top $(ECO1_ARRAY_LAYOUT)/6_final.v --partition $(ECO1_CHAIN_LAYOUT)/6_final.v \
	  --out $(ECO1_MAP_CHECK)/dpd_array.v
	$(call handoff_session,scripts/handoff_session.tcl,scan_edges)
	python3 scripts/handoff_chains.py --netlist $(ECO1_MAP_CHECK)/dpd_array.v --top dpd_array --partition dpd_chain \
	  --top-map $(ECO1_ARRAY_MAP) --partition-map $(ECO1_CHAIN_MAP) --edges $(ECO1_MAP_CHECK)/scan_edges.txt \
	  --liberty $(call corner_libs,SS) --out $(ECO1_MAP_CHECK)/scan_chains.txt
	@cmp -s $(ECO1_MAP_CHECK)/scan_chains.txt $(ECO1_COMMITTED_CHAINS) || { \
	  echo "eco1-chain-map: the chains of the ECO netlists differ from $(ECO1_COMMITTED_CHAINS):"; \
	  diff $(ECO1_COMMITTED_CHAINS) $(ECO1_MAP_CHECK)/scan_chains.txt | head -20; exit 1; }
	@echo "eco1-chain-map: the ECO netlists hold the chains of $(ECO1_COMMITTED_CHAINS)"

# Views of release 1.1 from the ECO layouts, views and sign-off runs, with the scan maps and committed views of 1.0
handoff-eco1: $(ECO1_SRC)/.patched
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(BUILD)/handoff-eco1 HANDOFF_CHAIN_LAYOUT=$(ECO1_CHAIN_LAYOUT) \
	  HANDOFF_ARRAY_LAYOUT=$(ECO1_ARRAY_LAYOUT) HANDOFF_CHAIN_VIEWS=$(ECO1_PARTITION_VIEWS) \
	  HANDOFF_CHAIN_SIGNOFF=$(BUILD)/signoff/dpd_chain-eco1 HANDOFF_ARRAY_SIGNOFF=$(BUILD)/signoff/dpd_array-eco1 \
	  HANDOFF_RTL=$(ECO1_SRC)/rtl
