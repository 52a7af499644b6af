# Clock gate check on the release 1.2 benches

T3_F2 := $(BUILD)/t3/f2
T3_F2_LEVELS := $(T3_F2)/clock_gate_levels_r12.sv
T3_F2_MODELS := "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "$(T3_F2_LEVELS)"

.PHONY: t3-f2-r12 t3-f2-r12-chain t3-f2-r12-faults

# Watch the test pins of the 1.2 levels, whose names lack the derivative's suffix
$(T3_F2_LEVELS): eco/t3/clock_gate_levels.sv
	@mkdir -p $(@D)
	sed 's/_t3 / /' $< > $@

# Copy a 1.2 configuration, with the check beside each register-file model and the open gate as a fault
$(T3_F2)/%-r12.toml: signoff/%-r12.toml $(T3_F2_LEVELS) eco/t3/f2.mk
	@mkdir -p $(@D)
	sed 's|"eco/r12/port_clock_check.sv"\]|$(T3_F2_MODELS)]|' $< > $@
	@test $$(grep -c 'eco/t3/clock_gate_check.sv' $@) -eq 2 || { echo "$@: the model lists were not found"; exit 1; }
	printf '\n[[fault]]\nname = "bist_gate_open"\nbuild = "%s"\nfails = "bench"\n' \
	  "sh -c 'patch -p1 -d build/r12/src < eco/t3/faults/bist_gate_open.patch'" >> $@
	signoff validate $@

# Bench and mutants of the 1.2 array with the check
t3-f2-r12: $(R12_SRC)/.patched $(T3_F2)/dpd_array-r12.toml
	signoff run $(T3_F2)/dpd_array-r12.toml --only lock,design,bench,mutants --out $(T3_F2)/dpd_array-r12

# Bench and mutants of the 1.2 partition with the check
t3-f2-r12-chain: $(R12_SRC)/.patched $(T3_F2)/dpd_chain-r12.toml
	signoff run $(T3_F2)/dpd_chain-r12.toml --only lock,design,bench,mutants --out $(T3_F2)/dpd_chain-r12

# Planted faults of both levels, each in a copy of the project
t3-f2-r12-faults: $(R12_SRC)/.patched $(T3_F2)/dpd_chain-r12.toml $(T3_F2)/dpd_array-r12.toml
	signoff run $(T3_F2)/dpd_chain-r12.toml --only faults --out $(T3_F2)/dpd_chain-r12-faults
	signoff run $(T3_F2)/dpd_array-r12.toml --only faults --out $(T3_F2)/dpd_array-r12-faults
