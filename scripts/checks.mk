# Checks of the final layouts

BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_MODES := func shift capture mbist
CHECK_CORNERS := SS FF
FLAT_SESSIONS ?= 4

CHAIN_FINAL_DIR := $(BUILD)/dpd_chain/results/asap7/dpd_chain/eco
ARRAY_FINAL_DIR := $(BUILD)/dpd_array/results/asap7/dpd_array/eco
FLAT_INPUTS := $(CHAIN_FINAL_DIR)/6_final.v $(CHAIN_FINAL_DIR)/6_final.spef $(ARRAY_FINAL_DIR)/6_final.v \
  $(ARRAY_FINAL_DIR)/6_final.spef

.PHONY: flat-timing measure

# Flat timing of the array, one session for each mode and corner
# The slow corner's sessions come first, since they take longest.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_LOGS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(FLAT_DIR)/$(mode)_$(corner).log))
# One thread a session: four threads took 2.7 times the processor time for 1.5 times the speed, and the sessions run
# beside the sign-off runs on a machine with no idle core (runs/r12_buildtime.rst)
FLAT_THREADS := 1

$(FLAT_DIR)/%.log: $(FLAT_INPUTS) scripts/flat_timing.tcl $(foreach mode,$(CHECK_MODES),constraints/dpd_array_$(mode).sdc)
	@mkdir -p $(FLAT_DIR)
	@rm -f $@
	@echo "flat timing: $* started"
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_DIR=$(FLAT_DIR) \
	  FLAT_SDC=constraints/dpd_array_$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_CHAIN_NETLIST=$(CHAIN_FINAL_DIR)/6_final.v FLAT_CHAIN_SPEF=$(CHAIN_FINAL_DIR)/6_final.spef \
	  FLAT_ARRAY_NETLIST=$(ARRAY_FINAL_DIR)/6_final.v FLAT_ARRAY_SPEF=$(ARRAY_FINAL_DIR)/6_final.spef \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.out 2>&1 \
	  || { grep '^flat_timing:' $(FLAT_DIR)/$*.out | tail -3; exit 1; }
	@mv $(FLAT_DIR)/$*.out $@
	@grep '^flat_timing: $(word 1,$(subst _, ,$*)) ' $@

# Run the sessions side by side, and fail when any of them fails
# Under the job server of a calling make the sessions take its free slots, so the own checks of all releases share one
# memory budget. Run alone, the target runs FLAT_SESSIONS at once.
flat-timing:
	@$(MAKE) --no-print-directory -k $(if $(findstring jobserver,$(MAKEFLAGS)),,-j$(FLAT_SESSIONS)) \
	  -f $(firstword $(MAKEFILE_LIST)) $(FLAT_LOGS) \
	  || { echo "flat timing: FAILED"; exit 1; }
	@echo "flat timing: passed in every mode and corner"

# Utilization, threshold voltages, scan chains and clock arrival of both levels
# The clock arrival comes from the flat timing run, which must be newer than both final netlists.
measure:
	python3 scripts/measure_levels.py --build $(BUILD) --flat $(FLAT_DIR)

# Proof for the hold false paths to scan inputs that the functional and BIST constraints declare
.PHONY: scan-false-path
PROOF_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
scan-false-path: $(CHAIN_FINAL_DIR)/6_final.v $(ARRAY_FINAL_DIR)/6_final.v
	@mkdir -p $(CHECKS_DIR)
	@for mode in func mbist; do \
	  PROOF_LIBS="$(PROOF_LIBS)" PROOF_SDC=constraints/dpd_array_$$mode.sdc \
	  PROOF_CHAIN_NETLIST=$(CHAIN_FINAL_DIR)/6_final.v PROOF_ARRAY_NETLIST=$(ARRAY_FINAL_DIR)/6_final.v \
	  sta -no_init -no_splash -threads 1 -exit scripts/scan_false_path.tcl > $(CHECKS_DIR)/scan_false_path_$$mode.log 2>&1; \
	  grep '^scan_false_path:' $(CHECKS_DIR)/scan_false_path_$$mode.log; \
	  grep -q '^scan_false_path: PASS' $(CHECKS_DIR)/scan_false_path_$$mode.log || exit 1; \
	done
