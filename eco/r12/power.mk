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

# Streaming goal of release 1.2: at most 70% of release 1.1's power on the same workload and method
# Both streaming runs must exist (make r12-power-breakdown with POWER_RELEASE=eco1 and =r12).
R12_STREAM_RATIO ?= 0.70

.PHONY: r12-power-goal
r12-power-goal:
	python3 -c 'import json, sys; \
	  before, after, ratio = (json.load(open(sys.argv[1]))["figures"]["power_mw"], json.load(open(sys.argv[2]))["figures"]["power_mw"], float(sys.argv[3])); \
	  print("r12-power-goal: streaming %.2f mW against %.2f mW in release 1.1, %.1f%%, goal %.0f%%" % (after, before, 100 * after / before, 100 * ratio)); \
	  sys.exit(0 if after <= ratio * before else 1)' \
	  $(POWER)/eco1-stream/report.json $(POWER)/r12-stream/report.json $(R12_STREAM_RATIO)
