# Partition flow settings for the ECO, on top of the release's

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/dpd_chain/config.mk

ECO1_SCRIPTS := $(PROJECT_DIR)/eco/eco1

# Carry the new cones into the released routed database
.PHONY: eco1_cones eco1_repair
eco1_cones:
	REPAIR_MODES=func ECO_CONE_MARGIN=25 ECO_ODB=$(ECO_ODB) ECO_CONES=$(ECO_CONES) ECO_OUT=$(ECO_OUT) ECO_RECORD=$(ECO_RECORD) \
	  $(OPENROAD_CMD) $(ECO1_SCRIPTS)/cones.tcl

# Repair one mode in a session of its own
eco1_repair:
	REPAIR_MODES=$(ECO_MODE) ECO_ODB=$(ECO_ODB) ECO_OUT=$(ECO_OUT) $(OPENROAD_CMD) $(ECO1_SCRIPTS)/repair.tcl
