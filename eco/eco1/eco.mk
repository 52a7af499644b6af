# Release 1.1: DAC word held at zero while its valid is low, as an ECO on the release 1.0 layouts

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_COPIED := rtl tb model tests designs
ECO1_SOURCES = $(sort $(shell find $(ECO1_COPIED) -type f -not -path '*/__pycache__/*'))

.PHONY: eco1-src eco1-bench

# Patched copy of the sources, remade when the patch or a source changes
$(BUILD)/stamps/eco1.src: FORCE
	@$(STAMP) $@ eco/eco1/design.patch eco/eco1/design_json.py $(ECO1_SOURCES)

$(ECO1_SRC)/.patched: $(BUILD)/stamps/eco1.src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1/design.patch
	for level in $(LEVELS); do \
	  python3 eco/eco1/design_json.py $(ECO1_SRC)/designs/$$level.json --copy $(ECO1_SRC) --out $(ECO1)/designs/$$level.json || exit 1; \
	done
	touch $@

eco1-src: $(ECO1_SRC)/.patched

# Testbench, coverage and mutants of both levels on the patched sources
eco1-bench: $(ECO1_SRC)/.patched
	signoff run signoff/dpd_chain-eco1.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_chain-eco1
	signoff run signoff/dpd_array-eco1.toml --only $(BENCH_CHECKS) -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_array-eco1

