# Hand-off views of release 1.4, run in the release's copy

# The copy holds the release's constraints, scripts, sources and layouts, and handoff/ holds the guide with the chain
# map and TAP code table of its layouts, so the releases' rules in scripts/handoff.mk read them by their usual names.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
BUILD := .
STAMP := python3 scripts/content_stamp.py

.PHONY: FORCE
FORCE:
.SECONDARY:

include scripts/handoff.mk
