# Hand-off of release 1.2

R12_HANDOFF := $(BUILD)/handoff-r12
R12_HANDOFF_SOURCES := $(BUILD)/r12/src
R12_HANDOFF_CHAIN_LAYOUT := $(BUILD)/dpd_chain/results/asap7/dpd_chain/r12
R12_HANDOFF_ARRAY_LAYOUT := $(BUILD)/dpd_array/results/asap7/dpd_array/r12
R12_HANDOFF_VIEWS := $(BUILD)/r12/dpd_chain/views
R12_HANDOFF_CHAIN_SIGNOFF := $(BUILD)/signoff/dpd_chain-r12
R12_HANDOFF_ARRAY_SIGNOFF := $(BUILD)/signoff/dpd_array-r12
R12_HANDOFF_LIB_MODES := func shift capture mbist

# Scan maps of release 1.0, whose chains the 1.2 layouts keep
# Point these at the maps of a new layout if its chains change, so that the committed chain map is compared with them.
R12_HANDOFF_CHAIN_MAP := $(CHAIN_RESULTS)/scan_chains.map
R12_HANDOFF_ARRAY_MAP := $(ARRAY_RESULTS)/scan_chains.map

.PHONY: handoff-r12

# Views of release 1.2 from its layouts, partition views and sign-off runs, with Liberty models of every mode
handoff-r12: $(R12_HANDOFF_SOURCES)/.patched
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(R12_HANDOFF) HANDOFF_CHAIN_LAYOUT=$(R12_HANDOFF_CHAIN_LAYOUT) \
	  HANDOFF_ARRAY_LAYOUT=$(R12_HANDOFF_ARRAY_LAYOUT) HANDOFF_CHAIN_VIEWS=$(R12_HANDOFF_VIEWS) \
	  HANDOFF_CHAIN_MAP=$(R12_HANDOFF_CHAIN_MAP) HANDOFF_ARRAY_MAP=$(R12_HANDOFF_ARRAY_MAP) \
	  HANDOFF_CHAIN_SIGNOFF=$(R12_HANDOFF_CHAIN_SIGNOFF) HANDOFF_ARRAY_SIGNOFF=$(R12_HANDOFF_ARRAY_SIGNOFF) \
	  HANDOFF_RTL=$(R12_HANDOFF_SOURCES)/rtl HANDOFF_LIB_MODES="$(R12_HANDOFF_LIB_MODES)"
