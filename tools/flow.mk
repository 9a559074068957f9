# TOOLS
# Synthesis is gatesyn, place and route is laypnr inside the stock ORFS
# flow, and pictures come from OpenROAD, since laypnr draws none.
SYNTHESIS_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
PICTURE_EXE := $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# ORFS
# laypnr takes OpenROAD's command line, so it stands in for openroad in every
# stage. The synthesis script runs through ORFS's run-yosys target, which
# hands it the level's variables (libraries, LEFs, sources, constraints).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
       YOSYS_EXE=$(SYNTHESIS_EXE) RUN_YOSYS_ARGS=$(CURDIR)/tools/synth.tcl

# $(call synthesize,CONFIG,WORK_HOME,LOG)
synthesize = $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) run-yosys 2>&1 | tee $(3)

# $(call pnr_script,CONFIG,WORK_HOME,SCRIPT,LOG NAME,VARIABLES)
pnr_script = $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)

# $(call openroad_script,CONFIG,WORK_HOME,SCRIPT,LOG NAME,VARIABLES)
openroad_script = QT_QPA_PLATFORM=offscreen $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
                 OPENROAD_EXE=$(PICTURE_EXE) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)
