# Layout flow of the derivative, both levels

# The derivative's flow scripts and constraints are those of the releases, with the level names renamed and the
# derivative's changes on top (eco/t3/flow.patch), in a copy under $(T3)
T3_FLOW_SOURCES = $(sort $(shell find flow constraints -type f -not -path '*/__pycache__/*'))

$(BUILD)/stamps/t3.flow: FORCE
	@$(STAMP) $@ eco/r14/constraints.patch eco/t3/flow.patch eco/t3/flow.mk $(T3_FLOW_SOURCES)

$(T3)/flow/.patched: $(BUILD)/stamps/t3.flow
	rm -rf $(T3)/flow $(T3)/constraints
	mkdir -p $(T3)
	cp -r flow constraints $(T3)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(T3) < eco/r14/constraints.patch
	rm $(T3)/flow/flow.mk
	mv $(T3)/flow/dpd_chain $(T3)/flow/dpd_chain_t3
	mv $(T3)/flow/dpd_array $(T3)/flow/dpd_array_t3
	for file in $(T3)/constraints/*.sdc; do mv $$file $$(echo $$file | sed -E 's/dpd_(chain|array)_/dpd_\1_t3_/'); done
	grep -rlE 'dpd_(chain|array)' $(T3)/flow $(T3)/constraints | xargs sed -i -E \
	  's/\bdpd_(chain|array)\b/dpd_\1_t3/g; s/\bdpd_(chain|array)_(func|shift|capture|mbist|flow|view|slow|fast|typical|\$$)/dpd_\1_t3_\2/g'
	patch -p1 --quiet --no-backup-if-mismatch -d $(T3) < eco/t3/flow.patch
	touch $@

.PHONY: t3-flow
t3-flow: $(T3)/flow/.patched

# Partition
T3_CHAIN_WORK := $(T3)/dpd_chain_t3
T3_CHAIN_RESULTS := $(T3_CHAIN_WORK)/results/asap7/dpd_chain_t3/base
T3_CHAIN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(T3)/flow/dpd_chain_t3/config.mk WORK_HOME=$(CURDIR)/$(T3_CHAIN_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(T3_CHAIN_WORK)/synth.v
T3_CHAIN_PLACED_ODB := $(T3_CHAIN_RESULTS)/3_place.odb
T3_CHAIN_PLACED_DEF := $(T3_CHAIN_RESULTS)/3_place.def
T3_CHAIN_ECO := $(T3_CHAIN_WORK)/results/asap7/dpd_chain_t3/eco
T3_CHAIN_FINAL := $(T3_CHAIN_ECO)/6_final.def
T3_CHAIN_GDS := $(T3_CHAIN_ECO)/6_final.gds
T3_CHAIN_VIEWS := $(T3_CHAIN_WORK)/views
T3_CHAIN_MACRO_LEF := $(T3_CHAIN_WORK)/macros/fakeregfile_128x64.lef

# Top
T3_ARRAY_WORK := $(T3)/dpd_array_t3
T3_ARRAY_RESULTS := $(T3_ARRAY_WORK)/results/asap7/dpd_array_t3/base
T3_ARRAY_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(T3)/flow/dpd_array_t3/config.mk WORK_HOME=$(CURDIR)/$(T3_ARRAY_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(T3_ARRAY_WORK)/synth.v PARTITION_VIEWS=$(CURDIR)/$(T3_CHAIN_VIEWS) \
  PARTITION_GDS=$(CURDIR)/$(T3_CHAIN_GDS)
T3_ARRAY_PLACED_ODB := $(T3_ARRAY_RESULTS)/3_place.odb
T3_ARRAY_PLACED_DEF := $(T3_ARRAY_RESULTS)/3_place.def
T3_ARRAY_ECO := $(T3_ARRAY_WORK)/results/asap7/dpd_array_t3/eco
T3_ARRAY_FINAL := $(T3_ARRAY_ECO)/6_final.def

.PHONY: t3-chain-place t3-chain-timing t3-chain-cts t3-chain-route t3-chain-finish t3-chain-eco t3-chain-routed-timing \
  t3-chain-views t3-array-place t3-array-timing t3-array-cts t3-array-route t3-array-finish t3-array-eco \
  t3-array-routed-timing t3-routed t3-pictures

# Stage stamps, on the flow copy as it stands when the stage runs
# Placement reads the netlist and every script of the copy but those after placement, which the backend stamp takes.
T3_BACKEND_FILES := -name backend.mk -o -name global_route.tcl -o -name pre_cts.tcl -o -name post_cts.tcl -o -name eco.tcl \
  -o -name modes.tcl -o -name 'dpd_*_t3_func.sdc' -o -name 'dpd_*_t3_shift.sdc' -o -name 'dpd_*_t3_capture.sdc' \
  -o -name 'dpd_*_t3_mbist.sdc'

$(BUILD)/stamps/t3.%.layout: $(T3)/%/synth.v $(T3)/flow/.patched FORCE
	@$(STAMP) $@ $(T3)/$*/synth.v $$(find $(T3)/flow $(T3)/constraints -type f -not -name .patched -not \( $(T3_BACKEND_FILES) \) | sort)

