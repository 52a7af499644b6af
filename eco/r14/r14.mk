# Release 1.4: release 1.2 with the adaptation, register-bus reset, BIST start and core reset repairs

R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCHES := eco/eco1/design.patch eco/r12/design.patch eco/r14/chain.patch eco/r14/top.patch eco/r14/bench.patch

.PHONY: r14-src r14-synth r14-bench-ci r14-bench

# Copy of the release 1.2 sources with the repairs on top, remade when a patch or a source changes
$(BUILD)/stamps/r14.src: FORCE
	@$(STAMP) $@ $(R14_PATCHES) eco/r14/r14.mk eco/r12/design_json.py $(ECO1_SOURCES)

$(R14_SRC)/.patched: $(BUILD)/stamps/r14.src
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(ECO1_COPIED) $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(R14_SRC) < $$patch || exit 1; done
	python3 $(R14_SRC)/model/gen_vectors.py
	for level in $(LEVELS); do \
	  python3 eco/r12/design_json.py $(R14_SRC)/designs/$$level.json --copy $(R14_SRC) --out $(R14)/designs/$$level.json || exit 1; \
	done
	touch $@

r14-src: $(R14_SRC)/.patched

# Testbench and coverage of both levels on the 1.4 sources, without mutants, for continuous integration
# The mutants of release 1.4 run in its whole sign-off runs.
r14-bench-ci: $(R14_SRC)/.patched $(R14)/flow/.patched
	signoff run signoff/dpd_chain-r14.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_chain-r14-ci
	signoff run signoff/dpd_array-r14.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_array-r14-ci

# Testbench, coverage and mutants of both levels on the 1.4 sources
r14-bench: $(R14_SRC)/.patched $(R14)/flow/.patched
	signoff run signoff/dpd_chain-r14.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_chain-r14
	signoff run signoff/dpd_array-r14.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff-bench/dpd_array-r14

# Synthesis of the 1.4 sources, with the script and constraints of the releases
$(BUILD)/stamps/r14.%.synth: $(R14_SRC)/.patched $(R14)/flow/.patched FORCE
	@mkdir -p $(R14)/$*
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(R14)/designs/$*.json \
	  > $(R14)/$*/sources.txt
	@$(STAMP) $@ tools/synth.tcl $(R14)/constraints/$*_flow.sdc $$(cat $(R14)/$*/sources.txt)

$(R14)/%/synth.v: $(BUILD)/stamps/r14.%.synth
	@echo "synth: $* from the 1.4 sources in $(R14_SRC)"
	$(GATESYN) tools/synth.tcl -top $* -sdc $(R14)/constraints/$*_flow.sdc -out $(@D) \
	  -files $(@D)/sources.txt -threads $(TOOL_THREADS) $(SYNTH_BLACKBOX_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/vt.txt

r14-synth: $(foreach level,$(LEVELS),$(R14)/$(level)/synth.v)
