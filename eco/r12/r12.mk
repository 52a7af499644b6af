# Release 1.2: the register files' port clocks gated to their access cycles

R12 := $(BUILD)/r12
R12_SRC := $(R12)/src

.PHONY: r12-src r12-bench

# Copy of the release 1.1 sources with the 1.2 patch on top, remade when a patch or a source changes
$(BUILD)/stamps/r12.src: FORCE
	@$(STAMP) $@ eco/eco1/design.patch eco/r12/design.patch eco/r12/design_json.py $(ECO1_SOURCES)

$(R12_SRC)/.patched: $(BUILD)/stamps/r12.src
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO1_COPIED) $(R12_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(R12_SRC) < eco/eco1/design.patch
	patch -p1 --quiet --no-backup-if-mismatch -d $(R12_SRC) < eco/r12/design.patch
	for level in $(LEVELS); do \
	  python3 eco/r12/design_json.py $(R12_SRC)/designs/$$level.json --copy $(R12_SRC) --out $(R12)/designs/$$level.json || exit 1; \
	done
	touch $@

r12-src: $(R12_SRC)/.patched

# Testbench and coverage of both levels on the 1.2 sources, without mutants, for continuous integration
# The mutants of release 1.2 run in its whole sign-off runs, since the array's take 13 minutes.
.PHONY: r12-bench-ci
r12-bench-ci: $(R12_SRC)/.patched
	signoff run signoff/dpd_chain-r12.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_chain-r12-ci
	signoff run signoff/dpd_array-r12.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_array-r12-ci

# Testbench, coverage and mutants of both levels on the 1.2 sources
r12-bench: $(R12_SRC)/.patched
	signoff run signoff/dpd_chain-r12.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_chain-r12
	signoff run signoff/dpd_array-r12.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_array-r12

# Synthesis of the 1.2 sources, with the same script and constraints as the releases
$(BUILD)/stamps/r12.%.synth: $(R12_SRC)/.patched FORCE
	@mkdir -p $(R12)/$*
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(R12)/designs/$*.json \
	  > $(R12)/$*/sources.txt
	@$(STAMP) $@ tools/synth.tcl constraints/$*_flow.sdc $$(cat $(R12)/$*/sources.txt)

$(R12)/%/synth.v: $(BUILD)/stamps/r12.%.synth
	@echo "synth: $* from the 1.2 sources in $(R12_SRC)"
	$(GATESYN) tools/synth.tcl -top $* -sdc constraints/$*_flow.sdc -out $(@D) \
	  -files $(@D)/sources.txt -threads $(TOOL_THREADS) $(SYNTH_BLACKBOX_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/vt.txt

# Partition: the routed release 1.1 database with the port clock gates, repaired one mode at a time
R12_CHAIN_WORK := $(R12)/dpd_chain
R12_CHAIN := $(CHAIN_WORK)/results/asap7/dpd_chain/r12
R12_CHAIN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/eco/r12/dpd_chain.mk WORK_HOME=$(CURDIR)/$(CHAIN_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(CHAIN_WORK)/synth.v FLOW_VARIANT=r12
R12_REPAIR_ORDER := func mbist shift capture

.PHONY: r12-chain r12-chain-timing

$(BUILD)/stamps/r12.chain: FORCE
	@$(STAMP) $@ eco/r12/gates.tcl eco/eco1/repair.tcl eco/r12/dpd_chain.mk flow/modes.tcl \
	  $(foreach mode,$(MODES),constraints/dpd_chain_$(mode).sdc)

$(R12_CHAIN)/r12_gates.odb: $(ECO1_CHAIN)/6_final.odb $(BUILD)/stamps/r12.chain
	@mkdir -p $(@D) $(R12_CHAIN_WORK)
	@rm -f $@
	$(R12_CHAIN_FLOW) r12_gates ECO_ODB=$(CURDIR)/$< ECO_OUT=$(CURDIR)/$@ ECO_RECORD=$(CURDIR)/$(R12_CHAIN_WORK)/changes.txt \
	  > $(R12_CHAIN_WORK)/gates.log 2>&1 || { tail -20 $(R12_CHAIN_WORK)/gates.log; exit 1; }
	@grep -E '^r12:' $(R12_CHAIN_WORK)/gates.log

# Repair each mode in its own session, in turn
$(R12_CHAIN)/r12_repair_func.odb: $(R12_CHAIN)/r12_gates.odb
$(R12_CHAIN)/r12_repair_mbist.odb: $(R12_CHAIN)/r12_repair_func.odb
$(R12_CHAIN)/r12_repair_shift.odb: $(R12_CHAIN)/r12_repair_mbist.odb
$(R12_CHAIN)/r12_repair_capture.odb: $(R12_CHAIN)/r12_repair_shift.odb
$(R12_CHAIN)/r12_repair_%.odb:
	@rm -f $@
	$(R12_CHAIN_FLOW) r12_repair ECO_MODE=$* ECO_ODB=$(CURDIR)/$< ECO_OUT=$(CURDIR)/$@ \
	  > $(R12_CHAIN_WORK)/repair_$*.log 2>&1 || { tail -20 $(R12_CHAIN_WORK)/repair_$*.log; exit 1; }
	@grep -E '^eco1:|^worst slack|^tns' $(R12_CHAIN_WORK)/repair_$*.log || true

# Final report, extraction and GDS of the release's own variant
$(R12_CHAIN)/6_final.odb: $(R12_CHAIN)/r12_repair_$(lastword $(R12_REPAIR_ORDER)).odb
	cp $< $(R12_CHAIN)/6_1_fill.odb
	cp $(ECO1_CHAIN)/6_1_fill.sdc $(R12_CHAIN)/6_1_fill.sdc
	$(R12_CHAIN_FLOW) do-6_report do-gds

$(R12_CHAIN)/6_final.def $(R12_CHAIN)/6_final.v $(R12_CHAIN)/6_final.gds: $(R12_CHAIN)/6_final.odb
	@test -f $@

r12-chain: $(R12_CHAIN)/6_final.def $(R12_CHAIN)/6_final.v

# Routed timing of the partition in every mode, one corner a session
r12-chain-timing: $(R12_CHAIN)/6_final.odb
	$(R12_CHAIN_FLOW) routed_timing TIMING_ODB=$(CURDIR)/$<

# Partition views for the top, one corner a session
R12_CHAIN_VIEWS := $(R12_CHAIN_WORK)/views
$(R12_CHAIN_VIEWS)/dpd_chain.lef: $(R12_CHAIN)/6_final.odb flow/write_views.tcl constraints/dpd_chain_view.sdc
	@mkdir -p $(R12_CHAIN_VIEWS)
	for corner in slow typical fast; do \
	  $(CHAIN_FLOW) views VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(R12_CHAIN_VIEWS) || exit 1; \
	done

# The partition's abstract must stay as released, since the top keeps its layout
r12-abstract-check: $(R12_CHAIN_VIEWS)/dpd_chain.lef $(ECO1_CHAIN_VIEWS)/dpd_chain.lef
	@cmp $(ECO1_CHAIN_VIEWS)/dpd_chain.lef $(R12_CHAIN_VIEWS)/dpd_chain.lef \
	  && echo "r12-abstract-check: the partition's abstract equals release 1.1's"

# Top: its released layout, with the 1.2 partition's views and GDS
R12_ARRAY := $(ARRAY_WORK)/results/asap7/dpd_array/r12
R12_ARRAY_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpd_array/config.mk WORK_HOME=$(CURDIR)/$(ARRAY_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ARRAY_WORK)/synth.v PARTITION_VIEWS=$(CURDIR)/$(R12_CHAIN_VIEWS) \
  PARTITION_GDS=$(CURDIR)/$(R12_CHAIN)/6_final.gds OUTLINE_FILE=$(CURDIR)/$(R12)/dpd_array/outline.mk FLOW_VARIANT=r12

.PHONY: r12-array r12-views r12-abstract-check r12-layouts

r12-views: $(R12_CHAIN_VIEWS)/dpd_chain.lef

# Copy the released final layout unchanged, then merge the GDS with the 1.2 partition's
$(R12_ARRAY)/6_final.odb: $(ARRAY_ECO)/6_final.odb
	@mkdir -p $(@D)
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_fill.sdc; do cp $(ARRAY_ECO)/$$file $(@D)/$$file; done
	cmp $(ARRAY_ECO)/6_final.def $(@D)/6_final.def

$(R12_ARRAY)/6_final.gds: $(R12_ARRAY)/6_final.odb $(R12_CHAIN)/6_final.gds $(R12_CHAIN_VIEWS)/dpd_chain.lef
	@mkdir -p $(R12)/dpd_array $(ARRAY_WORK)/logs/asap7/dpd_array/r12
	$(R12_ARRAY_FLOW) do-gds

r12-array: $(R12_ARRAY)/6_final.gds

# The top's whole run takes its bumps from the grid of its layout, which release 1.2 leaves as released
$(R12)/dpd_array-r12.toml: $(ARRAY_WORK)/bumps.toml signoff/dpd_array-r12.toml
	@mkdir -p $(@D)
	printf 'include = ["signoff/dpd_array-r12.toml", "%s"]\n' $(ARRAY_WORK)/bumps.toml > $@

# The layouts of release 1.2, both levels
# The 1.2 netlists of both levels come with them, since the configurations' files.synth name them, though the partition's
# layout is an ECO that never reads its own.
r12-layouts: r12-chain r12-views r12-abstract-check r12-array $(R12)/dpd_chain/synth.v $(R12)/dpd_array/synth.v \
  $(R12)/dpd_array-r12.toml
include eco/r12/checks.mk

# Sign-off runs of release 1.2, partition first, the top even when the partition fails, with the release bars
.PHONY: r12-signoff-runs
r12-signoff-runs:
	@rm -f $(BUILD)/$@.failed
	signoff run signoff/dpd_chain-r12.toml --release || touch $(BUILD)/$@.failed
	signoff run $(R12)/dpd_array-r12.toml --release || touch $(BUILD)/$@.failed
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi
include eco/r12/review/review.mk

# Layout picture of the 1.2 partition, committed under runs/
.PHONY: r12-pictures
r12-pictures: $(R12_CHAIN)/6_final.def
	python3 scripts/layout_picture.py $< runs/dpd_chain_r12_routed.png --lef $(CHAIN_MACRO_LEF) --routing --resolution 0.3
