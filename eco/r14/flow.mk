# Layout flow of release 1.4, both levels

# The flow scripts and constraints are those of the releases with the changes of eco/r14/constraints.patch and
# eco/r14/flow.patch, in a copy under $(R14)
R14_FLOW_SOURCES = $(sort $(shell find flow constraints -type f -not -path '*/__pycache__/*'))

$(BUILD)/stamps/r14.flow: FORCE
	@$(STAMP) $@ eco/r14/constraints.patch eco/r14/flow.patch eco/r14/flow.mk $(R14_FLOW_SOURCES)

$(R14)/flow/.patched: $(BUILD)/stamps/r14.flow
	rm -rf $(R14)/flow $(R14)/constraints
	mkdir -p $(R14)
	cp -r flow constraints $(R14)/
	rm $(R14)/flow/flow.mk
	rm -rf $(R14)/flow/__pycache__
	patch -p1 --quiet --no-backup-if-mismatch -d $(R14) < eco/r14/constraints.patch
	patch -p1 --quiet --no-backup-if-mismatch -d $(R14) < eco/r14/flow.patch
	touch $@

.PHONY: r14-flow
r14-flow: $(R14)/flow/.patched

# Partition
R14_CHAIN_WORK := $(R14)/dpd_chain
R14_CHAIN_RESULTS := $(R14_CHAIN_WORK)/results/asap7/dpd_chain/base
R14_CHAIN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(R14)/flow/dpd_chain/config.mk WORK_HOME=$(CURDIR)/$(R14_CHAIN_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(R14_CHAIN_WORK)/synth.v
R14_CHAIN_PLACED_ODB := $(R14_CHAIN_RESULTS)/3_place.odb
R14_CHAIN_PLACED_DEF := $(R14_CHAIN_RESULTS)/3_place.def
R14_CHAIN_ECO := $(R14_CHAIN_WORK)/results/asap7/dpd_chain/eco
R14_CHAIN_FINAL := $(R14_CHAIN_ECO)/6_final.def
R14_CHAIN_GDS := $(R14_CHAIN_ECO)/6_final.gds
R14_CHAIN_VIEWS := $(R14_CHAIN_WORK)/views
R14_CHAIN_MACRO_LEF := $(R14_CHAIN_WORK)/macros/fakeregfile_128x64.lef

# Top
R14_ARRAY_WORK := $(R14)/dpd_array
R14_ARRAY_RESULTS := $(R14_ARRAY_WORK)/results/asap7/dpd_array/base
R14_ARRAY_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(R14)/flow/dpd_array/config.mk WORK_HOME=$(CURDIR)/$(R14_ARRAY_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(R14_ARRAY_WORK)/synth.v PARTITION_VIEWS=$(CURDIR)/$(R14_CHAIN_VIEWS) \
  PARTITION_GDS=$(CURDIR)/$(R14_CHAIN_GDS)
R14_ARRAY_PLACED_ODB := $(R14_ARRAY_RESULTS)/3_place.odb
R14_ARRAY_PLACED_DEF := $(R14_ARRAY_RESULTS)/3_place.def
R14_ARRAY_ECO := $(R14_ARRAY_WORK)/results/asap7/dpd_array/eco
R14_ARRAY_FINAL := $(R14_ARRAY_ECO)/6_final.def

.PHONY: r14-chain-place r14-chain-timing r14-chain-cts r14-chain-route r14-chain-finish r14-chain-eco r14-chain-routed-timing \
  r14-chain-views r14-array-place r14-array-timing r14-array-cts r14-array-route r14-array-finish r14-array-balance \
  r14-array-eco r14-array-routed-timing r14-routed r14-pictures

# Stage stamps, on the flow copy as it stands when the stage runs
# Placement reads the netlist and every script of the copy but those after placement, which the backend stamp takes.
R14_BACKEND_FILES := -name backend.mk -o -name global_route.tcl -o -name pre_cts.tcl -o -name post_cts.tcl -o -name eco.tcl \
  -o -name modes.tcl -o -name 'dpd_*_func.sdc' -o -name 'dpd_*_shift.sdc' -o -name 'dpd_*_capture.sdc' \
  -o -name 'dpd_*_mbist.sdc'

$(BUILD)/stamps/r14.%.layout: $(R14)/%/synth.v $(R14)/flow/.patched FORCE
	@$(STAMP) $@ $(R14)/$*/synth.v $$(find $(R14)/flow $(R14)/constraints -type f -not -name .patched -not \( $(R14_BACKEND_FILES) \) | sort)

$(BUILD)/stamps/r14.%.backend: $(R14)/flow/.patched FORCE
	@$(STAMP) $@ $$(find $(R14)/flow $(R14)/constraints -type f \( $(R14_BACKEND_FILES) \) | sort)

# Delay memory's abstract, as in the earlier releases
$(R14_CHAIN_MACRO_LEF): flow/macro_lef.py
	@mkdir -p $(@D)
	python3 flow/macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $@

# Partition from its netlist through floorplan, scan swap, placement and stitching
$(R14_CHAIN_PLACED_ODB): $(BUILD)/stamps/r14.dpd_chain.layout $(R14_CHAIN_MACRO_LEF)
	@mkdir -p $(R14_CHAIN_RESULTS)
	cp $(R14)/constraints/dpd_chain_flow.sdc $(R14_CHAIN_RESULTS)/1_2_yosys.sdc
	cp $(R14_CHAIN_WORK)/synth.v $(R14_CHAIN_RESULTS)/1_2_yosys.v
	$(R14_CHAIN_FLOW) do-1_synth do-floorplan do-place

r14-chain-place: $(R14_CHAIN_PLACED_ODB)

r14-chain-timing: $(R14_CHAIN_PLACED_ODB)
	$(R14_CHAIN_FLOW) placed_timing

# Clock tree, routing, final layout and the timing ECO, each stage on the saved database of the one before
$(R14_CHAIN_RESULTS)/4_cts.odb: $(R14_CHAIN_PLACED_ODB) $(BUILD)/stamps/r14.dpd_chain.backend
	$(R14_CHAIN_FLOW) do-cts

$(R14_CHAIN_RESULTS)/5_route.odb: $(R14_CHAIN_RESULTS)/4_cts.odb
	$(R14_CHAIN_FLOW) do-route

$(R14_CHAIN_RESULTS)/6_final.odb: $(R14_CHAIN_RESULTS)/5_route.odb
	$(R14_CHAIN_FLOW) do-finish do-gds

$(R14_CHAIN_ECO)/6_final.odb: $(R14_CHAIN_RESULTS)/6_final.odb
	$(R14_CHAIN_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(R14_CHAIN_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(R14_CHAIN_FINAL) $(R14_CHAIN_GDS): $(R14_CHAIN_ECO)/6_final.odb
	@test -f $@

r14-chain-cts: $(R14_CHAIN_RESULTS)/4_cts.odb
r14-chain-route: $(R14_CHAIN_RESULTS)/5_route.odb
r14-chain-finish: $(R14_CHAIN_RESULTS)/6_final.odb
r14-chain-eco: $(R14_CHAIN_FINAL)

r14-chain-routed-timing: $(R14_CHAIN_ECO)/6_final.odb
	$(R14_CHAIN_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# Partition views for the top, one corner a session
$(R14_CHAIN_VIEWS)/dpd_chain.lef: $(R14_CHAIN_ECO)/6_final.odb
	@mkdir -p $(R14_CHAIN_VIEWS)
	for corner in slow typical fast; do \
	  $(R14_CHAIN_FLOW) views VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(R14_CHAIN_VIEWS) || exit 1; \
	done

r14-chain-views: $(R14_CHAIN_VIEWS)/dpd_chain.lef

# Top through placement, on the partition's views
$(R14_ARRAY_PLACED_ODB): $(BUILD)/stamps/r14.dpd_array.layout $(R14_CHAIN_VIEWS)/dpd_chain.lef
	@mkdir -p $(R14_ARRAY_RESULTS)
	cp $(R14)/constraints/dpd_array_flow.sdc $(R14_ARRAY_RESULTS)/1_2_yosys.sdc
	cp $(R14_ARRAY_WORK)/synth.v $(R14_ARRAY_RESULTS)/1_2_yosys.v
	$(R14_ARRAY_FLOW) do-1_synth do-floorplan do-place

r14-array-place: $(R14_ARRAY_PLACED_ODB)

r14-array-timing: $(R14_ARRAY_PLACED_ODB)
	$(R14_ARRAY_FLOW) placed_timing

# Bump feed points for the sign-off's power sources
$(R14_ARRAY_WORK)/bumps.toml: $(R14_ARRAY_PLACED_DEF) flow/bumps.py
	python3 flow/bumps.py $(R14_ARRAY_PLACED_DEF) --out $@

$(R14_ARRAY_RESULTS)/4_cts.odb: $(R14_ARRAY_PLACED_ODB) $(BUILD)/stamps/r14.dpd_array.backend
	$(R14_ARRAY_FLOW) do-cts

$(R14_ARRAY_RESULTS)/5_route.odb: $(R14_ARRAY_RESULTS)/4_cts.odb
	$(R14_ARRAY_FLOW) do-route

$(R14_ARRAY_RESULTS)/6_final.odb: $(R14_ARRAY_RESULTS)/5_route.odb $(R14_CHAIN_GDS)
	$(R14_ARRAY_FLOW) do-finish do-gds

# Clock balance of the top against the partitions on the routed database (eco/r14/clock_balance.tcl), ahead of the
# timing ECO, which repairs in every mode what the later clock costs
# A partition's registers are taken at its clock pin's arrival plus the mean latency that its slow view records. A
# stage of BUFx2 in LVT adds about 23 ps at SS, fine enough to land within 12 ps of the target.
R14_ARRAY_BALANCE := $(R14_ARRAY_WORK)/results/asap7/dpd_array/balance/6_balanced.odb

$(BUILD)/stamps/r14.balance: FORCE
	@$(STAMP) $@ eco/r14/clock_balance.tcl

$(R14_ARRAY_BALANCE): $(R14_ARRAY_RESULTS)/6_final.odb $(BUILD)/stamps/r14.balance
	rm -f $@
	$(R14_ARRAY_FLOW) FLOW_VARIANT=balance run RUN_SCRIPT=$(CURDIR)/eco/r14/clock_balance.tcl RUN_LOG_NAME_STEM=6_balance \
	  BALANCE_ODB=$(CURDIR)/$< BALANCE_OUT=$(CURDIR)/$@ BALANCE_SDC=$(CURDIR)/$(R14)/constraints/dpd_array_func.sdc \
	  BALANCE_LATENCY=$(CURDIR)/$(R14_CHAIN_VIEWS)/dpd_chain_slow.latency BALANCE_BUFFER=BUFx2_ASAP7_75t_L
	@test -f $@

$(R14_ARRAY_ECO)/6_final.odb: $(R14_ARRAY_BALANCE)
	$(R14_ARRAY_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(R14_ARRAY_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(R14_ARRAY_FINAL): $(R14_ARRAY_ECO)/6_final.odb
	@test -f $@

r14-array-cts: $(R14_ARRAY_RESULTS)/4_cts.odb
r14-array-route: $(R14_ARRAY_RESULTS)/5_route.odb
r14-array-finish: $(R14_ARRAY_RESULTS)/6_final.odb
r14-array-balance: $(R14_ARRAY_BALANCE)
r14-array-eco: $(R14_ARRAY_FINAL)

r14-array-routed-timing: $(R14_ARRAY_ECO)/6_final.odb
	$(R14_ARRAY_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# The top's whole run takes its bumps from the grid of its layout
$(R14)/dpd_array-r14.toml: $(R14_ARRAY_WORK)/bumps.toml signoff/dpd_array-r14.toml
	printf 'include = ["signoff/dpd_array-r14.toml", "%s"]\n' $(R14_ARRAY_WORK)/bumps.toml > $@

r14-routed: $(R14_CHAIN_FINAL) $(R14_ARRAY_FINAL)

# Pictures of the placed and routed levels
r14-pictures: $(R14_CHAIN_PLACED_DEF) $(R14_ARRAY_PLACED_DEF) $(R14_CHAIN_FINAL) $(R14_ARRAY_FINAL)
	python3 scripts/layout_picture.py $(R14_CHAIN_PLACED_DEF) runs/dpd_chain_r14_placed.png --lef $(R14_CHAIN_MACRO_LEF)
	python3 scripts/layout_picture.py $(R14_ARRAY_PLACED_DEF) runs/dpd_array_r14_placed.png --lef $(R14_CHAIN_VIEWS)/dpd_chain.lef
	python3 scripts/layout_picture.py $(R14_CHAIN_FINAL) runs/dpd_chain_r14_routed.png --lef $(R14_CHAIN_MACRO_LEF) --routing \
	  --resolution 0.3
	python3 scripts/layout_picture.py $(R14_ARRAY_FINAL) runs/dpd_array_r14_routed.png --lef $(R14_CHAIN_VIEWS)/dpd_chain.lef \
	  --routing --resolution 0.4

# Layouts of release 1.4, with the netlists and placed DEFs that its configurations and checks read
.PHONY: r14-layouts r14-signoff-runs
# The release 1.0 layouts are the reference of the frozen ports, pins and outline.
r14-layouts: $(R14_CHAIN_FINAL) $(R14_CHAIN_GDS) $(R14_CHAIN_VIEWS)/dpd_chain.lef $(R14_ARRAY_FINAL) $(R14)/dpd_array-r14.toml \
  $(R14_CHAIN_PLACED_DEF) $(R14_ARRAY_PLACED_DEF) $(R14)/dpd_chain/synth.v $(R14)/dpd_array/synth.v $(CHAIN_FINAL) $(ARRAY_FINAL)

# Sign-off runs of release 1.4, partition first, the top even when the partition fails
# The top's configuration reads the partition's report, so the partition's run comes first. The streaming power is one
# of the own checks (r14-check-power_stream).
r14-signoff-runs:
	@rm -f $(BUILD)/$@.failed
	signoff run signoff/dpd_chain-r14.toml --release || touch $(BUILD)/$@.failed
	signoff run $(R14)/dpd_array-r14.toml --release || touch $(BUILD)/$@.failed
	@if [ -f $(BUILD)/$@.failed ]; then echo "$@: a level failed"; exit 1; fi
