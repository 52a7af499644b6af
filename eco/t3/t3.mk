# Release 1.3: the three-tap derivative

T3 := $(BUILD)/t3
T3_SRC := $(T3)/src
T3_LEVELS := dpd_chain_t3 dpd_array_t3
T3_PATCHES := eco/eco1/design.patch eco/r12/design.patch eco/r14/chain.patch eco/r14/top.patch eco/r14/bench.patch \
  eco/t3/design.patch eco/t3/bench.patch

.PHONY: t3-src t3-synth

# Copy of the release 1.4 sources with the derivative's patches on top, remade when a patch or a source changes
$(BUILD)/stamps/t3.src: FORCE
	@$(STAMP) $@ $(T3_PATCHES) eco/t3/t3.mk eco/r12/design_json.py $(ECO1_SOURCES)

$(T3_SRC)/.patched: $(BUILD)/stamps/t3.src
	rm -rf $(T3_SRC)
	mkdir -p $(T3_SRC)
	cp -r $(ECO1_COPIED) $(T3_SRC)/
	for patch in $(T3_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(T3_SRC) < $$patch || exit 1; done
	python3 $(T3_SRC)/model/gen_vectors.py
	for level in $(LEVELS); do \
	  python3 eco/r12/design_json.py $(T3_SRC)/designs/$$level.json --copy $(T3_SRC) --out $(T3)/designs/$${level}_t3.json || exit 1; \
	done
	touch $@

t3-src: $(T3_SRC)/.patched

# Synthesis of the derivative, with the script of the releases and the constraints of its flow copy
SYNTH_BLACKBOX_dpd_array_t3 := -blackbox dpd_chain_t3

$(BUILD)/stamps/t3.%.synth: $(T3_SRC)/.patched $(T3)/flow/.patched FORCE
	@mkdir -p $(T3)/$*
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(T3)/designs/$*.json \
	  > $(T3)/$*/sources.txt
	@$(STAMP) $@ tools/synth.tcl $(T3)/constraints/$*_flow.sdc $$(cat $(T3)/$*/sources.txt)

$(T3)/%/synth.v: $(BUILD)/stamps/t3.%.synth
	@echo "synth: $* from the derivative's sources in $(T3_SRC)"
	$(GATESYN) tools/synth.tcl -top $* -sdc $(T3)/constraints/$*_flow.sdc -out $(@D) \
	  -files $(@D)/sources.txt -threads $(TOOL_THREADS) $(SYNTH_BLACKBOX_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/vt.txt

t3-synth: $(foreach level,$(T3_LEVELS),$(T3)/$(level)/synth.v)
include eco/t3/review/review.mk

# Testbench and coverage of both derivative levels, without mutants, for continuous integration
# The mutants of the derivative run in its whole sign-off runs.
.PHONY: t3-bench-ci
t3-bench-ci: $(T3_SRC)/.patched $(T3)/flow/.patched
	signoff run signoff/dpd_chain_t3.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_chain_t3-ci
	signoff run signoff/dpd_array_t3.toml --only lock,design,bench,coverage -j $(TOOL_THREADS) --out $(BUILD)/signoff-bench/dpd_array_t3-ci
