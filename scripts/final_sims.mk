# Final netlist simulations

FINALSIM := $(BUILD)/finalsim
FINALSIM_CHAIN_NETLIST := $(BUILD)/dpd_chain/results/asap7/dpd_chain/eco/6_final.v
FINALSIM_ARRAY_NETLIST := $(BUILD)/dpd_array/results/asap7/dpd_array/eco/6_final.v
FINALSIM_CHAIN_MAP := $(firstword $(wildcard $(BUILD)/dpd_chain/results/asap7/dpd_chain/*/scan_chains.map))
FINALSIM_ARRAY_MAP := $(firstword $(wildcard $(BUILD)/dpd_array/results/asap7/dpd_array/*/scan_chains.map))
FINALSIM_SCAN_TB := tb/scan_shift_tb.sv
FINALSIM_BIST_TB := tb/bist_final_tb.sv
FINALSIM_MEMORY := rtl/mem
FINALSIM_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
FINALSIM_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Compile outside the calling make's job server, with a fixed count of compilers
# Verilator gives its make no -j under a job server, and in make signoff the C++ then compiled one file at a time.
# The builds of every release take turns on one lock, since an array build holds 9.8 GB (runs/r12_buildtime.rst).
# The C++ is compiled without optimization: the array scan build took 261 s at -O0 against 500 s at -Os, and its six
# runs 50 s against 13 s, with the same results (runs/r12_buildtime.rst, Build rules of the second release build).
FINALSIM_JOBS := 8
FINALSIM_LOCK := $(BUILD)/finalsim.lock
FINALSIM_OPT ?= -O0
FINALSIM_VERILATOR = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
  verilator --binary --timing --x-initial unique --x-assign unique -j $(FINALSIM_JOBS) --build-jobs $(FINALSIM_JOBS) \
  -MAKEFLAGS "OPT_FAST=$(FINALSIM_OPT) OPT_GLOBAL=$(FINALSIM_OPT)" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY --quiet-exit
FINALSIM_RUN := +verilator+rand+reset+2 +verilator+seed+7
FINALSIM_OTHER_START := +verilator+rand+reset+2 +verilator+seed+8
FINALSIM_PATTERN := +pattern_seed=1

.PHONY: scan-sim bist-sim finalsim-builds

# Build the three binaries ahead of the runs
finalsim-builds: $(FINALSIM)/scan_chain/Vscan_shift_tb $(FINALSIM)/scan_array/Vscan_shift_tb $(FINALSIM)/bist/Vbist_final_tb

# Cell models from the typical Liberty files
$(FINALSIM)/cells.v: $(FINALSIM_LIBERTY) $(FINALSIM_LEF)
	mkdir -p $(FINALSIM)
	yosys -q -p "$(foreach lib,$(FINALSIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	@# The clock gate's state table is not read from Liberty, so its model is written here
	for vt in R L SL; do for size in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do \
	  printf 'module ICG%s_ASAP7_75t_%s(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' $$size $$vt >> $@.tmp; \
	done; done
	@# Netlists written straight from a layout hold fillers, decaps and taps, which have no Liberty, so they get empty modules
	awk '/^MACRO/ {name = $$2} /CLASS CORE (SPACER|WELLTAP)/ {printf "module %s();\nendmodule\n", name}' $(FINALSIM_LEF) >> $@.tmp
	mv $@.tmp $@

# Keep each partition a module of its own, since eight inlined copies give C++ too large to compile in time
$(FINALSIM)/partitions.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nno_inline -module "dpd_chain"\nno_inline -module "dpd_chain_faulty"\n' > $@

# Scan shift and capture, the partition alone and then the array
scan-sim: scan-sim-chain scan-sim-array

$(FINALSIM)/scan_chain/Vscan_shift_tb: $(FINALSIM)/cells.v $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_SCAN_TB)
	mkdir -p $(@D)
	@echo "scan-sim: building the partition ($(FINALSIM_CHAIN_NETLIST))"
	flock $(FINALSIM_LOCK) /usr/bin/time -f "scan-sim: partition build %e s, %M kB" \
	  $(FINALSIM_VERILATOR) --top-module scan_shift_tb --Mdir $(@D) \
	  $(FINALSIM)/cells.v $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_MEMORY)/fakeregfile_64x64.sv $(FINALSIM_MEMORY)/fakeregfile_128x64.sv \
	  $(FINALSIM_SCAN_TB) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
	@grep "scan-sim:" $(@D)/build.log || true

