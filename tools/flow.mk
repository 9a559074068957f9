# TOOLS
# Synthesis is gatesyn, place and route is laypnr inside the stock ORFS
# flow, and pictures come from OpenROAD, since laypnr draws none.
SYNTHESIS_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
PICTURE_EXE := $(shell command -v openroad)
EQUIVALENCE_EXE := $(shell command -v eqcheck)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# ORFS
# laypnr takes OpenROAD's command line, so it stands in for openroad in every
# stage. The synthesis script runs through ORFS's run-yosys target, which
# hands it the level's variables (libraries, LEFs, sources, constraints).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
       YOSYS_EXE=$(SYNTHESIS_EXE) RUN_YOSYS_ARGS=$(CURDIR)/tools/synth.tcl

# CLOCK TREE
# On the top's tall die laypnr's tree builder eases the 60 ps clock slew
# limit to 1.6 times itself (CTS-0914), which left 5,041 clock pins over the
# limit after routing. A limit of its own at the register pins and on the
# tree (-max_sink_slew, -max_slew) brought that to 2,976 and the top's skew
# from 36 to 17 ps. The other two arguments are the stock flow's.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_sink_slew 50 -max_slew 50

# $(call synthesize,CONFIG,WORK_HOME,LOG)
synthesize = $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) run-yosys 2>&1 | tee $(3)

# $(call pnr_script,CONFIG,WORK_HOME,SCRIPT,LOG NAME,VARIABLES)
pnr_script = $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)

# $(call openroad_script,CONFIG,WORK_HOME,SCRIPT,LOG NAME,VARIABLES)
openroad_script = QT_QPA_PLATFORM=offscreen $(ORFS) DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
                 OPENROAD_EXE=$(PICTURE_EXE) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5)

# EQUIVALENCE
# eqcheck proves the placed bank, scan flops included, equal to the RTL with
# scan_en held low. It refuses a path through a symbolic link and inputs in
# its working folder, so it runs in the build's resolved folder, with its
# inputs one folder below. Only exit 0 is a pass.
EQUIV_WALL_SECONDS := 900

.PHONY: equiv-bank
equiv-bank:
	rm -rf $(BANK_WORK)/equiv
	mkdir -p $(BANK_WORK)/equiv/inputs
	cp -r $(BANK_RESULTS)/1_2_stages $(BANK_WORK)/equiv/inputs/stages
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/write_check_netlist.tcl,write_check_netlist,CHECK_NETLIST=$(BANK_WORK)/equiv/inputs/rvc_bank.v)
	$(bank_flow) print-SLOW_LIB_FILES print-VERILOG_FILES | sed -n 's/^\(SLOW_LIB_FILES\|VERILOG_FILES\): //p' > $(BANK_WORK)/equiv/inputs/files.txt
	cd "$$(readlink -f $(BANK_WORK))/equiv" && \
	libraries=($$(sed -n 1p inputs/files.txt)) && \
	sources=($$(sed -n 2p inputs/files.txt)) && \
	library_options=() && \
	for library in $${libraries[@]}; do library_options+=(--lib $$library); done && \
	$(SYNTHESIS_EXE) ref --top rvc_bank $${library_options[@]} --remove-port scan_out \
	  -o inputs/reference.v --findings inputs/findings.txt $${sources[@]} > reference.log 2>&1 && \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/rvc_bank.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rvc_bank'"; \
	  echo "verilog_design2_top: 'rvc_bank'"; \
	  echo "liberty_files: [$$(printf "'%s', " $${libraries[@]} | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > job.yaml && \
	$(EQUIVALENCE_EXE) --config job.yaml

# FLAT TIMING
# laypnr runs the project's flat timing script, which keeps to OpenSTA's
# commands. It read both levels and timed them in under 20 seconds, where sta
# spent over three minutes on the same session before its first report.
# $(call timing_session,SCRIPT,THREADS)
timing_session = $(PNR_EXE) -no_init -no_splash -threads $(2) -exit $(1)