$(BUILD)/stamps/t3.%.backend: $(T3)/flow/.patched FORCE
	@$(STAMP) $@ $$(find $(T3)/flow $(T3)/constraints -type f \( $(T3_BACKEND_FILES) \) | sort)

# Delay memory's abstract, as in the releases
$(T3_CHAIN_MACRO_LEF): flow/macro_lef.py
	@mkdir -p $(@D)
	python3 flow/macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $@

# Partition from its netlist through floorplan, scan swap, placement and stitching
$(T3_CHAIN_PLACED_ODB): $(BUILD)/stamps/t3.dpd_chain_t3.layout $(T3_CHAIN_MACRO_LEF)
	@mkdir -p $(T3_CHAIN_RESULTS)
	cp $(T3)/constraints/dpd_chain_t3_flow.sdc $(T3_CHAIN_RESULTS)/1_2_yosys.sdc
	cp $(T3_CHAIN_WORK)/synth.v $(T3_CHAIN_RESULTS)/1_2_yosys.v
	$(T3_CHAIN_FLOW) do-1_synth do-floorplan do-place

t3-chain-place: $(T3_CHAIN_PLACED_ODB)

t3-chain-timing: $(T3_CHAIN_PLACED_ODB)
	$(T3_CHAIN_FLOW) placed_timing

# Clock tree, routing, final layout and the timing ECO, each stage on the saved database of the one before
$(T3_CHAIN_RESULTS)/4_cts.odb: $(T3_CHAIN_PLACED_ODB) $(BUILD)/stamps/t3.dpd_chain_t3.backend
	$(T3_CHAIN_FLOW) do-cts

$(T3_CHAIN_RESULTS)/5_route.odb: $(T3_CHAIN_RESULTS)/4_cts.odb
	$(T3_CHAIN_FLOW) do-route

$(T3_CHAIN_RESULTS)/6_final.odb: $(T3_CHAIN_RESULTS)/5_route.odb
	$(T3_CHAIN_FLOW) do-finish do-gds