# Partition: the released final database with the new cones, repaired one mode at a time
ECO1_CHAIN_WORK := $(ECO1)/dpd_chain
ECO1_CHAIN := $(CHAIN_WORK)/results/asap7/dpd_chain/eco1
ECO1_CHAIN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/eco/eco1/dpd_chain.mk WORK_HOME=$(CURDIR)/$(CHAIN_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(CHAIN_WORK)/synth.v FLOW_VARIANT=eco1
ECO1_LIBERTY := "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" \
  "$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib"
ECO1_REPAIR_ORDER := func mbist shift capture

.PHONY: eco1-chain eco1-chain-timing

# Registers whose next state changed, and their new cones
$(ECO1_CHAIN_WORK)/cones.tcl: $(ECO1_CHAIN_WORK)/synth.v $(CHAIN_WORK)/synth.v eco/eco1/cones.py eco/eco1/changed.txt
	python3 eco/eco1/cones.py $(CHAIN_WORK)/synth.v $(ECO1_CHAIN_WORK)/synth.v --liberty $(ECO1_LIBERTY) \
	  --expect eco/eco1/changed.txt --out $@ --report $(ECO1_CHAIN_WORK)/cones.txt

$(BUILD)/stamps/eco1.chain: FORCE
	@$(STAMP) $@ eco/eco1/cones.tcl eco/eco1/repair.tcl eco/eco1/dpd_chain.mk flow/modes.tcl \
	  $(foreach mode,$(MODES),constraints/dpd_chain_$(mode).sdc)

# Carry the cones into the routed database, place the new cells and route the touched nets
$(ECO1_CHAIN)/eco1_cones.odb: $(CHAIN_ECO)/6_final.odb $(ECO1_CHAIN_WORK)/cones.tcl $(BUILD)/stamps/eco1.chain
	@mkdir -p $(@D)
	@rm -f $@
	$(ECO1_CHAIN_FLOW) eco1_cones ECO_ODB=$(CURDIR)/$< ECO_CONES=$(CURDIR)/$(ECO1_CHAIN_WORK)/cones.tcl \
	  ECO_OUT=$(CURDIR)/$@ ECO_RECORD=$(CURDIR)/$(ECO1_CHAIN_WORK)/changes.txt

# Repair each mode in its own session, in turn
$(ECO1_CHAIN)/eco1_repair_func.odb: $(ECO1_CHAIN)/eco1_cones.odb
$(ECO1_CHAIN)/eco1_repair_mbist.odb: $(ECO1_CHAIN)/eco1_repair_func.odb
$(ECO1_CHAIN)/eco1_repair_shift.odb: $(ECO1_CHAIN)/eco1_repair_mbist.odb
$(ECO1_CHAIN)/eco1_repair_capture.odb: $(ECO1_CHAIN)/eco1_repair_shift.odb
$(ECO1_CHAIN)/eco1_repair_%.odb:
	@rm -f $@
	$(ECO1_CHAIN_FLOW) eco1_repair ECO_MODE=$* ECO_ODB=$(CURDIR)/$< ECO_OUT=$(CURDIR)/$@ \
	  > $(ECO1_CHAIN_WORK)/repair_$*.log 2>&1 || { tail -20 $(ECO1_CHAIN_WORK)/repair_$*.log; exit 1; }
	@grep -E '^eco1:|^worst slack|^tns' $(ECO1_CHAIN_WORK)/repair_$*.log || true

# Final report, extraction and GDS of the ECO's own variant
$(ECO1_CHAIN)/6_final.odb: $(ECO1_CHAIN)/eco1_repair_$(lastword $(ECO1_REPAIR_ORDER)).odb
	cp $< $(ECO1_CHAIN)/6_1_fill.odb
	cp $(CHAIN_ECO)/6_1_fill.sdc $(ECO1_CHAIN)/6_1_fill.sdc
	$(ECO1_CHAIN_FLOW) do-6_report do-gds

# Take the final report's DEF and netlist, which leave out the fillers, as release 1.0 does
$(ECO1_CHAIN)/6_final.def $(ECO1_CHAIN)/6_final.v $(ECO1_CHAIN)/6_final.gds: $(ECO1_CHAIN)/6_final.odb
	@test -f $@

eco1-chain: $(ECO1_CHAIN)/6_final.def $(ECO1_CHAIN)/6_final.v

# Routed timing of the ECO in every mode, one corner a session
eco1-chain-timing: $(ECO1_CHAIN)/6_final.odb
	$(ECO1_CHAIN_FLOW) routed_timing TIMING_ODB=$(CURDIR)/$<

include eco/eco1/checks.mk

# Partition views for the top, one corner a session
ECO1_CHAIN_VIEWS := $(ECO1_CHAIN_WORK)/views
$(ECO1_CHAIN_VIEWS)/dpd_chain.lef: $(ECO1_CHAIN)/6_final.odb flow/write_views.tcl constraints/dpd_chain_view.sdc
	@mkdir -p $(ECO1_CHAIN_VIEWS)
	for corner in slow typical fast; do \
	  $(CHAIN_FLOW) views VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(ECO1_CHAIN_VIEWS) || exit 1; \
	done

# Top: its released layout, with the ECO partition's views and GDS
ECO1_ARRAY := $(ARRAY_WORK)/results/asap7/dpd_array/eco1
ECO1_ARRAY_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpd_array/config.mk WORK_HOME=$(CURDIR)/$(ARRAY_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ARRAY_WORK)/synth.v PARTITION_VIEWS=$(CURDIR)/$(ECO1_CHAIN_VIEWS) \
  PARTITION_GDS=$(CURDIR)/$(ECO1_CHAIN)/6_final.gds OUTLINE_FILE=$(CURDIR)/$(ECO1)/dpd_array/outline.mk FLOW_VARIANT=eco1

.PHONY: eco1-array eco1-views

eco1-views: $(ECO1_CHAIN_VIEWS)/dpd_chain.lef

# Copy the released final layout unchanged, then merge the GDS with the ECO partition's
$(ECO1_ARRAY)/6_final.odb: $(ARRAY_ECO)/6_final.odb
	@mkdir -p $(@D)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_fill.sdc; do cp $(ARRAY_ECO)/$$file $(@D)/$$file; done
	cmp $(ARRAY_ECO)/6_final.def $(@D)/6_final.def

$(ECO1_ARRAY)/6_final.gds: $(ECO1_ARRAY)/6_final.odb $(ECO1_CHAIN)/6_final.gds $(ECO1_CHAIN_VIEWS)/dpd_chain.lef
	@mkdir -p $(ECO1)/dpd_array $(ARRAY_WORK)/logs/asap7/dpd_array/eco1
	$(ECO1_ARRAY_FLOW) do-gds

eco1-array: $(ECO1_ARRAY)/6_final.gds

# The top's whole run takes its bumps from the grid of its layout, which the ECO leaves as released
$(ECO1)/dpd_array-eco1.toml: $(ARRAY_WORK)/bumps.toml signoff/dpd_array-eco1.toml
	@mkdir -p $(@D)
	printf 'include = ["signoff/dpd_array-eco1.toml", "%s"]\n' $(ARRAY_WORK)/bumps.toml > $@

# The layouts of the ECO, both levels
.PHONY: eco1-layouts
# The top's patched synthesis is the netlist that its sign-off proves the released layout against
eco1-layouts: eco1-chain eco1-views eco1-array $(ECO1)/dpd_array/synth.v
