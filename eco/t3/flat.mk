# Flat timing with the clock gates held open

T3_FLAT_PATCH := eco/t3/flat_timing.patch
T3_FLAT_SRC := $(BUILD)/t3/flat-r12/src
T3_FLAT_CHECKS := $(T3_FLAT_SRC)/scripts/checks.mk
T3_FLAT_R12 := $(BUILD)/t3/flat-r12

.PHONY: t3-flat-timing-r12

# Copy the released flat timing and patch it, again whenever the patch or a released script changes
$(T3_FLAT_SRC).stamp: FORCE
	@$(STAMP) $@ $(T3_FLAT_PATCH) scripts/flat_timing.tcl scripts/checks.mk

$(T3_FLAT_CHECKS): $(T3_FLAT_SRC).stamp
	rm -rf $(T3_FLAT_SRC)
	mkdir -p $(T3_FLAT_SRC)/scripts
	cp scripts/flat_timing.tcl scripts/checks.mk $(T3_FLAT_SRC)/scripts/
	patch -p1 --quiet --no-backup-if-mismatch -d $(T3_FLAT_SRC) < $(T3_FLAT_PATCH)

# Layouts and names of a flat run, given to the patched checks as their release 1.0 variables
# A later level passes its own layout folders, output folder and module names in the same way.
T3_FLAT_R12_VARIABLES = BUILD=$(BUILD) FLAT_DIR=$(T3_FLAT_R12) CHAIN_FINAL_DIR=$(R12_CHAIN_LAYOUT) \
  ARRAY_FINAL_DIR=$(R12_ARRAY_LAYOUT) FLAT_TOP=dpd_array FLAT_PARTITION=dpd_chain

# Time the 1.2 layouts flat in every mode and corner
t3-flat-timing-r12: $(T3_FLAT_CHECKS)
	$(MAKE) --no-print-directory -f $(T3_FLAT_CHECKS) flat-timing $(T3_FLAT_R12_VARIABLES)
