# Partition power by part, on the peak and streaming workloads

POWER_RELEASE ?= r12
POWER := $(BUILD)/power
POWER_CONFIG := signoff/dpd_chain-$(POWER_RELEASE).toml
POWER_STREAM_CONFIG := $(POWER)/config/dpd_chain-$(POWER_RELEASE)-stream.toml
POWER_SOURCES_eco1 := $(ECO1_SRC)/.patched
POWER_SOURCES_r12 := $(R12_SRC)/.patched
POWER_JOBS := 4

.PHONY: r12-power-peak r12-power-stream r12-power-breakdown

# Power runs of the release's final partition layout, side by side under make -j2
r12-power-peak: $(POWER_SOURCES_$(POWER_RELEASE))
	signoff run $(POWER_CONFIG) --only power -j $(POWER_JOBS) --out $(POWER)/$(POWER_RELEASE)-peak

# The streaming run takes a copy of the release's configuration with the stream bench as its workload
r12-power-stream: $(POWER_SOURCES_$(POWER_RELEASE))
	python3 eco/r12/power_config.py $(POWER_CONFIG) --out $(POWER)/config
	signoff run $(POWER_STREAM_CONFIG) --only power -j $(POWER_JOBS) --out $(POWER)/$(POWER_RELEASE)-stream

# Breakdown of both runs
r12-power-breakdown: r12-power-peak r12-power-stream
	python3 scripts/power_breakdown.py $(POWER)/$(POWER_RELEASE)-peak --config $(POWER_CONFIG) \
	  --csv $(POWER)/$(POWER_RELEASE)-peak.csv | tee $(POWER)/$(POWER_RELEASE)-peak.txt
	python3 scripts/power_breakdown.py $(POWER)/$(POWER_RELEASE)-stream --config $(POWER_STREAM_CONFIG) \
	  --csv $(POWER)/$(POWER_RELEASE)-stream.csv | tee $(POWER)/$(POWER_RELEASE)-stream.txt
