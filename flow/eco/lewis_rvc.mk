include $(dir $(lastword $(MAKEFILE_LIST)))../lewis_rvc/config.mk

# The ECO keeps the base revision's settings and reads its routed database,
# with the banks' views and GDS from the bank's ECO.
export FLOW_VARIANT = eco
export SDC_FILE = $(PROJECT_DIR)/constraints/lewis_rvc_eco.sdc
export LEVEL_SDC = $(SDC_FILE)
export ECO_START_DB = $(PROJECT_DIR)/build/lewis_rvc/results/asap7/lewis_rvc/base/6_final.odb
BANK_VIEWS := $(PROJECT_DIR)/build/rvc_bank_eco/views
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rvc_bank_eco/final/rvc_bank.gds

# Nets whose far pins are over the limit at the start, on wires that the
# driver meets, are routed again with spaced neighbours over the banks. From
# 85 ps the rule also took nets that met the limit, and on the crowded M7
# over u_bank2 some of their new routes doubled in length and went over it.
export ECO_SPACED_SLEW = 90
