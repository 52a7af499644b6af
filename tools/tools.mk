# Tool commands and the rules that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

# Run the stock flow's OpenROAD steps on laypnr
export OPENROAD_EXE := $(or $(shell command -v $(LAYPNR)),$(LAYPNR))

# Check that every tool answers, and print its version
tools-check:
	@status=0; \
	for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  if command -v $$tool >/dev/null; then echo "tools: $$($$tool --version 2>&1 | head -1)"; \
	  else echo "tools: $$tool is not installed"; status=1; fi; \
	done; \
	exit $$status

# Synthesis: the design's own sources, the flow's constraints and the top's partition as a black box
$(BUILD)/%/synth.v: $(BUILD)/stamps/%.synth
	@echo "synth: $* from $(BUILD)/$*/sources.txt"
	@mkdir -p $(BUILD)/$*
	@printf '%s\n' $(call design_files,$*) > $(BUILD)/$*/sources.txt
	$(GATESYN) tools/synth.tcl -top $* -sdc constraints/$*_flow.sdc -out $(BUILD)/$* \
	  -files $(BUILD)/$*/sources.txt -threads $(TOOL_THREADS) $(SYNTH_BLACKBOX_$*) > $(BUILD)/$*/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(BUILD)/$*/synth.log
	@cat $(BUILD)/$*/vt.txt

# Synthesis of the ECO's patched sources, with the same script and constraints as the release
$(BUILD)/stamps/eco1.%.synth: $(BUILD)/eco1/src/.patched FORCE
	@mkdir -p $(BUILD)/eco1/$*
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/eco1/designs/$*.json \
	  > $(BUILD)/eco1/$*/sources.txt
	@$(STAMP) $@ tools/synth.tcl constraints/$*_flow.sdc $$(cat $(BUILD)/eco1/$*/sources.txt)

$(BUILD)/eco1/%/synth.v: $(BUILD)/stamps/eco1.%.synth
	@echo "synth: $* from the patched sources in $(BUILD)/eco1/src"
	$(GATESYN) tools/synth.tcl -top $* -sdc constraints/$*_flow.sdc -out $(@D) \
	  -files $(@D)/sources.txt -threads $(TOOL_THREADS) $(SYNTH_BLACKBOX_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/vt.txt

# Equivalence of a netlist with the RTL; the job runs in the real folder, as eqcheck refuses links
$(BUILD)/eqcheck/%/pass: $(BUILD)/stamps/%.eqcheck
	@rm -f $@
	python3 tools/equivalence.py --top $* --netlist $(EQCHECK_NETLIST_$*) --sources $(BUILD)/$*/sources.txt \
	  --work $(BUILD)/eqcheck/$*/run --stages $(BUILD)/$*/stages --threads $(TOOL_THREADS) $(EQCHECK_FLAGS_$*)
	@touch $@

# DEF and netlist of a laypnr database, for the sign-off command, OpenROAD and eqcheck
%.def %.v: %.odb
	LAYOUT_OUT=$@ $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) -db $< tools/write_def.tcl \
	  || { echo "write_def: $< could not be read"; exit 1; }

# Placed level against its constraints, macros and supplies, and the flow's logs against constraints that match nothing
define placed_check
	@mkdir -p $(4)
	@echo "placed_check: $(1) against $(2)"
	@CHECK_ODB=$(1) CHECK_SDC=$(2) CHECK_DIR=$(4) CHECK_LIBS="$(SLOW_LIBS)" \
	  $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) scripts/check_placed.tcl > $(4)/check_placed.log 2>&1 \
	  || { grep check_placed $(4)/check_placed.log; exit 1; }
	@grep check_placed $(4)/check_placed.log
	@if grep -r -h -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(3) $(4)/check_placed.log; then \
	  echo "placed_check: a constraint matches nothing"; exit 1; \
	fi
endef

# Four-state reset check of the array: no control output may stay unknown after reset
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@echo "xcheck: simulating dpd_array from unknown state in four states"
	$(POPPY) sim -f tb/dpd_array_xcheck.f --top dpd_array_xcheck_tb --seed 1 --build-threads $(TOOL_THREADS) \
	  --cache $(BUILD)/xcheck/cache +period_ns=0.8138 > $(BUILD)/xcheck/xcheck.log 2>&1 \
	  || { tail -20 $(BUILD)/xcheck/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(BUILD)/xcheck/xcheck.log || { tail -20 $(BUILD)/xcheck/xcheck.log; exit 1; }
	@echo "xcheck: passed"
