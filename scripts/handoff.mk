# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS ?= 4

# Modes with Liberty models: the functional mode always, the test modes where a release ships them
HANDOFF_LIB_MODES := func
HANDOFF_TEST_MODELS = $(filter-out func,$(HANDOFF_LIB_MODES))
ifneq ($(filter-out $(HANDOFF_MODES),$(HANDOFF_LIB_MODES))$(filter-out $(HANDOFF_LIB_MODES),func),)
$(error HANDOFF_LIB_MODES must hold func and modes of $(HANDOFF_MODES) alone, not "$(HANDOFF_LIB_MODES)")
endif

# Layouts, views, scan maps, sign-off runs and RTL that are handed off
HANDOFF_CHAIN_LAYOUT := $(CHAIN_ECO)
HANDOFF_ARRAY_LAYOUT := $(ARRAY_ECO)
HANDOFF_CHAIN_VIEWS := $(CHAIN_VIEWS)
HANDOFF_CHAIN_MAP := $(CHAIN_RESULTS)/scan_chains.map
HANDOFF_ARRAY_MAP := $(ARRAY_RESULTS)/scan_chains.map
HANDOFF_CHAIN_SIGNOFF := $(BUILD)/signoff/dpd_chain
HANDOFF_ARRAY_SIGNOFF := $(BUILD)/signoff/dpd_array
HANDOFF_RTL := rtl
HANDOFF_GUIDE := handoff/README.rst

# Standard cells and register files of one corner
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(NLDM)/fakeregfile_64x64.lib $(NLDM)/fakeregfile_128x64.lib
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(corner))")

# The partition's views are named by the flow's corners
view_name_SS := slow
view_name_TT := typical
view_name_FF := fast

# Final layouts and what the flow wrote beside them
# A clean tree builds the layouts with the flow first. Where they exist they are handed off as they are, so that this target never starts a flow stage; make routed rebuilds them.
HANDOFF_LAYOUTS := $(addprefix $(HANDOFF_CHAIN_LAYOUT)/6_final.,odb def gds v) $(HANDOFF_CHAIN_VIEWS)/dpd_chain.lef \
  $(addprefix $(HANDOFF_ARRAY_LAYOUT)/6_final.,odb def gds v)
HANDOFF_INPUTS := $(HANDOFF_LAYOUTS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHAIN_VIEWS)/dpd_chain_$(view_name_$(corner)).lib) \
  $(HANDOFF_CHAIN_MAP) $(HANDOFF_ARRAY_MAP) $(HANDOFF_CHAIN_SIGNOFF)/report.json $(HANDOFF_ARRAY_SIGNOFF)/report.json \
  $(foreach run,$(HANDOFF_CHAIN_SIGNOFF) $(HANDOFF_ARRAY_SIGNOFF),$(foreach corner,$(HANDOFF_CORNERS),$(run)/parasitics/$(corner).spef))

# Views of each level
# The functional models keep the names of the first releases, and a test mode's model carries its mode.
handoff_level = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
  $(foreach mode,$(HANDOFF_TEST_MODELS),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc))) \
  $(HANDOFF)/$(1)/signoff/report.json $(HANDOFF)/$(1)/signoff/summary.txt
HANDOFF_FILES := $(call handoff_level,dpd_chain) $(call handoff_level,dpd_array) $(HANDOFF)/dpd_array/dpd_chain.spef \
  $(HANDOFF)/scan_chains.txt $(HANDOFF)/tap_codes.rst $(HANDOFF)/README.rst

.PHONY: handoff-1.0 handoff-views handoff-check

# Time a step of the hand-off
HANDOFF_TIMED = /usr/bin/time -f 'handoff: $(patsubst $(HANDOFF)/%,%,$@) took %e s'

# Run a timer session with the target's HANDOFF_ENV, its log and time in the work folder, and show the log's end if it fails
define handoff_session
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@echo "handoff: $(2) started"
	@$(HANDOFF_ENV) /usr/bin/time -f '%e' -o $(HANDOFF_WORK)/$(2).time $(OPENROAD_EXE) -exit -no_splash -threads 1 $(1) \
	  > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
	@grep -h '^handoff_' $(HANDOFF_WORK)/$(2).log | grep -v 'handoff_session: \(reading\|parasitics read\|constraints read\)'
	@echo "handoff: $(2) took $$(cat $(HANDOFF_WORK)/$(2).time) s"
endef

# Inputs, by content
$(HANDOFF_WORK)/inputs.stamp: $(filter-out $(wildcard $(HANDOFF_LAYOUTS)),$(HANDOFF_LAYOUTS)) FORCE
	@$(STAMP) $@ $(HANDOFF_INPUTS)

# GDS: the partition's own, and the array's with the partition's layout in it
$(HANDOFF)/dpd_chain/dpd_chain.gds: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_TIMED) python3 scripts/handoff_gds.py $(HANDOFF_CHAIN_LAYOUT)/6_final.gds --top dpd_chain --abstract fakeregfile_64x64 --abstract fakeregfile_128x64 --out $@

