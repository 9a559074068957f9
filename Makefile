SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES := 8
export NUM_CORES

# Runs repeat exactly only at one thread count, so the bank and the ECO
# stages keep the count that their layouts of record were built at.
BANK_CORES := 4
ECO_CORES := 4

include tools/flow.mk
include tools/top_cts.mk
include tools/eco.mk
-include tools/sim.mk
-include model/model.mk
include scripts/check.mk
include scripts/shares.mk
include scripts/own_checks.mk

.DEFAULT_GOAL := all

BANK_CONFIG := $(CURDIR)/flow/rvc_bank/config.mk
TOP_CONFIG := $(CURDIR)/flow/lewis_rvc/config.mk
BANK_WORK := $(CURDIR)/build/rvc_bank
TOP_WORK := $(CURDIR)/build/lewis_rvc
BANK_RESULTS := $(BANK_WORK)/results/asap7/rvc_bank/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/lewis_rvc/base
BANK_VIEWS := $(BANK_WORK)/views
BANK_SCAN_REPORT := $(BANK_WORK)/reports/asap7/rvc_bank/base/scan_chains.rpt
TOP_SCAN_REPORT := $(TOP_WORK)/reports/asap7/lewis_rvc/base/scan_chains.rpt

bank_flow = $(ORFS) DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK)
top_flow = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) CTS_ARGS="$(TOP_CTS_ARGS)" \
           HOLD_REPAIR_ARGS="$(TOP_HOLD_REPAIR_ARGS)" CROSSING_ROUTE_TCL=$(TOP_CROSSING_ROUTE_TCL) \
           BANK_SKEW_BOUND_SLOW=$(SKEW_BOUND_SS) BANK_SKEW_BOUND_FAST=$(SKEW_BOUND_FF)

