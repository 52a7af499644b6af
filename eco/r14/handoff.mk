# Hand-off of release 1.4

R14_HANDOFF := $(BUILD)/handoff-r14
R14_HANDOFF_LIB_MODES := func shift capture mbist

.PHONY: handoff-r14

# Guide, chain map and TAP code table of release 1.4 in the copy
# The new layouts stitched their chains anew, so the committed chain map of release 1.4 is eco/r14/handoff/scan_chains.txt.
$(R14)/handoff/.copied: $(R14_SCRIPTS)/.patched handoff/README.rst eco/r14/handoff/scan_chains.txt eco/r14/handoff/tap_codes.rst
	rm -rf $(R14)/handoff
	mkdir -p $(R14)/handoff
	cp handoff/README.rst eco/r14/handoff/scan_chains.txt eco/r14/handoff/tap_codes.rst $(R14)/handoff/
	touch $@

# Views of release 1.4 from its layouts, partition views and sign-off runs, with Liberty models of every mode
# The manifest names the project's commit, which git finds from the copy only where build/ lies inside the checkout.
handoff-r14: $(R14)/handoff/.copied $(R14_SRC)/.patched
	GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(R14) -f $(CURDIR)/eco/r14/handoff_copy.mk handoff-check HANDOFF=$(abspath $(R14_HANDOFF)) \
	  HANDOFF_CHAIN_LAYOUT=dpd_chain/results/asap7/dpd_chain/eco HANDOFF_ARRAY_LAYOUT=dpd_array/results/asap7/dpd_array/eco \
	  HANDOFF_CHAIN_VIEWS=dpd_chain/views HANDOFF_CHAIN_MAP=dpd_chain/results/asap7/dpd_chain/base/scan_chains.map \
	  HANDOFF_ARRAY_MAP=dpd_array/results/asap7/dpd_array/base/scan_chains.map \
	  HANDOFF_CHAIN_SIGNOFF=$(abspath $(BUILD)/signoff/dpd_chain-r14) HANDOFF_ARRAY_SIGNOFF=$(abspath $(BUILD)/signoff/dpd_array-r14) \
	  HANDOFF_RTL=src/rtl HANDOFF_LIB_MODES="$(R14_HANDOFF_LIB_MODES)"
