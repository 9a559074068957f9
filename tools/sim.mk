# SIMULATION
# Poppy runs both benches for make bench and make bench-one. Sign-off runs the
# benches in Verilator, so make bench-verilator builds and runs them there too.
POPPY_EXE := $(shell command -v poppy)
VERILATOR_EXE := $(shell command -v verilator)
FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := build/bench

# SOURCES
# Packages first. The clock gate and the banks' repeater cell come from the
# kit's models by path.
SIM_PACKAGES := rtl/common/rvc_pkg.sv $(filter-out rtl/common/rvc_pkg.sv,$(sort $(shell find rtl -name '*_pkg.sv')))
SIM_RTL := $(SIM_PACKAGES) $(filter-out $(SIM_PACKAGES),$(sort $(shell find rtl -name '*.sv')))
SIM_MODELS := $(sort $(wildcard models/*.sv))
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
TOP_BENCH := tb/rvc_fault_pkg.sv tb/rvc_ref_pkg.sv tb/lewis_rvc_tb.sv
BANK_BENCH := tb/rvc_fault_pkg.sv tb/rvc_bank_ref_pkg.sv tb/rvc_bank_tb.sv

# RUNS
# A run is TEST or TEST+SEED. Its log is BENCH_DIR/TOP/RUN.log, and it passes
# when the last line the bench prints is BENCH PASS and no assertion or $$error
# of the design or the bench was reported ("ERROR:" from Poppy, "%Error" from
# Verilator).
TOP_RUNS := workload latency streams ordering backpressure spills reset_core reset_reg ecc duplicate registers random+1
BANK_RUNS := pairs tag_ecc posted thru random+1 random+2
PERIOD_NS ?= 1.0
TEST ?= workload
SEED ?= 1
BENCH_TOP ?= lewis_rvc_tb

run_plusargs = +test=$(firstword $(subst +, ,$(1))) $(if $(word 2,$(subst +, ,$(1))),+seed=$(word 2,$(subst +, ,$(1)))) +period_ns=$(PERIOD_NS)
run_seed = $(or $(word 2,$(subst +, ,$(1))),1)
bench_files = $(if $(filter rvc_bank_tb,$(1)),$(BANK_BENCH),$(TOP_BENCH))

# $(call poppy_run,TOP,RUN)
poppy_run = mkdir -p $(BENCH_DIR)/$(1) && \
	$(POPPY_EXE) sim --timescale 1ns/1ps --top $(1) --seed $(call run_seed,$(2)) --cache $(BENCH_DIR)/cache/$(1) \
	  $(SIM_RTL) $(SIM_MODELS) $(addprefix -v ,$(SIM_CELLS)) $(call bench_files,$(1)) $(call run_plusargs,$(2)) \
	  > $(BENCH_DIR)/$(1)/$(2).log 2>&1; \
	last=$$(grep -v '^\s*$$' $(BENCH_DIR)/$(1)/$(2).log | tail -n 1); \
	if grep -q -e '^ERROR:' -e '^FATAL:' $(BENCH_DIR)/$(1)/$(2).log; then last="assertion or error reported"; fi; \
	if [ "$$last" = "BENCH PASS" ]; then echo "PASS $(1) $(2)"; else echo "FAIL $(1) $(2): $$last"; false; fi

.PHONY: bench bench-top bench-bank bench-one bench-verilator

bench:
	@failed=0; \
	$(MAKE) --no-print-directory bench-top || failed=1; \
	$(MAKE) --no-print-directory bench-bank || failed=1; \
	exit $$failed

bench-top:
	@failed=0; for run in $(TOP_RUNS); do $(MAKE) --no-print-directory bench-run BENCH_TOP=lewis_rvc_tb RUN=$$run || failed=1; done; exit $$failed

bench-bank:
	@failed=0; for run in $(BANK_RUNS); do $(MAKE) --no-print-directory bench-run BENCH_TOP=rvc_bank_tb RUN=$$run || failed=1; done; exit $$failed

.PHONY: bench-run
bench-run:
	@$(call poppy_run,$(BENCH_TOP),$(RUN))

bench-one:
	@$(call poppy_run,$(BENCH_TOP),$(TEST)$(if $(filter random,$(TEST)),+$(SEED)))

# VERILATOR
# One build per bench, then every run of its list. The report that the
# simulator prints after $finish starts with "- " and is not the bench's.
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3

# $(call verilator_bench,TOP,RUNS)
verilator_bench = mkdir -p $(BENCH_DIR)/verilator/$(1) && \
	$(VERILATOR_EXE) $(VERILATOR_FLAGS) --top $(1) --Mdir $(BENCH_DIR)/verilator/$(1)/obj -o $(1) \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) $(call bench_files,$(1)) > $(BENCH_DIR)/verilator/$(1)/build.log 2>&1 && \
	failed=0 && \
	for run in $(2); do \
	  plusargs="+test=$${run%%+*}"; \
	  seed=$$(echo $$run | cut -s -d+ -f2); \
	  if [ -n "$$seed" ]; then plusargs="$$plusargs +seed=$$seed"; fi; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/$(1)/obj/$(1) $$plusargs +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/verilator/$(1)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $(BENCH_DIR)/verilator/$(1)/$$run.log | tail -n 1); \
	  if grep -q '^%Error' $(BENCH_DIR)/verilator/$(1)/$$run.log; then last="assertion or error reported"; fi; \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $(1) $$run $$milliseconds ms"; \
	  else echo "FAIL $(1) $$run $$milliseconds ms: $$last"; failed=1; fi; \
	done; \
	[ $$failed = 0 ]

.PHONY: bench-verilator-top bench-verilator-bank

bench-verilator:
	@failed=0; \
	$(MAKE) --no-print-directory bench-verilator-top || failed=1; \
	$(MAKE) --no-print-directory bench-verilator-bank || failed=1; \
	exit $$failed

bench-verilator-top:
	@$(call verilator_bench,lewis_rvc_tb,$(TOP_RUNS))

bench-verilator-bank:
	@$(call verilator_bench,rvc_bank_tb,$(BANK_RUNS))

# PLANTED FAULTS
# Each case edits one file of a copy of rtl/ with a sed script from
# tests/cases and must make one run of the top bench fail with its message:
# CASE:FILE:RUN:MESSAGE, with + for the message's spaces.
BENCH_FAULTS := router_read_past_snoop:rvc_router:ordering:did+not+hit \
                response_duplicate_ue:rvc_response:duplicate:register+LINE_UE+after \
                core_reset_not_retimed:lewis_rvc:reset_core:rst_n+copy+in+clk+changed+between+clk+edges \
                register_port_held_reset:rvc_register_port:reset_reg:held+write,+address+or+data+changed+without+a+new+access
BENCH_FAULTS_DIR := $(BENCH_DIR)/faults

.PHONY: bench-fails

bench-fails:
	@failed=0; \
	for fault in $(BENCH_FAULTS); do \
	  IFS=: read -r name file run message <<< "$$fault"; \
	  message=$${message//+/ }; \
	  work=$(BENCH_FAULTS_DIR)/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl; \
	  sed -f tests/cases/$$name.sed rtl/top/$$file.sv > $$work/rtl/top/$$file.sv; \
	  if cmp -s rtl/top/$$file.sv $$work/rtl/top/$$file.sv; then echo "FAIL $$name: the case left $$file.sv unchanged"; failed=1; continue; fi; \
	  $(POPPY_EXE) sim --timescale 1ns/1ps --top lewis_rvc_tb --seed 1 --cache $$work/cache \
	    $(patsubst rtl/%,$$work/rtl/%,$(SIM_RTL)) $(SIM_MODELS) $(addprefix -v ,$(SIM_CELLS)) $(TOP_BENCH) \
	    +test=$$run +period_ns=$(PERIOD_NS) > $$work/$$run.log 2>&1; \
	  last=$$(grep -v '^\s*$$' $$work/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e '^ERROR:' -e '^FATAL:' $$work/$$run.log; then \
	    echo "FAIL $$name: $$run passed"; failed=1; \
	  elif ! grep -q "$$message" $$work/$$run.log; then \
	    echo "FAIL $$name: $$run failed without '$$message'"; failed=1; \
	  else \
	    echo "PASS $$name: $$run failed with '$$message'"; \
	  fi; \
	done; \
	exit $$failed

# FOUR-STATE RESET
# Poppy simulates in four states unless told otherwise, so the macro models'
# memories and read data start unknown. RTL_ROOT stands in for rtl/, so that
# a patched copy can be run. The SRAM models read the fault package.
RESET_X_BENCH := tb/rvc_fault_pkg.sv tb/lewis_rvc_reset_x_tb.sv

# $(call reset_x_sim,RTL_ROOT,CACHE NAME,LOG)
reset_x_sim = mkdir -p $(BENCH_DIR)/cache $(dir $(3)) && \
	$(POPPY_EXE) sim --timescale 1ns/1ps --top lewis_rvc_reset_x_tb --seed 1 --cache $(BENCH_DIR)/cache/reset_x_$(2) \
	  $(patsubst rtl/%,$(1)/%,$(SIM_RTL)) $(SIM_MODELS) $(addprefix -v ,$(SIM_CELLS)) $(RESET_X_BENCH) > $(3) 2>&1

# SCAN SHIFT
# The routed netlist shifts a random pattern through every chain with
# scan_en high. The kit ships simulation models for its RVT cells only, so a
# copy of the netlist in the build folder names the RVT twin of every LVT and
# SLVT cell, which has the same function. Chain lengths are those of the
# stitch's chain report.
SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_CELLS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_SIM_BANK_NETLIST ?= build/rvc_bank/final/rvc_bank.v
SCAN_SIM_TOP_NETLIST ?= build/lewis_rvc/final/lewis_rvc.v
SCAN_SIM_BANK_REPORT ?= build/rvc_bank/reports/asap7/rvc_bank/base/scan_chains.rpt
SCAN_SIM_TOP_REPORT ?= build/lewis_rvc/reports/asap7/lewis_rvc/base/scan_chains.rpt
SCAN_SIM_EDIT ?=

# $(call scan_sim,LEVEL,NETLISTS,REPORT,DEFINES)
scan_sim = mkdir -p $(SCAN_SIM_DIR)/$(1) && \
	for netlist in $(2); do [ -f $$netlist ] || { echo "FAIL scan shift $(1): no netlist $$netlist"; exit 1; }; done && \
	[ -f $(3) ] || { echo "FAIL scan shift $(1): no chain report $(3)"; exit 1; }; \
	cat $(2) | sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(if $(SCAN_SIM_EDIT),| sed -f $(SCAN_SIM_EDIT)) > $(SCAN_SIM_DIR)/$(1)/netlist.v && \
	lengths=$$(awk '/^chain/ {printf "+length%d=%d ", $$2, $$4}' $(3)) && \
	echo "chains: $$lengths" && \
	$(POPPY_EXE) sim --timescale 1ns/1ps --top scan_shift_tb --seed 1 --cache $(SCAN_SIM_DIR)/cache/$(1) -nospecify $(4) \
	  tb/rvc_fault_pkg.sv $(SCAN_SIM_DIR)/$(1)/netlist.v $(SIM_MODELS) $(addprefix -v ,$(SCAN_SIM_CELLS)) tb/scan_shift_tb.sv $$lengths \
	  > $(SCAN_SIM_DIR)/$(1)/shift.log 2>&1; \
	grep '^chain' $(SCAN_SIM_DIR)/$(1)/shift.log; \
	last=$$(grep -v '^\s*$$' $(SCAN_SIM_DIR)/$(1)/shift.log | tail -n 1); \
	if grep -q -e '^ERROR:' -e '^FATAL:' $(SCAN_SIM_DIR)/$(1)/shift.log; then last="assertion or error reported"; fi; \
	if [ "$$last" = "SCAN PASS" ]; then echo "PASS scan shift $(1)"; else echo "FAIL scan shift $(1): $$last"; false; fi

.PHONY: scan-sim scan-sim-bank scan-sim-top scan-sim-fails

scan-sim:
	@failed=0; \
	$(MAKE) --no-print-directory scan-sim-bank || failed=1; \
	$(MAKE) --no-print-directory scan-sim-top || failed=1; \
	exit $$failed

scan-sim-bank:
	@$(call scan_sim,rvc_bank,$(SCAN_SIM_BANK_NETLIST),$(SCAN_SIM_BANK_REPORT),)

scan-sim-top:
	@$(call scan_sim,lewis_rvc,$(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_BANK_NETLIST),$(SCAN_SIM_TOP_REPORT),+define+SCAN_TOP)

# The bank's netlist with one scan input tied low must fail.
scan-sim-fails:
	@if $(MAKE) --no-print-directory scan-sim-bank SCAN_SIM_EDIT=tests/cases/scan_broken_si.sed SCAN_SIM_DIR=build/scan_sim/broken; then \
	  echo "FAIL the scan shift passed a netlist with a broken chain"; false; \
	else \
	  echo "PASS the scan shift rejected the netlist with a broken chain"; \
	fi
