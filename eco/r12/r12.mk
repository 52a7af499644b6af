# Release 1.2: the register files' port clocks gated to their access cycles

R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
R12_CHECKS_RTL := eco/r12/port_clock_check.sv

.PHONY: r12-src r12-bench

# Copy of the release 1.1 sources with the 1.2 patch on top, remade when a patch or a source changes
$(BUILD)/stamps/r12.src: FORCE
	@$(STAMP) $@ eco/eco1/design.patch eco/r12/design.patch eco/r12/design_json.py $(R12_CHECKS_RTL) $(ECO1_SOURCES)

$(R12_SRC)/.patched: $(BUILD)/stamps/r12.src
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r $(ECO1_COPIED) $(R12_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(R12_SRC) < eco/eco1/design.patch
	patch -p1 --quiet --no-backup-if-mismatch -d $(R12_SRC) < eco/r12/design.patch
	for level in $(LEVELS); do \
	  python3 eco/r12/design_json.py $(R12_SRC)/designs/$$level.json --copy $(R12_SRC) \
	    $(foreach file,$(R12_CHECKS_RTL),--check $(file)) --out $(R12)/designs/$$level.json || exit 1; \
	done
	touch $@

r12-src: $(R12_SRC)/.patched

# Testbench and mutants of both levels on the 1.2 sources
r12-bench: $(R12_SRC)/.patched
	signoff run signoff/dpd_chain-r12.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_chain-r12
	signoff run signoff/dpd_array-r12.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_array-r12
