include $(dir $(lastword $(MAKEFILE_LIST)))../rvc_bank/config.mk

# The ECO keeps the base revision's settings and reads its routed database.
export FLOW_VARIANT = eco
export SDC_FILE = $(PROJECT_DIR)/constraints/rvc_bank_eco.sdc
export LEVEL_SDC = $(SDC_FILE)
export ECO_START_DB = $(PROJECT_DIR)/build/rvc_bank/results/asap7/rvc_bank/base/6_final.odb
