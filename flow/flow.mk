# Layout flow of the partition and the top

FLOW_CORES ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Settings and scripts after placement, which have stamps of their own
MODES := func shift capture mbist
backend_files = flow/$(1)/backend.mk flow/$(1)/global_route.tcl
cts_files = flow/pre_cts.tcl flow/post_cts.tcl flow/modes.tcl flow/$(1)/backend.mk constraints/$(1)_flow.sdc \
  $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc)
route_files = flow/$(1)/backend.mk flow/$(1)/global_route.tcl
eco_files = flow/eco.tcl flow/modes.tcl flow/$(1)/backend.mk $(foreach mode,$(MODES),constraints/$(1)_$(mode).sdc)

# Partition
CHAIN_WORK := $(BUILD)/dpd_chain
CHAIN_RESULTS := $(CHAIN_WORK)/results/asap7/dpd_chain/base
CHAIN_REPORTS := $(CHAIN_WORK)/reports/asap7/dpd_chain/base
CHAIN_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpd_chain/config.mk WORK_HOME=$(CURDIR)/$(CHAIN_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(CHAIN_WORK)/synth.v
CHAIN_FLOW_FILES := flow/flow.mk flow/floorplan.py flow/pin_rows.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/macro_lef.py $(filter-out $(call backend_files,dpd_chain),$(wildcard flow/dpd_chain/*))
CHAIN_PLACED_ODB := $(CHAIN_RESULTS)/3_place.odb
CHAIN_PLACED_DEF := $(CHAIN_RESULTS)/3_place.def
CHAIN_PLACED_V := $(CHAIN_RESULTS)/3_place.v
CHAIN_ECO := $(CHAIN_WORK)/results/asap7/dpd_chain/eco
CHAIN_FINAL := $(CHAIN_ECO)/6_final.def
CHAIN_GDS := $(CHAIN_ECO)/6_final.gds
CHAIN_VIEWS := $(CHAIN_WORK)/views
CHAIN_MACRO_LEF := $(CHAIN_WORK)/macros/fakeregfile_128x64.lef

# Top
ARRAY_WORK := $(BUILD)/dpd_array
ARRAY_RESULTS := $(ARRAY_WORK)/results/asap7/dpd_array/base
ARRAY_REPORTS := $(ARRAY_WORK)/reports/asap7/dpd_array/base
ARRAY_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpd_array/config.mk WORK_HOME=$(CURDIR)/$(ARRAY_WORK) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ARRAY_WORK)/synth.v PARTITION_VIEWS=$(CURDIR)/$(CHAIN_VIEWS) \
  PARTITION_GDS=$(CURDIR)/$(CHAIN_GDS)
ARRAY_FLOW_FILES := flow/flow.mk flow/floorplan.py flow/pin_rows.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/bumps.py $(filter-out $(call backend_files,dpd_array),$(wildcard flow/dpd_array/*))
ARRAY_PLACED_ODB := $(ARRAY_RESULTS)/3_place.odb
ARRAY_PLACED_DEF := $(ARRAY_RESULTS)/3_place.def
ARRAY_ECO := $(ARRAY_WORK)/results/asap7/dpd_array/eco
ARRAY_FINAL := $(ARRAY_ECO)/6_final.def

.PHONY: chain-floorplan chain-place chain-timing chain-views chain-check array-floorplan array-place array-timing \
  array-check bumps pictures chain-cts chain-route chain-finish chain-eco chain-routed-timing array-cts array-route \
  array-finish array-eco array-routed-timing routed-timing routed

$(BUILD)/stamps/%.layout: $(BUILD)/%/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/$*/synth.v constraints/$*_flow.sdc $($(if $(filter dpd_chain,$*),CHAIN,ARRAY)_FLOW_FILES)

$(BUILD)/stamps/%.cts: FORCE
	@$(STAMP) $@ $(call cts_files,$*)

$(BUILD)/stamps/%.route: FORCE
	@$(STAMP) $@ $(call route_files,$*)

$(BUILD)/stamps/%.eco: FORCE
	@$(STAMP) $@ $(call eco_files,$*)

# Delay memory's abstract with its supply rails cut back from the signal pins
$(CHAIN_MACRO_LEF): flow/macro_lef.py
	@mkdir -p $(@D)
	python3 flow/macro_lef.py $(PLATFORM_LEF)/fakeregfile_128x64.lef --out $@

# Run the partition from its netlist through floorplan, scan swap, placement and stitching
$(CHAIN_PLACED_ODB): $(BUILD)/stamps/dpd_chain.layout $(CHAIN_WORK)/synth.v $(CHAIN_MACRO_LEF)
	@mkdir -p $(CHAIN_RESULTS)
	cp constraints/dpd_chain_flow.sdc $(CHAIN_RESULTS)/1_2_yosys.sdc
	cp $(CHAIN_WORK)/synth.v $(CHAIN_RESULTS)/1_2_yosys.v
	$(CHAIN_FLOW) do-1_synth do-floorplan do-place

# Restart from a stage that changed, on the saved database of the stage before
chain-floorplan: $(BUILD)/stamps/dpd_chain.layout $(CHAIN_MACRO_LEF)
	$(CHAIN_FLOW) do-1_synth do-floorplan do-place

chain-place: $(BUILD)/stamps/dpd_chain.layout
	$(CHAIN_FLOW) do-place

chain-timing: $(CHAIN_PLACED_ODB)
	$(CHAIN_FLOW) placed_timing

chain-check: $(CHAIN_PLACED_DEF)
	python3 scripts/check_floorplan.py dpd_chain $(CHAIN_PLACED_DEF)

# Clock tree and the repair after it, on the saved placement
$(CHAIN_RESULTS)/4_cts.odb: $(CHAIN_PLACED_ODB) $(BUILD)/stamps/dpd_chain.cts
	$(CHAIN_FLOW) do-cts

# Global route with repair on its wires, detailed route and fill cells
$(CHAIN_RESULTS)/5_route.odb: $(CHAIN_RESULTS)/4_cts.odb $(BUILD)/stamps/dpd_chain.route
	$(CHAIN_FLOW) do-route

# Final database, extraction and GDS
$(CHAIN_RESULTS)/6_final.odb: $(CHAIN_RESULTS)/5_route.odb
	$(CHAIN_FLOW) do-finish do-gds

# Timing ECO in every mode on the final database, with a final report and GDS of its own
$(CHAIN_ECO)/6_final.odb: $(CHAIN_RESULTS)/6_final.odb $(BUILD)/stamps/dpd_chain.eco
	$(CHAIN_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(CHAIN_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(CHAIN_FINAL) $(CHAIN_GDS): $(CHAIN_ECO)/6_final.odb
	@test -f $@

# Restart from a stage that changed
chain-cts: $(CHAIN_PLACED_ODB)
	$(CHAIN_FLOW) do-cts

chain-route: $(CHAIN_RESULTS)/4_cts.odb
	$(CHAIN_FLOW) do-route

chain-finish: $(CHAIN_RESULTS)/5_route.odb
	$(CHAIN_FLOW) do-finish do-gds

chain-eco: $(CHAIN_RESULTS)/6_final.odb
	$(CHAIN_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(CHAIN_FLOW) FLOW_VARIANT=eco do-6_report do-gds

chain-routed-timing: $(CHAIN_ECO)/6_final.odb
	$(CHAIN_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# Write the partition's abstract, and its Liberty in one session a corner, from the routed database after its ECO
$(CHAIN_VIEWS)/dpd_chain.lef: $(CHAIN_ECO)/6_final.odb flow/write_views.tcl constraints/dpd_chain_view.sdc
	@mkdir -p $(CHAIN_VIEWS)
	for corner in slow typical fast; do \
	  $(CHAIN_FLOW) views VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$< VIEW_DIR=$(CURDIR)/$(CHAIN_VIEWS) || exit 1; \
	done

chain-views: $(CHAIN_VIEWS)/dpd_chain.lef

# Top through placement, on the partition's views
$(ARRAY_PLACED_ODB): $(BUILD)/stamps/dpd_array.layout $(ARRAY_WORK)/synth.v $(CHAIN_VIEWS)/dpd_chain.lef
	@mkdir -p $(ARRAY_RESULTS)
	cp constraints/dpd_array_flow.sdc $(ARRAY_RESULTS)/1_2_yosys.sdc
	cp $(ARRAY_WORK)/synth.v $(ARRAY_RESULTS)/1_2_yosys.v
	$(ARRAY_FLOW) do-1_synth do-floorplan do-place

array-floorplan: $(BUILD)/stamps/dpd_array.layout
	$(ARRAY_FLOW) do-1_synth do-floorplan do-place

array-place: $(BUILD)/stamps/dpd_array.layout
	$(ARRAY_FLOW) do-place

array-timing: $(ARRAY_PLACED_ODB)
	$(ARRAY_FLOW) placed_timing

array-check: $(ARRAY_PLACED_DEF)
	python3 scripts/check_floorplan.py dpd_array $(ARRAY_PLACED_DEF)

# Bump feed points for the sign-off's power sources
$(ARRAY_WORK)/bumps.toml: $(ARRAY_PLACED_DEF) flow/bumps.py
	python3 flow/bumps.py $(ARRAY_PLACED_DEF) --out $@

bumps: $(ARRAY_WORK)/bumps.toml

# Top's clock tree, routes and final layout, merged with the partitions' GDS
$(ARRAY_RESULTS)/4_cts.odb: $(ARRAY_PLACED_ODB) $(BUILD)/stamps/dpd_array.cts
	$(ARRAY_FLOW) do-cts

$(ARRAY_RESULTS)/5_route.odb: $(ARRAY_RESULTS)/4_cts.odb $(BUILD)/stamps/dpd_array.route
	$(ARRAY_FLOW) do-route

$(ARRAY_RESULTS)/6_final.odb: $(ARRAY_RESULTS)/5_route.odb $(CHAIN_GDS)
	$(ARRAY_FLOW) do-finish do-gds

$(ARRAY_ECO)/6_final.odb: $(ARRAY_RESULTS)/6_final.odb $(BUILD)/stamps/dpd_array.eco
	$(ARRAY_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(ARRAY_FLOW) FLOW_VARIANT=eco do-6_report do-gds

$(ARRAY_FINAL): $(ARRAY_ECO)/6_final.odb
	@test -f $@

array-cts: $(ARRAY_PLACED_ODB)
	$(ARRAY_FLOW) do-cts

array-route: $(ARRAY_RESULTS)/4_cts.odb
	$(ARRAY_FLOW) do-route

array-finish: $(ARRAY_RESULTS)/5_route.odb $(CHAIN_GDS)
	$(ARRAY_FLOW) do-finish do-gds

array-eco: $(ARRAY_RESULTS)/6_final.odb
	$(ARRAY_FLOW) FLOW_VARIANT=eco eco ECO_ODB=$(CURDIR)/$<
	$(ARRAY_FLOW) FLOW_VARIANT=eco do-6_report do-gds

array-routed-timing: $(ARRAY_ECO)/6_final.odb
	$(ARRAY_FLOW) FLOW_VARIANT=eco routed_timing TIMING_ODB=$(CURDIR)/$<

# Both levels to GDS, and their routed timing in every mode at both corners
routed: $(CHAIN_FINAL) $(ARRAY_FINAL)

routed-timing: chain-routed-timing array-routed-timing

# Pictures of the placed and routed levels
pictures: $(CHAIN_PLACED_DEF) $(ARRAY_PLACED_DEF) $(CHAIN_FINAL) $(ARRAY_FINAL)
	python3 scripts/layout_picture.py $(CHAIN_PLACED_DEF) runs/dpd_chain_placed.png --lef $(CHAIN_MACRO_LEF)
	python3 scripts/layout_picture.py $(ARRAY_PLACED_DEF) runs/dpd_array_placed.png --lef $(CHAIN_VIEWS)/dpd_chain.lef
	python3 scripts/layout_picture.py $(CHAIN_FINAL) runs/dpd_chain_routed.png --lef $(CHAIN_MACRO_LEF) --routing --resolution 0.3
	python3 scripts/layout_picture.py $(CHAIN_FINAL) runs/dpd_chain_routed_large.png --lef $(CHAIN_MACRO_LEF) --resolution 0.1
	python3 scripts/layout_picture.py $(ARRAY_FINAL) runs/dpd_array_routed.png --lef $(CHAIN_VIEWS)/dpd_chain.lef --routing \
	  --resolution 0.4