$(T3_CHAIN_ECO)/6_final.odb: $(T3_CHAIN_RESULTS)/6_final.odb
	$(T3_CHAIN_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(T3_CHAIN_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(T3_CHAIN_FINAL) $(T3_CHAIN_GDS): $(T3_CHAIN_ECO)/6_final.odb
	@test -f $@

t3-chain-cts: $(T3_CHAIN_RESULTS)/4_cts.odb
t3-chain-route: $(T3_CHAIN_RESULTS)/5_route.odb
t3-chain-finish: $(T3_CHAIN_RESULTS)/6_final.odb
t3-chain-eco: $(T3_CHAIN_FINAL)

t3-chain-routed-timing: $(T3_CHAIN_ECO)/6_final.odb
	$(T3_CHAIN_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# Partition views for the top, one corner a session
$(T3_CHAIN_VIEWS)/dpd_chain_t3.lef: $(T3_CHAIN_ECO)/6_final.odb
	@mkdir -p $(T3_CHAIN_VIEWS)
	for corner in slow typical fast; do \
	  $(T3_CHAIN_FLOW) views VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(T3_CHAIN_VIEWS) || exit 1; \
	done

t3-chain-views: $(T3_CHAIN_VIEWS)/dpd_chain_t3.lef

# Top through placement, on the partition's views
$(T3_ARRAY_PLACED_ODB): $(BUILD)/stamps/t3.dpd_array_t3.layout $(T3_CHAIN_VIEWS)/dpd_chain_t3.lef
	@mkdir -p $(T3_ARRAY_RESULTS)
	cp $(T3)/constraints/dpd_array_t3_flow.sdc $(T3_ARRAY_RESULTS)/1_2_yosys.sdc
	cp $(T3_ARRAY_WORK)/synth.v $(T3_ARRAY_RESULTS)/1_2_yosys.v
	$(T3_ARRAY_FLOW) do-1_synth do-floorplan do-place

t3-array-place: $(T3_ARRAY_PLACED_ODB)

t3-array-timing: $(T3_ARRAY_PLACED_ODB)
	$(T3_ARRAY_FLOW) placed_timing

# Bump feed points for the sign-off's power sources
$(T3_ARRAY_WORK)/bumps.toml: $(T3_ARRAY_PLACED_DEF) flow/bumps.py
	python3 flow/bumps.py $(T3_ARRAY_PLACED_DEF) --out $@

$(T3_ARRAY_RESULTS)/4_cts.odb: $(T3_ARRAY_PLACED_ODB) $(BUILD)/stamps/t3.dpd_array_t3.backend
	$(T3_ARRAY_FLOW) do-cts

$(T3_ARRAY_RESULTS)/5_route.odb: $(T3_ARRAY_RESULTS)/4_cts.odb
	$(T3_ARRAY_FLOW) do-route

$(T3_ARRAY_RESULTS)/6_final.odb: $(T3_ARRAY_RESULTS)/5_route.odb $(T3_CHAIN_GDS)
	$(T3_ARRAY_FLOW) do-finish do-gds

$(T3_ARRAY_ECO)/6_final.odb: $(T3_ARRAY_RESULTS)/6_final.odb
	$(T3_ARRAY_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(T3_ARRAY_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(T3_ARRAY_FINAL): $(T3_ARRAY_ECO)/6_final.odb
	@test -f $@

t3-array-cts: $(T3_ARRAY_RESULTS)/4_cts.odb
t3-array-route: $(T3_ARRAY_RESULTS)/5_route.odb
t3-array-finish: $(T3_ARRAY_RESULTS)/6_final.odb
t3-array-eco: $(T3_ARRAY_FINAL)

t3-array-routed-timing: $(T3_ARRAY_ECO)/6_final.odb
	$(T3_ARRAY_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# The top's whole run takes its bumps from the grid of its layout
$(T3)/dpd_array_t3.toml: $(T3_ARRAY_WORK)/bumps.toml signoff/dpd_array_t3.toml
	printf 'include = ["signoff/dpd_array_t3.toml", "%s"]\n' $(T3_ARRAY_WORK)/bumps.toml > $@

t3-routed: $(T3_CHAIN_FINAL) $(T3_ARRAY_FINAL)

# Pictures of the placed and routed levels
t3-pictures: $(T3_CHAIN_PLACED_DEF) $(T3_ARRAY_PLACED_DEF) $(T3_CHAIN_FINAL) $(T3_ARRAY_FINAL)
	python3 scripts/layout_picture.py $(T3_CHAIN_PLACED_DEF) runs/dpd_chain_t3_placed.png --lef $(T3_CHAIN_MACRO_LEF)
	python3 scripts/layout_picture.py $(T3_ARRAY_PLACED_DEF) runs/dpd_array_t3_placed.png --lef $(T3_CHAIN_VIEWS)/dpd_chain_t3.lef
	python3 scripts/layout_picture.py $(T3_CHAIN_FINAL) runs/dpd_chain_t3_routed.png --lef $(T3_CHAIN_MACRO_LEF) --routing \
	  --resolution 0.3
	python3 scripts/layout_picture.py $(T3_ARRAY_FINAL) runs/dpd_array_t3_routed.png --lef $(T3_CHAIN_VIEWS)/dpd_chain_t3.lef \
	  --routing --resolution 0.4

# The derivative's layouts, with the netlists and placed DEFs that its configurations and checks read
.PHONY: t3-layouts t3-signoff-runs
t3-layouts: $(T3_CHAIN_FINAL) $(T3_CHAIN_GDS) $(T3_CHAIN_VIEWS)/dpd_chain_t3.lef $(T3_ARRAY_FINAL) $(T3)/dpd_array_t3.toml \
  $(T3_CHAIN_PLACED_DEF) $(T3_ARRAY_PLACED_DEF) $(T3)/dpd_chain_t3/synth.v $(T3)/dpd_array_t3/synth.v

# Sign-off runs of the derivative, partition first, the top even when the partition fails, and then its power check
# The top's configuration reads the partition's report, so the partition's run comes first. The power check reads both
# reports and runs the streaming workload.
t3-signoff-runs:
	@rm -f $(BUILD)/$@.failed
	signoff run signoff/dpd_chain_t3.toml || touch $(BUILD)/$@.failed
	signoff run $(T3)/dpd_array_t3.toml || touch $(BUILD)/$@.failed
	$(MAKE) --no-print-directory t3-check-power || touch $(BUILD)/$@.failed
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi
