# Review tests of release 1.3

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow

T3_REVIEW := $(BUILD)/t3/review
T3_REVIEW_DIR := eco/t3/review
T3_REVIEW_SRC := $(BUILD)/t3/src
T3_REVIEW_SIM := python3 eco/r12/review/review_sim.py --src $(T3_REVIEW_SRC)
T3_REVIEW_CHAIN := $(T3_REVIEW_SIM) --design $(BUILD)/t3/designs/dpd_chain_t3.json
T3_REVIEW_ARRAY := $(T3_REVIEW_SIM) --design $(BUILD)/t3/designs/dpd_array_t3.json
T3_REVIEW_CHAIN_TB := --tb $(T3_REVIEW_DIR)/t3_chain_tb.sv --top t3_chain_tb
T3_REVIEW_ARRAY_TB := --tb $(T3_REVIEW_DIR)/t3_array_tb.sv --top t3_array_tb
T3_REVIEW_E4_TB := --tb $(T3_REVIEW_DIR)/e4_t3_tb.sv --top e4_tb --cases-plusarg

# Each fault with the test that must catch it
T3_REVIEW_FAULTS := fourth_window_open:window holding_unguarded:window last_tap_dropped:window \
  live_write_stagger:takeover last_bin_last_tap:takeover last_tap_third_forward:rmw tap_lines_two:rmw \
  sum_no_guard:full_scale round_half_down:full_scale
T3_REVIEW_FAULT_TARGETS := $(foreach pair,$(T3_REVIEW_FAULTS),t3-review-fault-$(firstword $(subst :, ,$(pair))))

.PHONY: t3-review-tests t3-review-chain t3-review-e4 t3-review-array t3-review-faults t3-review-bench \
  t3-review-e4-faults t3-review-array-fault $(T3_REVIEW_FAULT_TARGETS) t3-review-timing

t3-review-tests: t3-review-chain t3-review-e4 t3-review-array t3-review-faults t3-review-bench
	@echo "t3-review-tests: every review run passed and every planted fault was caught"

# Register window, takeover, read-modify-write at three loop delays, and full scale
t3-review-chain: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_CHAIN) $(T3_REVIEW_CHAIN_TB) --work $(T3_REVIEW)/chain \
	  --run "+test=window +verilator+seed+1" --run "+test=window +verilator+seed+2" \
	  --run "+test=takeover +verilator+seed+1" --run "+test=takeover +verilator+seed+2" \
	  --run "+test=rmw +verilator+seed+1" --run "+test=rmw +loop_delay=6 +verilator+seed+2" \
	  --run "+test=rmw +loop_delay=256 +mu_shift=11 +verilator+seed+3" \
	  --run "+test=full_scale +verilator+seed+1"

# E4 of release 1.2 on the three-tap partition, three seeds
t3-review-e4: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_CHAIN) $(T3_REVIEW_E4_TB) --work $(T3_REVIEW)/e4 \
	  --run +verilator+seed+1 --run +verilator+seed+2 --run +verilator+seed+3

# BIST of the 56 macros through the TAP
t3-review-array: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_ARRAY) $(T3_REVIEW_ARRAY_TB) --work $(T3_REVIEW)/array --run +verilator+seed+1

t3-review-faults: $(T3_REVIEW_FAULT_TARGETS) t3-review-e4-faults t3-review-array-fault

$(T3_REVIEW_FAULT_TARGETS): t3-review-fault-%: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_CHAIN) $(T3_REVIEW_CHAIN_TB) --work $(T3_REVIEW)/fault-$* --expect fail \
	  --fault $(T3_REVIEW_DIR)/faults/$*.patch \
	  --run "+test=$(lastword $(subst :, ,$(filter $*:%,$(T3_REVIEW_FAULTS)))) +verilator+seed+1"

# The release 1.2 faults of the E4 review, on the three-tap copy
t3-review-e4-faults: $(T3_REVIEW_SRC)/.patched
	for fault in write_after_idle flag_early; do \
	  $(T3_REVIEW_CHAIN) $(T3_REVIEW_E4_TB) --work $(T3_REVIEW)/e4-$$fault --expect fail \
	    --fault eco/r12/review/faults/$$fault.patch --run +verilator+seed+1; \
	done