$(HANDOFF)/dpd_array/dpd_array.gds: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_TIMED) python3 scripts/handoff_gds.py $(HANDOFF_ARRAY_LAYOUT)/6_final.gds --top dpd_array --block $(HANDOFF_CHAIN_LAYOUT)/6_final.gds \
	  --abstract fakeregfile_64x64 --abstract fakeregfile_128x64 --out $@

# Netlists: the partition's, and the top's with the partition's module
$(HANDOFF)/dpd_chain/dpd_chain.v: $(HANDOFF_WORK)/inputs.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAIN_LAYOUT)/6_final.v $@

$(HANDOFF)/dpd_array/dpd_array.v: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_netlist.py
	@mkdir -p $(@D)
	$(HANDOFF_TIMED) python3 scripts/handoff_netlist.py --top $(HANDOFF_ARRAY_LAYOUT)/6_final.v --partition $(HANDOFF_CHAIN_LAYOUT)/6_final.v --out $@

# Parasitics of each level, as the sign-off extracted them from the layout that it signed off
$(HANDOFF)/dpd_chain/dpd_chain.spef: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_spef.py
	$(HANDOFF_TIMED) python3 scripts/handoff_spef.py $(HANDOFF_CHAIN_SIGNOFF) --design dpd_chain --corners $(HANDOFF_CORNERS) --out $@

$(HANDOFF)/dpd_array/dpd_array.spef: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_spef.py
	$(HANDOFF_TIMED) python3 scripts/handoff_spef.py $(HANDOFF_ARRAY_SIGNOFF) --design dpd_array --corners $(HANDOFF_CORNERS) --out $@

$(HANDOFF)/dpd_array/dpd_chain.spef: $(HANDOFF)/dpd_chain/dpd_chain.spef
	cp $< $@

# Abstract and timing views: the partition's, which the top was built and signed off with, and the array's, one corner a session
$(HANDOFF)/dpd_chain/dpd_chain.lef: $(HANDOFF_WORK)/inputs.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAIN_VIEWS)/dpd_chain.lef $@

$(HANDOFF)/dpd_chain/dpd_chain_%.lib: $(HANDOFF_WORK)/inputs.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAIN_VIEWS)/dpd_chain_$(view_name_$*).lib $@

$(HANDOFF)/dpd_array/dpd_array_%.lib: HANDOFF_ENV = VIEW_DESIGN=dpd_array VIEW_CORNER=$* VIEW_LIBRARY=$(view_name_$*) \
  VIEW_ODB=$(HANDOFF_ARRAY_LAYOUT)/6_final.odb VIEW_SPEF=$(HANDOFF)/dpd_array/dpd_array.spef VIEW_SDC=constraints/dpd_array_func.sdc \
  VIEW_DIR=$(@D) VIEW_LIBS="$(call corner_libs,$*) $(HANDOFF_CHAIN_VIEWS)/dpd_chain_$(view_name_$*).lib" \
  $(if $(filter SS,$*),VIEW_LEF=$(HANDOFF)/dpd_array/dpd_array.lef)
$(HANDOFF)/dpd_array/dpd_array_%.lib: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF)/dpd_array/dpd_array.spef scripts/handoff_views.tcl \
  constraints/dpd_array_func.sdc
	$(call handoff_session,scripts/handoff_views.tcl,dpd_array_$*_views)

$(HANDOFF)/dpd_array/dpd_array.lef: $(HANDOFF)/dpd_array/dpd_array_SS.lib
	@test -s $@

# Timing models of the test modes, one mode and corner a session, from the hand-off netlist and parasitics of the level
# The array's are timed flat, with every partition's netlist and parasitics, so that their arcs are those of the read-back's own timing.
define handoff_model
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: HANDOFF_ENV = $(HANDOFF_LIBS) HANDOFF_DESIGN=$(1) HANDOFF_CORNERS=$(3) HANDOFF_ROLE=model \
  HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  HANDOFF_PARTITION_SPEF=$(HANDOFF)/$(1)/dpd_chain.spef HANDOFF_LIBRARY=$(1)_$(2)_$(view_name_$(3)) HANDOFF_OUT=$$@
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: constraints/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(if $(filter dpd_array,$(1)),$(HANDOFF)/dpd_array/dpd_chain.spef) scripts/handoff_session.tcl
	$$(call handoff_session,scripts/handoff_session.tcl,$(1)_$(2)_$(3)_model)
endef
$(foreach level,dpd_chain dpd_array,$(foreach mode,$(HANDOFF_TEST_MODELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(level),$(mode),$(corner))))))

# Constraints of each mode and corner, resolved on the hand-off netlist
HANDOFF_RESOLVE := scripts/handoff_sdc.py scripts/handoff_timer.py scripts/handoff_session.tcl

define handoff_constraints
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(if $(filter dpd_array,$(1)),$(HANDOFF)/dpd_array/dpd_chain.spef) $(HANDOFF_RESOLVE)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1) $(2) constraints at $(3) from $$<"
	@$(HANDOFF_LIBS) /usr/bin/time -f 'handoff: $(1) $(2) constraints at $(3) took %e s' \
	  python3 scripts/handoff_sdc.py $$< --folder $(HANDOFF) --design $(1) --mode $(2) --corner $(3) --out $$@
