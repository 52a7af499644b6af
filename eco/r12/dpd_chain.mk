# Partition flow settings for release 1.2, on top of the release's

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/dpd_chain/config.mk

R12_SCRIPTS := $(PROJECT_DIR)/eco/r12

# Put the port clock gates into the routed release 1.1 database
.PHONY: r12_gates r12_repair
r12_gates:
	REPAIR_MODES=func ECO_ODB=$(ECO_ODB) ECO_OUT=$(ECO_OUT) ECO_RECORD=$(ECO_RECORD) $(OPENROAD_CMD) $(R12_SCRIPTS)/gates.tcl

# Repair one mode in a session of its own, with the ECO stage's repair script of release 1.1
r12_repair:
	REPAIR_MODES=$(ECO_MODE) ECO_ODB=$(ECO_ODB) ECO_OUT=$(ECO_OUT) $(OPENROAD_CMD) $(PROJECT_DIR)/eco/eco1/repair.tcl