# STAMPS
# A stage runs again only when the content of its inputs changes, whatever
# their dates. Its stamp holds the hash of the inputs it was made from.
# $(call stage,STAMP,INPUTS,TARGET)
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(cat $(sort $(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(3): inputs unchanged"; \
	else \
	  rm -f $(1) && $(MAKE) --no-print-directory $(3) && echo $$hash > $(1); \
	fi
endef

FLOW_INPUTS := tools/flow.mk $(wildcard flow/scripts/*.tcl)
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
BANK_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
BANK_LEVEL := $(wildcard flow/rvc_bank/*) constraints/rvc_bank.sdc
TOP_LEVEL := $(wildcard flow/lewis_rvc/*) constraints/lewis_rvc.sdc

.PHONY: FORCE

# BANK
.PHONY: synth-bank place-bank views-bank
synth-bank: $(BANK_WORK)/synth.stamp
place-bank: $(BANK_WORK)/place.stamp
views-bank: $(BANK_WORK)/views.stamp

$(BANK_WORK)/synth.stamp: FORCE
	$(call stage,$@,$(BANK_RTL) $(BANK_LEVEL) tools/synth.tcl tools/flow.mk,do-synth-bank)

$(BANK_WORK)/place.stamp: $(BANK_WORK)/synth.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/1_2_yosys.v $(BANK_LEVEL) $(FLOW_INPUTS),do-place-bank)

# BANK CLOCK TREE AND ROUTING
# Every stage leaves its database and a DEF. The final DEF, GDS and netlist
# go to final/, where sign-off reads them.
.PHONY: cts-bank route-bank final-bank
cts-bank: $(BANK_WORK)/cts.stamp
route-bank: $(BANK_WORK)/route.stamp
final-bank: $(BANK_WORK)/final.stamp

$(BANK_WORK)/cts.stamp: $(BANK_WORK)/place.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/3_place.def $(BANK_LEVEL) $(FLOW_INPUTS),do-cts-bank)

$(BANK_WORK)/route.stamp: $(BANK_WORK)/cts.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/4_cts.def $(BANK_LEVEL) $(FLOW_INPUTS),do-route-bank)

$(BANK_WORK)/final.stamp: $(BANK_WORK)/route.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/5_route.def $(BANK_LEVEL) $(FLOW_INPUTS),do-final-bank)

# The views are written from the routed bank, so that the top sees its
# clock insertion delay and its routed loads.
$(BANK_WORK)/views.stamp: $(BANK_WORK)/final.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/6_final.def $(BANK_RESULTS)/6_final.spef $(BANK_LEVEL) $(FLOW_INPUTS),do-views-bank)

# TOP
.PHONY: synth-top place-top route-top-global
synth-top: $(TOP_WORK)/synth.stamp
place-top: $(TOP_WORK)/place.stamp
route-top-global: $(TOP_WORK)/route_global.stamp

$(TOP_WORK)/synth.stamp: $(BANK_WORK)/views.stamp FORCE
	$(call stage,$@,$(TOP_RTL) $(TOP_LEVEL) $(BANK_VIEWS)/rvc_bank_slow.lib tools/synth.tcl tools/flow.mk,do-synth-top)

$(TOP_WORK)/place.stamp: $(TOP_WORK)/synth.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/1_2_yosys.v $(TOP_LEVEL) $(BANK_VIEWS)/rvc_bank.lef $(BANK_SCAN_REPORT) $(FLOW_INPUTS),do-place-top)

$(TOP_WORK)/route_global.stamp: $(TOP_WORK)/place.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/3_place.def $(TOP_LEVEL) $(FLOW_INPUTS),do-route-top-global)

# TOP CLOCK TREE AND ROUTING
# The tree reads the banks' routed views. Global routing is judged on its
# own before the detailed route starts, and every stage leaves a database.
.PHONY: cts-top grt-top route-top final-top
cts-top: $(TOP_WORK)/cts.stamp
grt-top: $(TOP_WORK)/grt.stamp
route-top: $(TOP_WORK)/route.stamp
final-top: $(TOP_WORK)/final.stamp

$(TOP_WORK)/cts.stamp: $(TOP_WORK)/route_global.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/3_place.def $(BANK_VIEWS)/rvc_bank_slow.lib $(BANK_VIEWS)/rvc_bank_fast.lib $(TOP_LEVEL) $(FLOW_INPUTS) tools/top_cts.mk,do-cts-top)

$(TOP_WORK)/grt.stamp: $(TOP_WORK)/cts.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/4_cts.def $(TOP_LEVEL) $(FLOW_INPUTS) tools/top_cts.mk $(TOP_CROSSING_ROUTE_TCL),do-grt-top)

$(TOP_WORK)/route.stamp: $(TOP_WORK)/grt.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/5_1_grt.def $(TOP_LEVEL) $(FLOW_INPUTS) $(TOP_CROSSING_ROUTE_TCL),do-route-top)

$(TOP_WORK)/final.stamp: $(TOP_WORK)/route.stamp $(BANK_WORK)/final.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/5_route.def $(BANK_WORK)/final/rvc_bank.gds $(TOP_LEVEL) $(FLOW_INPUTS),do-final-top)

# STAGES
# Each runs in full when called; the targets above decide whether to call it.
.PHONY: do-synth-bank do-place-bank do-views-bank do-cts-bank do-route-bank do-final-bank
do-synth-bank do-place-bank do-views-bank do-cts-bank do-route-bank do-final-bank: NUM_CORES := $(BANK_CORES)
.PHONY: do-synth-top do-place-top do-route-top-global

do-synth-bank:
	mkdir -p $(BANK_RESULTS) $(BANK_WORK)/logs
	$(call synthesize,$(BANK_CONFIG),$(BANK_WORK),$(BANK_WORK)/logs/synth.log)
	cp constraints/rvc_bank.sdc $(BANK_RESULTS)/1_2_yosys.sdc
	mkdir -p $(BANK_WORK)/synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/synth/rvc_bank.v

do-place-bank:
	$(bank_flow) do-1_synth
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/outline.tcl,outline)
	$(bank_flow) do-floorplan do-place
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_global,ODB_FILE=$(BANK_RESULTS)/3_3_place_gp.odb DEF_FILE=$(BANK_RESULTS)/3_3_place_gp.def)
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_detailed,ODB_FILE=$(BANK_RESULTS)/3_place.odb DEF_FILE=$(BANK_RESULTS)/3_place.def)
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/report_placed.tcl,report_placed)
	mkdir -p $(BANK_WORK)/place
	cp $(BANK_RESULTS)/3_3_place_gp.def $(BANK_WORK)/place/rvc_bank.def

do-views-bank:
	mkdir -p $(BANK_VIEWS)
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_slow,VIEW_CORNER=slow VIEW_DIR=$(BANK_VIEWS))
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_fast,VIEW_CORNER=fast VIEW_DIR=$(BANK_VIEWS))
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_typical,VIEW_CORNER=typical VIEW_DIR=$(BANK_VIEWS))

do-cts-bank:
	$(bank_flow) do-cts
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_cts,ODB_FILE=$(BANK_RESULTS)/4_cts.odb DEF_FILE=$(BANK_RESULTS)/4_cts.def)

do-route-bank:
	$(bank_flow) do-route
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_global_route,ODB_FILE=$(BANK_RESULTS)/5_1_grt.odb DEF_FILE=$(BANK_RESULTS)/5_1_grt.def)
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_route,ODB_FILE=$(BANK_RESULTS)/5_route.odb DEF_FILE=$(BANK_RESULTS)/5_route.def)

do-final-bank:
	$(bank_flow) do-finish do-gds
	mkdir -p $(BANK_WORK)/final doc/images
	cp $(BANK_RESULTS)/6_final.def $(BANK_WORK)/final/rvc_bank.def
	cp $(BANK_RESULTS)/6_final.gds $(BANK_WORK)/final/rvc_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(BANK_WORK)/final/rvc_bank.v
	$(call openroad_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/pictures.tcl,routed_picture,PICTURE_DEF=$(BANK_WORK)/final/rvc_bank.def PICTURE_STEM=$(CURDIR)/doc/images/rvc_bank_routed)
	$(call SHRINK_PICTURE,doc/images/rvc_bank_routed.png)

do-synth-top:
	mkdir -p $(TOP_RESULTS) $(TOP_WORK)/logs
	$(call synthesize,$(TOP_CONFIG),$(TOP_WORK),$(TOP_WORK)/logs/synth.log)
	cp constraints/lewis_rvc.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	mkdir -p $(TOP_WORK)/synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth/lewis_rvc.v

do-place-top:
	$(top_flow) do-1_synth
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/outline.tcl,outline)
	$(top_flow) do-floorplan do-place
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_global,ODB_FILE=$(TOP_RESULTS)/3_3_place_gp.odb DEF_FILE=$(TOP_RESULTS)/3_3_place_gp.def)
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_detailed,ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$(TOP_RESULTS)/3_place.def)
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/report_placed.tcl,report_placed)
	mkdir -p $(TOP_WORK)/place
	cp $(TOP_RESULTS)/3_3_place_gp.def $(TOP_WORK)/place/lewis_rvc.def

# The global router writes its congestion report only when edges still
# overflow at its end; an empty report then draws no markers, and no report
# of an earlier run is drawn.
do-route-top-global:
	rm -f $(TOP_WORK)/reports/lewis_rvc_congestion.rpt
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/global_route.tcl,global_route)
	test -f $(TOP_WORK)/reports/lewis_rvc_congestion.rpt || : > $(TOP_WORK)/reports/lewis_rvc_congestion.rpt
	mkdir -p doc/images
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/pictures.tcl,congestion_picture,$(CONGESTION_PICTURE))
	$(call SHRINK_PICTURE,doc/images/lewis_rvc_congestion.png)

.PHONY: do-cts-top do-grt-top do-route-top do-final-top
do-cts-top:
	$(top_flow) do-cts
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_cts,ODB_FILE=$(TOP_RESULTS)/4_cts.odb DEF_FILE=$(TOP_RESULTS)/4_cts.def)
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/report_clocks.tcl,report_clocks_cts,CLOCK_REPORT_STAGE=4_cts)

do-grt-top:
	$(top_flow) do-grt
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_global_route,ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$(TOP_RESULTS)/5_1_grt.def)

do-route-top:
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(FLOW_HOME)/scripts/write_def.tcl,write_def_route,ODB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$(TOP_RESULTS)/5_route.def)

do-final-top:
	$(top_flow) do-finish do-gds
	mkdir -p $(TOP_WORK)/final doc/images
	cp $(TOP_RESULTS)/6_final.def $(TOP_WORK)/final/lewis_rvc.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/final/lewis_rvc.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_WORK)/final/lewis_rvc.v
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/lewis_rvc/extract_routed.tcl,extract_routed,EXTRACT_DEF=$(TOP_WORK)/final/lewis_rvc.def EXTRACT_SPEF=$(TOP_EXTRACTED_SPEF))
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/lewis_rvc/report_electrical.tcl,report_electrical,EXTRACT_SPEF=$(TOP_EXTRACTED_SPEF))
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/report_clocks.tcl,report_clocks_final,CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SPEF=$(TOP_EXTRACTED_SPEF))
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/pictures.tcl,routed_picture,PICTURE_DEF=$(TOP_WORK)/final/lewis_rvc.def PICTURE_STEM=$(CURDIR)/doc/images/lewis_rvc_routed)
	$(call SHRINK_PICTURE,doc/images/lewis_rvc_routed.png)

# The routed top is extracted again as sign-off extracts it, and its slew
# and the clock report are read from that extraction.
TOP_EXTRACTED_SPEF = $(TOP_RESULTS)/6_final_extracted.spef

# The congestion picture shows the spine and the banks' pin edges beside it,
# with every overflowing gcell of the global route marked.
CONGESTION_PICTURE = PICTURE_DEF=$(TOP_RESULTS)/5_1_global_route.def \
                     PICTURE_STEM=$(CURDIR)/doc/images/lewis_rvc_congestion \
                     PICTURE_MARKERS=$(TOP_WORK)/reports/lewis_rvc_congestion.rpt \
                     PICTURE_AREA=spine

# HAND-OFF VIEWS
# make builds both levels of both revisions to GDS and collects what chip
# integration reads under build/handoff/REVISION/LEVEL (HAND-OFF
# COLLECTION, after the ECO revision).
TOP_VIEWS := $(TOP_WORK)/views
HANDOFF := $(CURDIR)/build/handoff

.PHONY: all views-top do-views-top
all: handoff eco

views-top: $(TOP_WORK)/views.stamp

$(TOP_WORK)/views.stamp: $(TOP_WORK)/final.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef $(TOP_LEVEL) $(FLOW_INPUTS),do-views-top)

do-views-top:
	mkdir -p $(TOP_VIEWS)
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_slow,VIEW_CORNER=slow VIEW_DIR=$(TOP_VIEWS))
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_fast,VIEW_CORNER=fast VIEW_DIR=$(TOP_VIEWS))
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_typical,VIEW_CORNER=typical VIEW_DIR=$(TOP_VIEWS))

# ECO REVISION
# After the base revision closes, hold uncertainty rises to 10 ps and the
# data slew limit falls to 90 ps. Each level is repaired from its routed
# database in a work folder of its own, the bank once for all four
# instances and the top with the repaired bank's views and GDS. Each
# stage extracts its start and its result as sign-off does and reports
# both, in sign-off's two modes, under reports/.
BANK_ECO_CONFIG := $(CURDIR)/flow/eco/rvc_bank.mk
TOP_ECO_CONFIG := $(CURDIR)/flow/eco/lewis_rvc.mk
BANK_ECO_WORK := $(CURDIR)/build/rvc_bank_eco
TOP_ECO_WORK := $(CURDIR)/build/lewis_rvc_eco
BANK_ECO_RESULTS := $(BANK_ECO_WORK)/results/asap7/rvc_bank/eco
TOP_ECO_RESULTS := $(TOP_ECO_WORK)/results/asap7/lewis_rvc/eco
BANK_ECO_VIEWS := $(BANK_ECO_WORK)/views
TOP_ECO_VIEWS := $(TOP_ECO_WORK)/views
ECO_INPUTS := $(wildcard flow/eco/*) flow/lewis_rvc/extract_routed.tcl tools/eco.mk $(FLOW_INPUTS)
BANK_ECO_LEVEL := $(BANK_LEVEL) constraints/rvc_bank_eco.sdc
TOP_ECO_LEVEL := $(TOP_LEVEL) constraints/lewis_rvc_eco.sdc

bank_eco_flow = $(ORFS) DESIGN_CONFIG=$(BANK_ECO_CONFIG) WORK_HOME=$(BANK_ECO_WORK)
top_eco_flow = $(ORFS) DESIGN_CONFIG=$(TOP_ECO_CONFIG) WORK_HOME=$(TOP_ECO_WORK)

# The ECO rounds' settings stand in flow/eco/settings.mk, so that a change
# there makes the ECO stages run again.
include flow/eco/settings.mk
ECO_LIMITS := ECO_DATA_SLEW=90 ECO_CLOCK_SLEW=60

.PHONY: eco eco-bank views-bank-eco eco-top views-top-eco
eco: views-bank-eco views-top-eco
eco-bank: $(BANK_ECO_WORK)/eco.stamp
views-bank-eco: $(BANK_ECO_WORK)/views.stamp
eco-top: $(TOP_ECO_WORK)/eco.stamp
views-top-eco: $(TOP_ECO_WORK)/views.stamp

$(BANK_ECO_WORK)/eco.stamp: $(BANK_WORK)/views.stamp FORCE
	$(call stage,$@,$(BANK_RESULTS)/6_final.def $(BANK_ECO_LEVEL) $(ECO_INPUTS),do-eco-bank)

$(BANK_ECO_WORK)/views.stamp: $(BANK_ECO_WORK)/eco.stamp FORCE
	$(call stage,$@,$(BANK_ECO_RESULTS)/6_final.def $(BANK_ECO_RESULTS)/6_final.spef $(BANK_ECO_LEVEL) $(ECO_INPUTS),do-views-bank-eco)

$(TOP_ECO_WORK)/eco.stamp: $(TOP_WORK)/views.stamp $(BANK_ECO_WORK)/views.stamp FORCE
	$(call stage,$@,$(TOP_RESULTS)/6_final.def $(BANK_ECO_VIEWS)/rvc_bank_slow.lib $(BANK_ECO_VIEWS)/rvc_bank_fast.lib $(BANK_ECO_WORK)/final/rvc_bank.gds $(TOP_ECO_LEVEL) $(ECO_INPUTS),do-eco-top)

$(TOP_ECO_WORK)/views.stamp: $(TOP_ECO_WORK)/eco.stamp FORCE
	$(call stage,$@,$(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.spef $(TOP_ECO_LEVEL) $(ECO_INPUTS),do-views-top-eco)

# $(call eco_report,FLOW,WORK,DATABASE,SPEF,STEM)
define eco_report
	for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/eco/report_limits.tcl RUN_LOG_NAME_STEM=report_$(5)_$$mode \
	    ECO_REPORT_DB=$(3) ECO_REPORT_SPEF=$(4) ECO_REPORT_STEM=$(2)/reports/$(5) \
	    ECO_REPORT_MODE=$$mode $(ECO_LIMITS) || exit 1; \
	done
endef

# Each round after the first starts from the round before, routed, and its
# own extraction. N is the round that it starts from, M its own number.
# $(call eco_later_round,LEVEL,CONFIG,WORK,RESULTS,FLOW,N,M)
define eco_later_round
	cp $(4)/6_1_fill.odb $(4)/6_1_round$(6).odb
	cp $(4)/6_1_fill.def $(4)/6_1_round$(6).def
	cp $(3)/reports/asap7/$(1)/eco/eco_changes.txt $(3)/reports/eco_changes_round$(6).txt
	$(call openroad_script,$(2),$(3),$(CURDIR)/flow/lewis_rvc/extract_routed.tcl,extract_round$(6),EXTRACT_DEF=$(4)/6_1_round$(6).def EXTRACT_SPEF=$(4)/round$(6)_extracted.spef)
	$(call eco_report,$(5),$(3),$(4)/6_1_round$(6).odb,$(4)/round$(6)_extracted.spef,round$(6))
	$(5) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco_round$(7) \
	  ECO_START_DB=$(4)/6_1_round$(6).odb ECO_START_SPEF=$(4)/round$(6)_extracted.spef \
	  HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)" $(ECO_SETTINGS_$(1)) $(ECO_LATER_ROUND_SETTINGS)

endef
ECO_ROUND_NUMBERS := 1 2 3 4 5 6 7 8 9

# $(call eco_round,LEVEL,CONFIG,WORK,RESULTS,FLOW,START WORK,START RESULTS)
define eco_round
	rm -rf $(3) && mkdir -p $(4) $(3)/reports $(3)/final
	cp $(6)/outline.mk $(3)/
	$(call openroad_script,$(2),$(3),$(CURDIR)/flow/lewis_rvc/extract_routed.tcl,extract_start,EXTRACT_DEF=$(6)/final/$(1).def EXTRACT_SPEF=$(4)/start_extracted.spef)
	$(call eco_report,$(5),$(3),$(7)/6_final.odb,$(4)/start_extracted.spef,start)
	$(5) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_START_SPEF=$(4)/start_extracted.spef HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)" $(ECO_SETTINGS_$(1))
	$(foreach n,$(wordlist 2,$(or $(ECO_ROUNDS_$(1)),1),$(ECO_ROUND_NUMBERS)),$(call eco_later_round,$(1),$(2),$(3),$(4),$(5),$(word $(n),0 $(ECO_ROUND_NUMBERS)),$(n)))
	$(5) do-6_report do-gds
	cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
	cp $(4)/6_final.def $(3)/final/$(1).def
	cp $(4)/6_final.gds $(3)/final/$(1).gds
	cp $(4)/6_final.v $(3)/final/$(1).v
	$(call openroad_script,$(2),$(3),$(CURDIR)/flow/lewis_rvc/extract_routed.tcl,extract_final,EXTRACT_DEF=$(3)/final/$(1).def EXTRACT_SPEF=$(4)/6_final_extracted.spef)
	$(call eco_report,$(5),$(3),$(4)/6_final.odb,$(4)/6_final_extracted.spef,final)
endef

.PHONY: do-eco-bank do-views-bank-eco do-eco-top do-views-top-eco
do-eco-bank do-views-bank-eco do-eco-top do-views-top-eco: NUM_CORES := $(ECO_CORES)
do-eco-bank:
	$(call eco_round,rvc_bank,$(BANK_ECO_CONFIG),$(BANK_ECO_WORK),$(BANK_ECO_RESULTS),$(bank_eco_flow),$(BANK_WORK),$(BANK_RESULTS))

do-views-bank-eco:
	mkdir -p $(BANK_ECO_VIEWS)
	$(call pnr_script,$(BANK_ECO_CONFIG),$(BANK_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_slow,VIEW_CORNER=slow VIEW_DIR=$(BANK_ECO_VIEWS))
	$(call pnr_script,$(BANK_ECO_CONFIG),$(BANK_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_fast,VIEW_CORNER=fast VIEW_DIR=$(BANK_ECO_VIEWS))
	$(call pnr_script,$(BANK_ECO_CONFIG),$(BANK_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_typical,VIEW_CORNER=typical VIEW_DIR=$(BANK_ECO_VIEWS))

do-eco-top:
	$(call eco_round,lewis_rvc,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(TOP_ECO_RESULTS),$(top_eco_flow),$(TOP_WORK),$(TOP_RESULTS))
	$(call pnr_script,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(CURDIR)/flow/scripts/report_clocks.tcl,report_clocks_final,CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SPEF=$(TOP_ECO_RESULTS)/6_final_extracted.spef)

do-views-top-eco:
	mkdir -p $(TOP_ECO_VIEWS)
	$(call pnr_script,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_slow,VIEW_CORNER=slow VIEW_DIR=$(TOP_ECO_VIEWS))
	$(call pnr_script,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_fast,VIEW_CORNER=fast VIEW_DIR=$(TOP_ECO_VIEWS))
	$(call pnr_script,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(CURDIR)/flow/scripts/write_views.tcl,views_typical,VIEW_CORNER=typical VIEW_DIR=$(TOP_ECO_VIEWS))

# HAND-OFF COLLECTION
# One folder for each revision and level, build/handoff/REVISION/LEVEL
# (base or eco, rvc_bank or lewis_rvc), with
#   LEVEL.odb and LEVEL.def     the routed layout after the final stage
#   LEVEL.gds                   its GDS, the top's with the banks merged in
#   LEVEL.v                     the final netlist
#   LEVEL_CORNER.spef           parasitics for slow, typical and fast
#   LEVEL_MODE.sdc              the constraints of func and shift
#   LEVEL.lef, LEVEL_CORNER.lib the abstract and the timing models
#   LEVEL_func.clocks.txt       clock arrival at the port registers
#   MANIFEST.txt                each file, what it is and its stage
# make handoff collects all four; handoff-base and handoff-eco one revision.
#
# PARASITICS
# Each routed level is extracted as sign-off extracts it
# (flow/lewis_rvc/extract_routed.tcl, the kit's rcx_patterns.rules). Those
# rules hold a single process corner, and the kit has no other, so the
# three corners' SPEF are one extraction under three names (hard links).
# The base top and both ECO levels are extracted by their own stages; the
# base bank's extraction is the stage below.
#
# CONSTRAINTS
# flow/handoff/write_sdc.tcl reads a level's constraints as sign-off does,
# once for each mode (SIGNOFF_MODE), on the routed layout and that
# extraction with the clocks propagated, and writes what the timer holds.
include tools/handoff.mk

BANK_EXTRACTED_SPEF = $(BANK_RESULTS)/6_final_extracted.spef
BANK_ECO_EXTRACTED_SPEF = $(BANK_ECO_RESULTS)/6_final_extracted.spef
TOP_ECO_EXTRACTED_SPEF = $(TOP_ECO_RESULTS)/6_final_extracted.spef
HANDOFF_SDC_SCRIPT := flow/handoff/write_sdc.tcl
HANDOFF_SDC_INPUTS := $(HANDOFF_SDC_SCRIPT) $(wildcard /opt/signoff/sdc.tcl)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-base handoff-eco extract-bank do-extract-bank
.PHONY: handoff-sdc-bank handoff-sdc-top handoff-sdc-bank-eco handoff-sdc-top-eco
.PHONY: do-handoff-sdc-bank do-handoff-sdc-top do-handoff-sdc-bank-eco do-handoff-sdc-top-eco
handoff: handoff-base handoff-eco
extract-bank: $(BANK_WORK)/extract.stamp
handoff-sdc-bank: $(BANK_WORK)/handoff_sdc.stamp
handoff-sdc-top: $(TOP_WORK)/handoff_sdc.stamp
handoff-sdc-bank-eco: $(BANK_ECO_WORK)/handoff_sdc.stamp
handoff-sdc-top-eco: $(TOP_ECO_WORK)/handoff_sdc.stamp

$(BANK_WORK)/extract.stamp: $(BANK_WORK)/final.stamp FORCE
	$(call stage,$@,$(BANK_WORK)/final/rvc_bank.def flow/lewis_rvc/extract_routed.tcl,do-extract-bank)

do-extract-bank:
	$(call openroad_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/lewis_rvc/extract_routed.tcl,extract_routed,EXTRACT_DEF=$(BANK_WORK)/final/rvc_bank.def EXTRACT_SPEF=$(BANK_EXTRACTED_SPEF))

# $(call handoff_sdc,LEVEL,CONFIG,WORK,SPEF,CONSTRAINTS)
define handoff_sdc
	rm -rf $(3)/handoff && mkdir -p $(3)/handoff
	for mode in $(HANDOFF_MODES); do \
	  $(call openroad_script,$(2),$(3),$(CURDIR)/$(HANDOFF_SDC_SCRIPT),handoff_sdc_$$mode,HANDOFF_DEF=$(3)/final/$(1).def HANDOFF_SPEF=$(4) HANDOFF_CONSTRAINTS=$(CURDIR)/$(5) HANDOFF_MODE=$$mode HANDOFF_SDC=$(3)/handoff/$(1)_$$mode.sdc HANDOFF_CLOCKS=$(3)/handoff/$(1)_$$mode.clocks.txt HANDOFF_SOURCE=$(HANDOFF_SDC_SCRIPT)) || exit 1; \
	done
endef

$(BANK_WORK)/handoff_sdc.stamp: $(BANK_WORK)/extract.stamp FORCE
	$(call stage,$@,$(BANK_WORK)/final/rvc_bank.def $(BANK_EXTRACTED_SPEF) $(BANK_LEVEL) $(HANDOFF_SDC_INPUTS),do-handoff-sdc-bank)

$(TOP_WORK)/handoff_sdc.stamp: $(TOP_WORK)/final.stamp $(BANK_WORK)/views.stamp FORCE
	$(call stage,$@,$(TOP_WORK)/final/lewis_rvc.def $(TOP_EXTRACTED_SPEF) $(BANK_VIEWS)/rvc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BANK_VIEWS)/rvc_bank_$(corner).lib) $(TOP_LEVEL) $(HANDOFF_SDC_INPUTS),do-handoff-sdc-top)

$(BANK_ECO_WORK)/handoff_sdc.stamp: $(BANK_ECO_WORK)/eco.stamp FORCE
	$(call stage,$@,$(BANK_ECO_WORK)/final/rvc_bank.def $(BANK_ECO_EXTRACTED_SPEF) $(BANK_ECO_LEVEL) $(HANDOFF_SDC_INPUTS),do-handoff-sdc-bank-eco)

$(TOP_ECO_WORK)/handoff_sdc.stamp: $(TOP_ECO_WORK)/eco.stamp $(BANK_ECO_WORK)/views.stamp FORCE
	$(call stage,$@,$(TOP_ECO_WORK)/final/lewis_rvc.def $(TOP_ECO_EXTRACTED_SPEF) $(BANK_ECO_VIEWS)/rvc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BANK_ECO_VIEWS)/rvc_bank_$(corner).lib) $(TOP_ECO_LEVEL) $(HANDOFF_SDC_INPUTS),do-handoff-sdc-top-eco)

do-handoff-sdc-bank:
	$(call handoff_sdc,rvc_bank,$(BANK_CONFIG),$(BANK_WORK),$(BANK_EXTRACTED_SPEF),constraints/rvc_bank.sdc)

do-handoff-sdc-top:
	$(call handoff_sdc,lewis_rvc,$(TOP_CONFIG),$(TOP_WORK),$(TOP_EXTRACTED_SPEF),constraints/lewis_rvc.sdc)

do-handoff-sdc-bank-eco:
	$(call handoff_sdc,rvc_bank,$(BANK_ECO_CONFIG),$(BANK_ECO_WORK),$(BANK_ECO_EXTRACTED_SPEF),constraints/rvc_bank_eco.sdc)

do-handoff-sdc-top-eco:
	$(call handoff_sdc,lewis_rvc,$(TOP_ECO_CONFIG),$(TOP_ECO_WORK),$(TOP_ECO_EXTRACTED_SPEF),constraints/lewis_rvc_eco.sdc)

# $(call handoff_collect,REVISION,LEVEL,WORK,RESULTS,VIEWS,SPEF,LAYOUT STAGE,PARASITICS STAGE,SDC STAGE NAME,VIEWS STAGE)
# A stage is TARGET:STAMP. The manifest comes last, so a folder with one is whole.
handoff_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . 2>/dev/null || echo +)
define handoff_collect
	rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(4)/6_final.odb $(HANDOFF)/$(1)/$(2)/$(2).odb
	cp $(3)/final/$(2).def $(3)/final/$(2).gds $(3)/final/$(2).v $(HANDOFF)/$(1)/$(2)/
	cp $(6) $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef
	ln -f $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $(HANDOFF)/$(1)/$(2)/$(2)_typical.spef
	ln -f $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef
	cp $(foreach mode,$(HANDOFF_MODES),$(3)/handoff/$(2)_$(mode).sdc) $(3)/handoff/$(2)_func.clocks.txt $(HANDOFF)/$(1)/$(2)/
	cp $(5)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(5)/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	python3 scripts/handoff_manifest.py $(HANDOFF)/$(1)/$(2) --revision $(1) --level $(2) \
	  --commit "$(handoff_commit)" --project $(CURDIR) \
	  --stage layout=$(7) --stage parasitics=$(8) --stage constraints=handoff-sdc-$(9) --stage views=$(10) \
	  --source layout=$(patsubst $(CURDIR)/%,%,$(3)/final) --source parasitics=$(patsubst $(CURDIR)/%,%,$(6)) \
	  --source views=$(patsubst $(CURDIR)/%,%,$(5)) \
	  --note "layout=$(HANDOFF_DATABASE_NOTE)" --note "views=$(HANDOFF_VIEWS_NOTE)"
endef

handoff-base: $(BANK_WORK)/views.stamp $(TOP_WORK)/views.stamp $(BANK_WORK)/handoff_sdc.stamp $(TOP_WORK)/handoff_sdc.stamp
	$(call handoff_collect,base,rvc_bank,$(BANK_WORK),$(BANK_RESULTS),$(BANK_VIEWS),$(BANK_EXTRACTED_SPEF),final-bank:$(BANK_WORK)/final.stamp,extract-bank:$(BANK_WORK)/extract.stamp,bank:$(BANK_WORK)/handoff_sdc.stamp,views-bank:$(BANK_WORK)/views.stamp)
	$(call handoff_collect,base,lewis_rvc,$(TOP_WORK),$(TOP_RESULTS),$(TOP_VIEWS),$(TOP_EXTRACTED_SPEF),final-top:$(TOP_WORK)/final.stamp,final-top:$(TOP_WORK)/final.stamp,top:$(TOP_WORK)/handoff_sdc.stamp,views-top:$(TOP_WORK)/views.stamp)
	ls -l $(HANDOFF)/base/*

handoff-eco: $(BANK_ECO_WORK)/views.stamp $(TOP_ECO_WORK)/views.stamp $(BANK_ECO_WORK)/handoff_sdc.stamp $(TOP_ECO_WORK)/handoff_sdc.stamp
	$(call handoff_collect,eco,rvc_bank,$(BANK_ECO_WORK),$(BANK_ECO_RESULTS),$(BANK_ECO_VIEWS),$(BANK_ECO_EXTRACTED_SPEF),eco-bank:$(BANK_ECO_WORK)/eco.stamp,eco-bank:$(BANK_ECO_WORK)/eco.stamp,bank-eco:$(BANK_ECO_WORK)/handoff_sdc.stamp,views-bank-eco:$(BANK_ECO_WORK)/views.stamp)
	$(call handoff_collect,eco,lewis_rvc,$(TOP_ECO_WORK),$(TOP_ECO_RESULTS),$(TOP_ECO_VIEWS),$(TOP_ECO_EXTRACTED_SPEF),eco-top:$(TOP_ECO_WORK)/eco.stamp,eco-top:$(TOP_ECO_WORK)/eco.stamp,top-eco:$(TOP_ECO_WORK)/handoff_sdc.stamp,views-top-eco:$(TOP_ECO_WORK)/views.stamp)
	ls -l $(HANDOFF)/eco/*

# The written SDC of a folder must time the layout as the project's
# constraints do. check-handoff-sdc times it both ways, in each mode, and
# compares worst and total slack, check_setup's findings and the worst
# endpoints; HANDOFF_CHECK picks the folders (REVISION/LEVEL).
HANDOFF_CHECK ?= base/rvc_bank base/lewis_rvc eco/rvc_bank eco/lewis_rvc
HANDOFF_CHECK_WORK = $(CURDIR)/build/check/handoff_sdc
handoff_check_config = $(if $(filter base/rvc_bank,$(1)),$(BANK_CONFIG),$(if $(filter base/lewis_rvc,$(1)),$(TOP_CONFIG),$(if $(filter eco/rvc_bank,$(1)),$(BANK_ECO_CONFIG),$(TOP_ECO_CONFIG))))
handoff_check_constraints = constraints/$(notdir $(1))$(if $(filter eco/%,$(1)),_eco).sdc

.PHONY: check-handoff-sdc
check-handoff-sdc:
	@rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	@failed=0; \
	$(foreach folder,$(HANDOFF_CHECK),for mode in $(HANDOFF_MODES); do \
	  stem=$(HANDOFF_CHECK_WORK)/$(subst /,_,$(folder))_$$mode; \
	  for sdc in $(CURDIR)/$(call handoff_check_constraints,$(folder)) $(HANDOFF)/$(folder)/$(notdir $(folder))_$$mode.sdc; do \
	    which=$$([ $$sdc = $(CURDIR)/$(call handoff_check_constraints,$(folder)) ] && echo project || echo written); \
	    $(call openroad_script,$(call handoff_check_config,$(folder)),$(HANDOFF_CHECK_WORK)/work,$(CURDIR)/flow/handoff/check_sdc.tcl,check_sdc,HANDOFF_DEF=$(HANDOFF)/$(folder)/$(notdir $(folder)).def HANDOFF_SPEF=$(HANDOFF)/$(folder)/$(notdir $(folder))_slow.spef HANDOFF_MODE=$$mode CHECK_SDC=$$sdc CHECK_OUT=$$stem.$$which.txt) > $$stem.$$which.log 2>&1 || failed=1; \
	  done; \
	  if [ -s $$stem.project.txt ] && cmp -s $$stem.project.txt $$stem.written.txt; then \
	    echo "PASS $(folder) $$mode: the written SDC times the layout as the project's constraints do"; \
	  else \
	    echo "FAIL $(folder) $$mode: see $$stem.project.txt and $$stem.written.txt"; failed=1; \
	  fi; \
	done; ) \
	exit $$failed

# The tables of doc/integration.rst that move with the layout, read from the
# four folders above.
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --handoff $(HANDOFF) --out doc/integration_tables.rst

# SIGN-OFF
# Both levels from their final layouts, one whole run at a time because a
# run of the top needs most of the machine's memory, then our own checks.
SIGNOFF_OUT := $(CURDIR)/build/signoff
# SIGNOFF_ARGS=--record renews the run record (runs/signoff.csv)
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: handoff-base
	status=0; \
	for level in rvc_bank lewis_rvc; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$level 2>&1 | tee $(SIGNOFF_OUT)-$$level.log; \
	  tail -n 1 $(SIGNOFF_OUT)-$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO revision's levels, the bank first, since the top's levels check
# reads the bank's run.
.PHONY: signoff-eco
signoff-eco: eco
	status=0; \
	for level in rvc_bank_eco lewis_rvc_eco; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$level 2>&1 | tee $(SIGNOFF_OUT)-$$level.log; \
	  tail -n 1 $(SIGNOFF_OUT)-$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# PICTURES
# The pictures are committed, so their colours are reduced to keep them small.
SHRINK_PICTURE = if command -v magick >/dev/null; then magick $(1) -colors 16 $(1); fi

.PHONY: pictures
pictures:
	mkdir -p doc/images
	$(call openroad_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/pictures.tcl,pictures,PICTURE_DEF=$(BANK_RESULTS)/3_place.def PICTURE_STEM=$(CURDIR)/doc/images/rvc_bank_placed)
	$(call SHRINK_PICTURE,doc/images/rvc_bank_placed.png)
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/pictures.tcl,pictures,PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_STEM=$(CURDIR)/doc/images/lewis_rvc_floorplan)
	$(call SHRINK_PICTURE,doc/images/lewis_rvc_floorplan.png)
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/flow/scripts/pictures.tcl,pictures,PICTURE_DEF=$(TOP_RESULTS)/3_place.def PICTURE_STEM=$(CURDIR)/doc/images/lewis_rvc_spine_placed PICTURE_AREA=spine)
	$(call SHRINK_PICTURE,doc/images/lewis_rvc_spine_placed.png)
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/scripts/picture_layers.tcl,pictures,PICTURE_DEF=$(TOP_WORK)/final/lewis_rvc.def PICTURE_STEM=$(CURDIR)/doc/images/lewis_rvc_routed_m2 PICTURE_HIDDEN="M3 M4 M5 M6 M7 M8 M9" PICTURE_PIXELS=1800)
	$(call SHRINK_PICTURE,doc/images/lewis_rvc_routed_m2.png)

# SCAN CHAINS
# The walk follows every chain from its scan input to its scan output in a
# stage's database (SCAN_STAGE, placed by default) and writes each chain's
# length and polarity to scan_chains.txt beside the stitch's own report.
SCAN_STAGE ?= 3_place
.PHONY: check-scan check-scan-bank check-scan-top check-scan-fails
check-scan:
	status=0; \
	$(MAKE) --no-print-directory check-scan-bank || status=1; \
	if [ -f $(TOP_SCAN_REPORT) ]; then \
	  $(MAKE) --no-print-directory check-scan-top || status=1; \
	else \
	  echo "the top has no stitched layout, so only the bank is checked"; \
	fi; \
	exit $$status

check-scan-bank:
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/scripts/check_scan.tcl,check_scan,SCAN_CHECK_DB=$(BANK_RESULTS)/$(SCAN_STAGE).odb SCAN_CHECK_CHAINS=$(BANK_WORK)/reports/asap7/rvc_bank/base/scan_chains.txt)

check-scan-top:
	$(call pnr_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/scripts/check_scan.tcl,check_scan,SCAN_CHECK_DB=$(TOP_RESULTS)/$(SCAN_STAGE).odb SCAN_CHECK_CHAINS=$(TOP_WORK)/reports/asap7/lewis_rvc/base/scan_chains.txt)

# The walk must reject a bank whose chain is cut.
check-scan-fails:
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/scripts/check_scan.tcl,check_scan_bad,SCAN_CHECK_DB=$(BANK_RESULTS)/$(SCAN_STAGE).odb SCAN_CHECK_CHAINS=$(BANK_WORK)/scan_chains_bad.txt SCAN_CHECK_EDIT=$(CURDIR)/tests/cases/scan_broken_bank.tcl) \
	  > $(BANK_WORK)/check_scan_bad.log 2>&1 && { echo "the scan check passed a bank with a cut chain"; exit 1; } || true
	grep '^FAIL chain .* runs from' $(BANK_WORK)/check_scan_bad.log || { echo "the scan check missed the cut chain"; exit 1; }
	grep '^FAIL every scan flop is on a chain' $(BANK_WORK)/check_scan_bad.log || { echo "the scan check missed the flops behind the cut"; exit 1; }
	echo "the scan check rejected the bank with a cut chain"

# CONTINUOUS INTEGRATION
# The bank's flow runs from an empty work folder through placement, and then
# its constraints, macros and supplies are checked on the placed database.
.PHONY: flow-bank-gp early-bank early-top
flow-bank-gp:
	rm -rf $(BANK_WORK)
	$(MAKE) --no-print-directory place-bank
	$(call pnr_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/flow/scripts/check_placed.tcl,check_placed)

equiv-bank: place-bank

# Early sign-off judges constraints and taps before routing. Its best verdict
# is SIGNOFF PARTIAL, and no check may fail. The top is judged from its
# netlist, since CI does not place it.
EARLY_WORK := build/check/early
early_signoff = mkdir -p $(EARLY_WORK) && \
	signoff run signoff/$(1).toml --early $(2) --out $(EARLY_WORK)/$(1) 2>&1 | tee $(EARLY_WORK)/$(1).log && \
	! grep -Eq '^(FAIL|ERROR)' $(EARLY_WORK)/$(1).log && \
	tail -n 1 $(EARLY_WORK)/$(1).log | grep -q '^SIGNOFF PARTIAL'

early-bank: place-bank
	$(call early_signoff,rvc_bank,$(BANK_RESULTS)/3_place.def)

early-top: synth-top
	$(call early_signoff,lewis_rvc,$(TOP_WORK)/synth/lewis_rvc.v)

# FLOORPLAN CHECK
# The second target shows that the check fails on a layout that breaks the
# floorplan: it passes only when the check rejects the case. The top is
# checked only where it has been placed, which CI does not do.
.PHONY: check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-fails
check-floorplan:
	status=0; \
	$(MAKE) --no-print-directory check-floorplan-bank || status=1; \
	if [ -f $(TOP_RESULTS)/3_place.def ]; then \
	  $(MAKE) --no-print-directory check-floorplan-top || status=1; \
	else \
	  echo "the top is not placed, so only the bank is checked"; \
	fi; \
	exit $$status

check-floorplan-bank:
	$(call openroad_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan,CHECK_DEF=$(BANK_RESULTS)/3_place.def)

check-floorplan-top:
	$(call openroad_script,$(TOP_CONFIG),$(TOP_WORK),$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan,CHECK_DEF=$(TOP_RESULTS)/3_place.def)

check-floorplan-fails:
	$(call openroad_script,$(BANK_CONFIG),$(BANK_WORK),$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan_bad,CHECK_DEF=$(BANK_RESULTS)/3_place.def CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_bad_bank.tcl) \
	  > $(BANK_WORK)/check_floorplan_bad.log 2>&1 || true
	for fault in "pins on the south edge" "repeater pin pairs" "macro columns" "scan flops" "no cell in a macro halo"; do \
	  grep "^FAIL.*$$fault" $(BANK_WORK)/check_floorplan_bad.log || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done
	echo "the floorplan check rejected every fault of the broken floorplan"