endef
$(foreach level,dpd_chain dpd_array,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Scan chains from the final netlists, with each register's edge in the array's scan shift
$(HANDOFF_WORK)/scan_edges.txt: HANDOFF_ENV = $(HANDOFF_LIBS) HANDOFF_DESIGN=dpd_array HANDOFF_CORNERS=SS HANDOFF_ROLE=edges \
  HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF)/dpd_array/dpd_array.v HANDOFF_SPEF=$(HANDOFF)/dpd_array/dpd_array.spef \
  HANDOFF_PARTITION_SPEF=$(HANDOFF)/dpd_array/dpd_chain.spef HANDOFF_OUT=$@
$(HANDOFF_WORK)/scan_edges.txt: $(HANDOFF)/dpd_array/dpd_array_shift_SS.sdc
	$(call handoff_session,scripts/handoff_session.tcl,scan_edges)

# The committed copy of a generated text view must match the one built from the layouts
define handoff_committed
	@cmp -s $(1) $(2) || { echo "handoff: $(2) differs from the view built in $(1); check the change and copy it over"; exit 1; }
	@echo "handoff: $(2) matches the layouts"
endef

$(HANDOFF)/scan_chains.txt: $(HANDOFF_WORK)/scan_edges.txt $(HANDOFF)/dpd_array/dpd_array.v scripts/handoff_chains.py
	$(HANDOFF_TIMED) python3 scripts/handoff_chains.py --netlist $(HANDOFF)/dpd_array/dpd_array.v --top dpd_array --partition dpd_chain \
	  --top-map $(HANDOFF_ARRAY_MAP) --partition-map $(HANDOFF_CHAIN_MAP) --edges $< \
	  --liberty $(call corner_libs,SS) --out $@
	$(call handoff_committed,$@,handoff/scan_chains.txt)

# TAP instructions from the RTL, checked against the final netlist's TAP registers
$(HANDOFF)/tap_codes.rst: $(HANDOFF)/dpd_array/dpd_array.v $(HANDOFF_RTL)/top/tap_controller.sv $(HANDOFF_RTL)/top/bist_controller.sv \
  $(HANDOFF_RTL)/top/dpd_array.sv $(HANDOFF_RTL)/chain/dpd_pkg.sv scripts/handoff_tap.py
	$(HANDOFF_TIMED) python3 scripts/handoff_tap.py --rtl $(HANDOFF_RTL) --netlist $< --out $@
	$(call handoff_committed,$@,handoff/tap_codes.rst)

# Sign-off reports of the layouts that are handed off
$(HANDOFF)/dpd_chain/signoff/summary.txt $(HANDOFF)/dpd_chain/signoff/report.json &: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_signoff.py
	$(HANDOFF_TIMED) python3 scripts/handoff_signoff.py $(HANDOFF_CHAIN_SIGNOFF)/report.json --layout $(HANDOFF_CHAIN_LAYOUT)/6_final.def --layout $(HANDOFF_CHAIN_LAYOUT)/6_final.gds \
	  --out $(HANDOFF)/dpd_chain/signoff

$(HANDOFF)/dpd_array/signoff/summary.txt $(HANDOFF)/dpd_array/signoff/report.json &: $(HANDOFF_WORK)/inputs.stamp scripts/handoff_signoff.py
	$(HANDOFF_TIMED) python3 scripts/handoff_signoff.py $(HANDOFF_ARRAY_SIGNOFF)/report.json --layout $(HANDOFF_ARRAY_LAYOUT)/6_final.def \
	  --layout $(HANDOFF_ARRAY_LAYOUT)/6_final.gds --out $(HANDOFF)/dpd_array/signoff

$(HANDOFF)/README.rst: $(HANDOFF_GUIDE)
	@mkdir -p $(@D)
	cp $< $@

# Every view, then the manifest, which fails on a view that is missing or empty
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(HANDOFF_TIMED) python3 scripts/handoff_manifest.py $(HANDOFF) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) --out $@

handoff-views:
	@$(MAKE) --no-print-directory -j$(HANDOFF_SESSIONS) -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF)/MANIFEST.txt

# Read-back: the hand-off's netlist, parasitics and constraints against the project's own constraints, the test modes'
# models against the netlist, and the abstracts' pins
# The functional models are the views that the top was signed off with, and the partition's were written by the flow from
# its own parasitics, so they are not held to the sign-off's timing here.
handoff-check: handoff-views
	@echo "handoff: read-back of $(HANDOFF)"
	@$(HANDOFF_LIBS) /usr/bin/time -f 'handoff: read-back took %e s' python3 scripts/handoff_check.py $(HANDOFF) --def dpd_chain=$(HANDOFF_CHAIN_LAYOUT)/6_final.def --def dpd_array=$(HANDOFF_ARRAY_LAYOUT)/6_final.def \
	  --sessions $(HANDOFF_SESSIONS)$(if $(HANDOFF_TEST_MODELS), --model $(HANDOFF_TEST_MODELS)) --out $(HANDOFF)/work/readback.txt

# Views of release 1.0
handoff-1.0: handoff-check