# Probes of every top flop, which the testbench matches to the map by name when it runs
$(FINALSIM)/scan_array/top_probes.svh: $(FINALSIM_ARRAY_NETLIST) scripts/scan_probes.py
	mkdir -p $(@D)
	python3 scripts/scan_probes.py $< $@

$(FINALSIM)/scan_array/Vscan_shift_tb: $(FINALSIM)/cells.v $(FINALSIM)/partitions.vlt $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_ARRAY_NETLIST) \
  $(FINALSIM)/scan_array/top_probes.svh $(FINALSIM_SCAN_TB)
	mkdir -p $(@D)
	@echo "scan-sim: building the array ($(FINALSIM_ARRAY_NETLIST) with eight partitions)"
	flock $(FINALSIM_LOCK) /usr/bin/time -f "scan-sim: array build %e s, %M kB" \
	  $(FINALSIM_VERILATOR) --top-module scan_shift_tb --Mdir $(@D) -DARRAY_LEVEL +incdir+$(@D) $(FINALSIM)/partitions.vlt \
	  $(FINALSIM)/cells.v $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_ARRAY_NETLIST) \
	  $(FINALSIM_MEMORY)/fakeregfile_64x64.sv $(FINALSIM_MEMORY)/fakeregfile_128x64.sv $(FINALSIM_SCAN_TB) > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; exit 1)
	@grep "scan-sim:" $(@D)/build.log || true

# Run the top from a second start state first, so that the good case can leave out the top flops whose input depends on it
define scan_top_start_state
	@echo "scan-sim: array from a second start state, for the top capture"
	$< $(FINALSIM_OTHER_START) $(maps) +probe_out=$(run)/start_state.txt > $(run)/start_state.log 2>&1 \
	  || (grep -m 20 "FAIL" $(run)/start_state.log; exit 1)
	grep "scan: top capture" $(run)/start_state.log
endef
top_probe_files = +probe_reference=$(run)/start_state.txt +probe_out=$(run)/probes.txt

# Swap the first two flops of top chain 2 whose inputs differ, then flip the second start state's input of one judged flop
# Both must fail, the second with exactly one more flop left unjudged than the good case.
define scan_top_bad_inputs
	awk 'FNR == 1 {pass++} \
	     pass == 1 {input[$$1] = $$2; next} \
	     pass == 2 {if ($$1 == "2" && ($$3 in input)) {if (first == "") first = $$3; \
	                else if (second == "" && input[$$3] != input[first]) second = $$3}; next} \
	     second == "" {exit 1} \
	     $$3 == first {$$3 = second; print; next} $$3 == second {$$3 = first; print; next} {print}' \
	  $(run)/probes.txt $(FINALSIM_ARRAY_MAP) $(FINALSIM_ARRAY_MAP) > $(run)/swapped_top.map
	! $< $(FINALSIM_RUN) +chain_map=$(FINALSIM_CHAIN_MAP) +top_map=$(run)/swapped_top.map $(FINALSIM_PATTERN) \
	  > $(run)/swapped_top_map.log 2>&1
	grep -m 3 "FAIL top" $(run)/swapped_top_map.log
	awk 'FNR == 1 {pass++} pass == 1 {if (chosen == "") chosen = $$1; next} $$1 == chosen {$$2 = 1 - $$2} {print}' \
	  $(run)/probes.txt $(run)/start_state.txt > $(run)/flipped_start_state.txt
	! $< $(FINALSIM_RUN) $(maps) +probe_reference=$(run)/flipped_start_state.txt > $(run)/flipped_start_state.log 2>&1
	grep -m 3 "not judged" $(run)/flipped_start_state.log
	good=$$(grep -o '[0-9]* on the start state' $(run)/pass.log | cut -d' ' -f1); \
	flipped=$$(grep -o '[0-9]* on the start state' $(run)/flipped_start_state.log | cut -d' ' -f1); \
	echo "scan-sim: top flops left out on the start state: $$good, with one input flipped $$flipped"; \
	test "$$flipped" = "$$((good + 1))"
endef