t3-review-array-fault: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_ARRAY) $(T3_REVIEW_ARRAY_TB) --work $(T3_REVIEW)/fault-mask_width_two_tap --expect fail \
	  --fault $(T3_REVIEW_DIR)/faults/mask_width_two_tap.patch --run +verilator+seed+1

# The partition bench must see a partition that drops its third tap
# The bench stops at its first mismatch without a closing verdict, so the run is judged by its log.
t3-review-bench: $(T3_REVIEW_SRC)/.patched
	$(T3_REVIEW_CHAIN) --tb $(T3_REVIEW_SRC)/tb/dpd_chain_tb.sv --top dpd_chain_tb --expect report \
	  --work $(T3_REVIEW)/bench-last_tap_dropped --fault $(T3_REVIEW_DIR)/faults/last_tap_dropped.patch \
	  --run "+test=workload +period_ns=0.8138 +verilator+seed+1"
	grep -q "^MISMATCH" $(T3_REVIEW)/bench-last_tap_dropped/run0.log \
	  || { echo "t3-review-bench: the partition bench passed a partition without its third tap"; exit 1; }
	@echo "t3-review-bench: the partition bench caught the dropped third tap"

# Spine, receive-bus and tap-sum paths of the routed layouts at SS, from the flow's parasitics
T3_REVIEW_ARRAY_LAYOUT ?= $(BUILD)/t3/dpd_array_t3/results/asap7/dpd_array_t3/eco
T3_REVIEW_CHAIN_LAYOUT ?= $(BUILD)/t3/dpd_chain_t3/results/asap7/dpd_chain_t3/eco
T3_REVIEW_CHAIN_VIEW ?= $(BUILD)/t3/dpd_chain_t3/views/dpd_chain_t3_slow.lib

t3-review-timing:
	mkdir -p $(T3_REVIEW)/timing
	SPINE_TOP=dpd_array_t3 SPINE_VIEW=$(T3_REVIEW_CHAIN_VIEW) SPINE_NETLIST=$(T3_REVIEW_ARRAY_LAYOUT)/6_final.v \
	  SPINE_SPEF=$(T3_REVIEW_ARRAY_LAYOUT)/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit $(T3_REVIEW_DIR)/spine_paths.tcl > $(T3_REVIEW)/timing/spine_t3.log 2>&1
	SPINE_TOP=dpd_array SPINE_VIEW=$(BUILD)/dpd_chain/views/dpd_chain_slow.lib \
	  SPINE_NETLIST=$(BUILD)/dpd_array/results/asap7/dpd_array/r12/6_final.v \
	  SPINE_SPEF=$(BUILD)/dpd_array/results/asap7/dpd_array/r12/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit $(T3_REVIEW_DIR)/spine_paths.tcl > $(T3_REVIEW)/timing/spine_r12.log 2>&1
	TAP_SUM_TOP=dpd_chain_t3 TAP_SUM_NETLIST=$(BUILD)/t3/dpd_chain_t3/synth.v \
	  sta -no_init -no_splash -threads 4 -exit $(T3_REVIEW_DIR)/tap_sum_paths.tcl > $(T3_REVIEW)/timing/tap_sum_t3_synth.log 2>&1
	TAP_SUM_TOP=dpd_chain TAP_SUM_NETLIST=$(BUILD)/dpd_chain/synth.v \
	  sta -no_init -no_splash -threads 4 -exit $(T3_REVIEW_DIR)/tap_sum_paths.tcl > $(T3_REVIEW)/timing/tap_sum_r11_synth.log 2>&1
	TAP_SUM_TOP=dpd_chain_t3 TAP_SUM_NETLIST=$(T3_REVIEW_CHAIN_LAYOUT)/6_final.v TAP_SUM_SPEF=$(T3_REVIEW_CHAIN_LAYOUT)/6_final.spef \
	  sta -no_init -no_splash -threads 4 -exit $(T3_REVIEW_DIR)/tap_sum_paths.tcl > $(T3_REVIEW)/timing/tap_sum_t3_routed.log 2>&1
	for log in $(T3_REVIEW)/timing/*.log; do \
	  grep -qE "^(spine|tap_sum)_paths: done" $$log || { echo "t3-review-timing: $$log did not finish"; tail -5 $$log; exit 1; }; \
	  echo "== $$log"; grep -E "^(spine|tap_sum)_paths: " $$log | grep -v ": done"; \
	done
