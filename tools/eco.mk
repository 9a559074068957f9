# ECO HOLD REPAIR
# laypnr's repair_timing pads ends that already meet the hold margin unless
# told to keep nothing in hand there. In the bank's first ECO round, with
# every end above the margin, that took 440 hold cells where none was due.
ECO_HOLD_REPAIR_ARGS := -hold_missed_only

comma := ,

# ECO EQUIVALENCE
# eqcheck proves each ECO netlist equal to its level's base netlist, register
# by register (--paired, mode strict), with SRAMs, register files and banks
# compared at their pins. The netlists need no constants: both carry the same
# scan chains. Both clocks of the top are listed, and its crossings, which
# the ECO does not touch, are left to sign-off (control_rule: off). As for
# equiv-bank, it runs in the build's resolved folder with its inputs one
# folder below, and only exit 0 is a pass.
# $(call equiv_eco,LEVEL,FLOW,GOLDEN,CANDIDATE,WORK,CLOCKS,EXTRA KEYS)
define equiv_eco
	rm -rf $(5) && mkdir -p $(5)/inputs
	cp $(3) $(5)/inputs/base.v
	cp $(4) $(5)/inputs/eco.v
	$(2) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(5)/inputs/libraries.txt
	cd "$$(readlink -f $(5))" && \
	libraries=($$(cat inputs/libraries.txt)) && \
	{ echo "input_paths: ['inputs/base.v', 'inputs/eco.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $${libraries[@]} | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: [$(6)]"; \
	  $(if $(7),echo "$(7)";) \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > job.yaml && \
	$(EQUIVALENCE_EXE) --config job.yaml
endef

.PHONY: equiv-bank-eco equiv-top-eco
equiv-bank-eco:
	$(call equiv_eco,rvc_bank,$(bank_eco_flow),$(BANK_WORK)/final/rvc_bank.v,$(BANK_ECO_WORK)/final/rvc_bank.v,$(BANK_ECO_WORK)/equiv,'clk')

equiv-top-eco:
	$(call equiv_eco,lewis_rvc,$(top_eco_flow),$(TOP_WORK)/final/lewis_rvc.v,$(TOP_ECO_WORK)/final/lewis_rvc.v,$(TOP_ECO_WORK)/equiv,'clk'$(comma) 'reg_clk',control_rule: off)