# Run the good case, then show that a flipped shift bit and a map with two receive flops swapped both fail
scan-sim-%: $(FINALSIM)/scan_%/Vscan_shift_tb
	$(eval run := $(FINALSIM)/scan_$*)
	$(eval maps := +chain_map=$(FINALSIM_CHAIN_MAP) +top_map=$(FINALSIM_ARRAY_MAP) $(FINALSIM_PATTERN))
	$(if $(filter array,$*),$(scan_top_start_state))
	/usr/bin/time -f "scan-sim: $* run %e s" $< $(FINALSIM_RUN) $(maps) $(if $(filter array,$*),$(top_probe_files)) 2>&1 \
	  | tee $(run)/pass.log
	grep -q "scan: PASSED" $(run)/pass.log
	! $< $(FINALSIM_RUN) $(maps) +corrupt_port=3 > $(run)/corrupt_shift.log 2>&1
	grep -m 3 "FAIL" $(run)/corrupt_shift.log
	awk '/u_rx_stage.rx_out_data\[0\]\$$/ {sub(/\[0\]/, "[1]"); print; next} \
	     /u_rx_stage.rx_out_data\[1\]\$$/ {sub(/\[1\]/, "[0]"); print; next} {print}' \
	  $(FINALSIM_CHAIN_MAP) > $(run)/swapped.map
	! $< $(FINALSIM_RUN) +chain_map=$(run)/swapped.map +top_map=$(FINALSIM_ARRAY_MAP) $(FINALSIM_PATTERN) \
	  > $(run)/swapped_map.log 2>&1
	grep -m 3 "FAIL" $(run)/swapped_map.log
	$(if $(filter array,$*),$(scan_top_bad_inputs))
	@echo "scan-sim: $* passed, and every bad input was caught"

# Memory BIST, with the register-file models and then with one of them faulty
bist-sim: $(FINALSIM)/bist/Vbist_final_tb
	/usr/bin/time -f "bist-sim: run %e s" $< $(FINALSIM_RUN) 2>&1 | tee $(FINALSIM)/bist/pass.log
	grep -q "bist: PASSED" $(FINALSIM)/bist/pass.log
	/usr/bin/time -f "bist-sim: faulty run %e s" $< $(FINALSIM_RUN) +faulty_macro=$(FINALSIM_FAULTY_MACRO) \
	  +expect_fail=$(FINALSIM_FAULTY_INDEX) 2>&1 | tee $(FINALSIM)/bist/faulty.log
	grep -q "bist: PASSED" $(FINALSIM)/bist/faulty.log
	! $< $(FINALSIM_RUN) +faulty_macro=$(FINALSIM_FAULTY_MACRO) > $(FINALSIM)/bist/unexpected.log 2>&1
	grep "bist: FAIL" $(FINALSIM)/bist/unexpected.log
	@echo "bist-sim: passed, and the faulty macro $(FINALSIM_FAULTY_INDEX) was reported failing"

# Macro 29 is the live table of tap 1 in chain 5
FINALSIM_FAULTY_MACRO := u_chain5.gen_tap[1].u_live_memory.gen_table.u_macro
FINALSIM_FAULTY_INDEX := 29

# Copy the table model with a read data bit that sticks at 1 in the instance named by +faulty_macro, so that one build serves both runs
$(FINALSIM)/bist/fakeregfile_64x64.sv: $(FINALSIM_MEMORY)/fakeregfile_64x64.sv
	mkdir -p $(@D)
	sed -e 's/^  logic \[63:0\] memory \[64\];/&\n  logic [63:0] fault = 64'"'"'h0;\n  initial fault = bist_fault::mask($$sformatf("%m"));/' \
	    -e 's/rdata_out <= memory\[raddr_in\];/rdata_out <= memory[raddr_in] | fault;/' $< > $@
	grep -q "memory\[raddr_in\] | fault;" $@
	grep -q "bist_fault::mask" $@

$(FINALSIM)/bist/Vbist_final_tb: $(FINALSIM)/cells.v $(FINALSIM)/partitions.vlt $(FINALSIM)/bist/fakeregfile_64x64.sv \
  $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_ARRAY_NETLIST) $(FINALSIM_BIST_TB)
	@echo "bist-sim: building the array with the register-file models"
	flock $(FINALSIM_LOCK) /usr/bin/time -f "bist-sim: build %e s, %M kB" \
	  $(FINALSIM_VERILATOR) --top-module bist_final_tb --Mdir $(@D) $(FINALSIM)/partitions.vlt \
	  $(FINALSIM_BIST_TB) $(FINALSIM)/cells.v $(FINALSIM_CHAIN_NETLIST) $(FINALSIM_ARRAY_NETLIST) \
	  $(FINALSIM)/bist/fakeregfile_64x64.sv $(FINALSIM_MEMORY)/fakeregfile_128x64.sv > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; exit 1)
