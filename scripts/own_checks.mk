# OWN CHECKS
# Flat timing across both levels, the clock skew between them, the
# four-state reset simulation, the scan chains and their shift, the
# shares of utilization, SLVT and hold cells, the top's straight wires
# over the banks, and every pin's slew against the SDC's limits in each mode
# and corner, clock paths included, which sign-off does not cover.
.PHONY: own-checks own-checks-fails

own-checks:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing || failed=1; \
	$(MAKE) --no-print-directory inter-level-skew || failed=1; \
	$(MAKE) --no-print-directory reset-x || failed=1; \
	$(MAKE) --no-print-directory check-scan || failed=1; \
	$(MAKE) --no-print-directory scan-sim || failed=1; \
	$(MAKE) --no-print-directory check-shares-bank || failed=1; \
	$(MAKE) --no-print-directory check-shares-top || failed=1; \
	$(MAKE) --no-print-directory crossing-length || failed=1; \
	$(MAKE) --no-print-directory check-slew || failed=1; \
	exit $$failed

own-checks-fails:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing-fails || failed=1; \
	$(MAKE) --no-print-directory inter-level-skew-fails || failed=1; \
	$(MAKE) --no-print-directory reset-x-fails || failed=1; \
	$(MAKE) --no-print-directory crossing-length-fails || failed=1; \
	$(MAKE) --no-print-directory eco-changes-fails || failed=1; \
	$(MAKE) --no-print-directory check-slew-fails || failed=1; \
	exit $$failed

# FLAT TIMING
# One session for each corner and mode, with the top's final netlist and
# parasitics and the bank's linked into all four instances.
FLAT_WORK = $(CURDIR)/build/check/flat_timing
FLAT_TOP_NETLIST = $(TOP_WORK)/final/lewis_rvc.v
FLAT_BANK_NETLIST = $(BANK_WORK)/final/rvc_bank.v
FLAT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef
FLAT_BANK_SPEF = $(BANK_RESULTS)/6_final.spef
FLAT_SDC = $(CURDIR)/constraints/lewis_rvc.sdc
FLAT_THREADS := 4

# Cells and macros of both levels at one corner, without the bank's views.
# $(call flat_libraries,SLOW|FAST)
flat_libraries = $$({ $(bank_flow) print-$(1)_LIB_FILES; $(top_flow) print-$(1)_LIB_FILES; } | \
	sed -n 's/^$(1)_LIB_FILES: //p' | tr ' ' '\n' | grep -v -e '^$$' -e '/rvc_bank_[a-z]*\.lib$$' | sort -u | tr '\n' ' ')

# $(call flat_session,CORNER,MODE,LOG,VARIABLES), with FLAT_LIBS among the variables
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	FLAT_SDC=$(FLAT_SDC) FLAT_OUT=$(FLAT_WORK) $(4) \
	$(call timing_session,$(CURDIR)/scripts/flat_timing.tcl,$(FLAT_THREADS)) > $(3) 2>&1

.PHONY: flat-timing flat-timing-fails

flat-timing:
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	@failed=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libraries="$(call flat_libraries,SLOW)"; else libraries="$(call flat_libraries,FAST)"; fi; \
	  for mode in func shift; do \
	    started=$$(date +%s); \
	    if $(call flat_session,$$corner,$$mode,$(FLAT_WORK)/$${corner}_$$mode.log,FLAT_LIBS="$$libraries"); then result=PASS; else result=FAIL; failed=1; fi; \
	    seconds=$$(( $$(date +%s) - started )); \
	    grep -E '^(PASS|FAIL) ' $(FLAT_WORK)/$${corner}_$$mode.log || echo "FAIL $$corner $$mode: no verdict in the log"; \
	    if [ -f $(FLAT_WORK)/$${corner}_$$mode.summary ]; then echo "seconds $$seconds" >> $(FLAT_WORK)/$${corner}_$$mode.summary; fi; \
	    echo "$$result flat timing $$corner $$mode ($$seconds s, report $(FLAT_WORK)/$${corner}_$$mode.rpt)"; \
	  done; \
	done; \
	exit $$failed

# A bank whose cells are 30% slower than its view must fail on setup, and a
# missing bank extraction must stop the session before it times anything.
flat-timing-fails:
	@mkdir -p $(FLAT_WORK)/bad
	if $(call flat_session,SS,func,$(FLAT_WORK)/bad/slow_bank.log,FLAT_LIBS="$(call flat_libraries,SLOW)" FLAT_OUT=$(FLAT_WORK)/bad FLAT_EXTRA_SDC=$(CURDIR)/tests/cases/flat_timing_slow_bank.sdc); then \
	  echo "flat timing passed the slow bank"; exit 1; \
	fi
	grep -E '^FAIL SS func setup: WNS -[0-9]' $(FLAT_WORK)/bad/slow_bank.log
	if $(call flat_session,SS,func,$(FLAT_WORK)/bad/missing_spef.log,FLAT_LIBS="$(call flat_libraries,SLOW)" FLAT_OUT=$(FLAT_WORK)/bad FLAT_BANK_SPEF=$(FLAT_WORK)/bad/missing.spef); then \
	  echo "flat timing passed without the bank's parasitics"; exit 1; \
	fi
	grep '^FAIL cannot read .*missing.spef' $(FLAT_WORK)/bad/missing_spef.log
	echo "flat timing rejected the slow bank and the missing parasitics"

# INTER-LEVEL SKEW
# The arrivals come from the func sessions of flat-timing. The bounds are
# derived in the plan's clock section.
SKEW_BOUND_SS := 62
SKEW_BOUND_FF := 26
SKEW_WORK = $(CURDIR)/build/check/skew

# $(call check_skew,CORNER,BOUND,ARRIVALS,OUT)
check_skew = python3 $(CURDIR)/scripts/check_skew.py --corner $(1) --bound $(2) --arrivals $(3) --out $(4)

.PHONY: inter-level-skew inter-level-skew-fails

inter-level-skew:
	@rm -rf $(SKEW_WORK) && mkdir -p $(SKEW_WORK)
	@failed=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then bound=$(SKEW_BOUND_SS); else bound=$(SKEW_BOUND_FF); fi; \
	  $(call check_skew,$$corner,$$bound,$(FLAT_WORK)/$${corner}_arrivals.csv,$(SKEW_WORK)) || failed=1; \
	done; \
	exit $$failed

# The bad arrivals have u_bank2 35 ps after the top's flops at FF.
inter-level-skew-fails:
	@mkdir -p $(SKEW_WORK)/bad
	if $(call check_skew,FF,$(SKEW_BOUND_FF),$(CURDIR)/tests/cases/skew_late_bank.csv,$(SKEW_WORK)/bad) > $(SKEW_WORK)/bad/late_bank.log 2>&1; then \
	  echo "the skew check passed the late bank"; exit 1; \
	fi
	grep '^FAIL u_bank2 flops +35.0 ps' $(SKEW_WORK)/bad/late_bank.log
	if $(call check_skew,FF,$(SKEW_BOUND_FF),$(SKEW_WORK)/bad/missing.csv,$(SKEW_WORK)/bad) > $(SKEW_WORK)/bad/missing.log 2>&1; then \
	  echo "the skew check passed without arrivals"; exit 1; \
	fi
	grep '^FAIL cannot read' $(SKEW_WORK)/bad/missing.log
	echo "the skew check rejected the late bank and the missing arrivals"

# FOUR-STATE RESET
# The bench's log must end in BENCH PASS with a count of the samples and no
# error from the simulator, the design or the bench.
RESET_X_WORK = $(CURDIR)/build/check/reset_x

# $(call reset_x_verdict,LOG,SUMMARY)
reset_x_verdict = grep '^RESET_X ' $(1) > $(2) || echo "RESET_X no count in the log" > $(2); \
	last=$$(grep -v '^\s*$$' $(1) | tail -n 1); \
	if grep -q -e '^ERROR:' -e '^FATAL:' $(1); then last="assertion or error reported"; fi; \
	if ! grep -q '^RESET_X total samples [0-9]* unknown 0$$' $(1); then last="unknown outputs or no count: $$last"; fi; \
	if [ "$$last" = "BENCH PASS" ]; then echo "PASS four-state reset: $$(grep '^RESET_X total' $(1))"; \
	else echo "FAIL four-state reset: $$last"; false; fi

.PHONY: reset-x reset-x-fails

reset-x:
	@rm -rf $(RESET_X_WORK) && mkdir -p $(RESET_X_WORK)
	@$(call reset_x_sim,rtl,good,$(RESET_X_WORK)/reset_x.log) || true
	@$(call reset_x_verdict,$(RESET_X_WORK)/reset_x.log,$(RESET_X_WORK)/summary.txt)

# The patched copy leaves the output valid of both response links without
# reset, so rdrsp_valid and wb_valid must be reported unknown.
reset-x-fails:
	rm -rf $(RESET_X_WORK)/bad && mkdir -p $(RESET_X_WORK)/bad
	cp -r rtl $(RESET_X_WORK)/bad/rtl
	patch -d $(RESET_X_WORK)/bad -p1 < tests/cases/reset_x_unreset_valid.patch
	$(call reset_x_sim,$(RESET_X_WORK)/bad/rtl,bad,$(RESET_X_WORK)/bad/reset_x.log) || true
	if ($(call reset_x_verdict,$(RESET_X_WORK)/bad/reset_x.log,$(RESET_X_WORK)/bad/summary.txt)); then \
	  echo "the reset check passed the unreset valid"; exit 1; \
	fi
	grep -E '^RESET_X port rdrsp_valid samples [0-9]+ unknown [1-9]' $(RESET_X_WORK)/bad/reset_x.log
	grep -E '^RESET_X port wb_valid samples [0-9]+ unknown [1-9]' $(RESET_X_WORK)/bad/reset_x.log
	echo "the reset check rejected the unreset valid"

# CROSSINGS OVER THE BANKS
# Sign-off's extraction puts the coupling of a straight piece of wire at its
# far end, so a long piece over a bank reads far more slew than its driver
# suggests. Every signal net of the routed top is measured by its longest
# straight piece inside a bank's outline.
CROSSING_WORK = $(CURDIR)/build/check/crossing
CROSSING_DEF ?= $(TOP_WORK)/final/lewis_rvc.def
CROSSING_BANK_LEF ?= $(BANK_VIEWS)/rvc_bank.lef
CROSSING_LIMIT := 100

# $(call crossing_length,DEF,BANK LEF,REPORT)
crossing_length = FLOW_HOME=$(FLOW_HOME) CROSSING_DEF=$(1) CROSSING_BANK_LEF=$(2) CROSSING_LIMIT=$(CROSSING_LIMIT) \
	CROSSING_REPORT=$(3) openroad -exit -no_init -threads 2 $(CURDIR)/scripts/crossing_length.tcl

.PHONY: crossing-length crossing-length-fails

crossing-length:
	@mkdir -p $(CROSSING_WORK)
	$(call crossing_length,$(CROSSING_DEF),$(CROSSING_BANK_LEF),$(CROSSING_WORK)/crossing_length.csv) > $(CROSSING_WORK)/crossing_length.log 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^OpenROAD' -e 'licensed' -e '^Features' $(CROSSING_WORK)/crossing_length.log; exit $$status

# The bad top has a 150 um piece of M7 over u_bank1, collinear segments
# joined, beside a 90 um piece that ends in a via. A missing layout must fail
# as well.
crossing-length-fails:
	@mkdir -p $(CROSSING_WORK)/bad
	if $(call crossing_length,$(CURDIR)/tests/cases/crossing_long_top.def,$(CURDIR)/tests/cases/crossing_bank.lef,$(CROSSING_WORK)/bad/long.csv) > $(CROSSING_WORK)/bad/long.log 2>&1; then \
	  echo "the crossing check passed the long piece"; exit 1; \
	fi
	grep '^FAIL signal nets with a straight piece over a bank longer than 100 um: 1$$' $(CROSSING_WORK)/bad/long.log
	grep '^far_bus,150.00,M7,u_bank1$$' $(CROSSING_WORK)/bad/long.csv
	grep '^near_bus,90.00,M7,u_bank1$$' $(CROSSING_WORK)/bad/long.csv
	if $(call crossing_length,$(CROSSING_WORK)/bad/missing.def,$(CURDIR)/tests/cases/crossing_bank.lef,$(CROSSING_WORK)/bad/missing.csv) > $(CROSSING_WORK)/bad/missing.log 2>&1; then \
	  echo "the crossing check passed without a layout"; exit 1; \
	fi
	grep '^FAIL cannot read' $(CROSSING_WORK)/bad/missing.log
	echo "the crossing check rejected the long piece and the missing layout"

# ECO CHANGES
# An ECO may add, remove, resize or move at most 3% of its level's
# instances, counted against the base revision's routed layout. Fill, taps
# and decaps are left out.
ECO_CHANGES_LIMIT := 3
ECO_CHANGES_WORK = $(CURDIR)/build/check/eco_changes

# $(call count_changes,START,FINAL,LIST)
count_changes = python3 $(CURDIR)/scripts/count_changes.py --start $(1) --final $(2) --limit $(ECO_CHANGES_LIMIT) --out $(3)

.PHONY: eco-changes-bank eco-changes-top eco-changes-fails own-checks-eco

eco-changes-bank:
	@mkdir -p $(ECO_CHANGES_WORK)
	$(call count_changes,$(BANK_WORK)/final/rvc_bank.def,$(BANK_ECO_WORK)/final/rvc_bank.def,$(ECO_CHANGES_WORK)/rvc_bank.txt)

eco-changes-top:
	@mkdir -p $(ECO_CHANGES_WORK)
	$(call count_changes,$(TOP_WORK)/final/lewis_rvc.def,$(TOP_ECO_WORK)/final/lewis_rvc.def,$(ECO_CHANGES_WORK)/lewis_rvc.txt)

# The bad layout has one cell added, one removed, one resized and one moved
# out of ten, and a moved filler that must not count. A missing layout must
# fail as well.
eco-changes-fails:
	@mkdir -p $(ECO_CHANGES_WORK)/bad
	if $(call count_changes,$(CURDIR)/tests/cases/eco_changes_start.def,$(CURDIR)/tests/cases/eco_changes_bad.def,$(ECO_CHANGES_WORK)/bad/list.txt) > $(ECO_CHANGES_WORK)/bad/bad.log 2>&1; then \
	  echo "the change count passed the bad layout"; exit 1; \
	fi
	grep -F 'FAIL 4 of 10 instances changed (40.00%)' $(ECO_CHANGES_WORK)/bad/bad.log
	for kind in added removed resized moved; do \
	  grep -x "$$kind 1" $(ECO_CHANGES_WORK)/bad/bad.log || { echo "the change count missed: $$kind"; exit 1; }; \
	done
	if $(call count_changes,$(CURDIR)/tests/cases/eco_changes_start.def,$(ECO_CHANGES_WORK)/bad/missing.def,$(ECO_CHANGES_WORK)/bad/missing.txt) > $(ECO_CHANGES_WORK)/bad/missing.log 2>&1; then \
	  echo "the change count passed without a layout"; exit 1; \
	fi
	grep '^FAIL cannot read' $(ECO_CHANGES_WORK)/bad/missing.log
	echo "the change count rejected the bad layout and the missing layout"

# Flat timing of both ECO netlists with the ECO's constraints.
ECO_FLAT = FLAT_TOP_NETLIST=$(TOP_ECO_WORK)/final/lewis_rvc.v FLAT_BANK_NETLIST=$(BANK_ECO_WORK)/final/rvc_bank.v \
	FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef FLAT_BANK_SPEF=$(BANK_ECO_RESULTS)/6_final.spef \
	FLAT_SDC=$(CURDIR)/constraints/lewis_rvc_eco.sdc FLAT_WORK=$(CURDIR)/build/check/flat_timing_eco

.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

# The ECO's own checks: the change count, equivalence with the base netlist,
# the shares of both levels, flat timing, the top's crossings and pin slew.
own-checks-eco:
	@failed=0; \
	for target in eco-changes-bank eco-changes-top equiv-bank-eco equiv-top-eco check-shares-bank-eco check-shares-top-eco flat-timing-eco; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory crossing-length CROSSING_DEF=$(TOP_ECO_WORK)/final/lewis_rvc.def \
	  CROSSING_BANK_LEF=$(BANK_ECO_VIEWS)/rvc_bank.lef CROSSING_WORK=$(CURDIR)/build/check/crossing_eco || failed=1; \
	$(MAKE) --no-print-directory check-slew-eco || failed=1; \
	exit $$failed

# PIN SLEW
# Every pin of both levels in the hand-off folders against the SDC's
# max_transition, in each mode at SS, TT and FF. One session for each level
# and mode holds the three corners, and the four sessions of a revision run
# together at two threads each. The top links its banks by the hand-off's
# bank views.
SLEW_WORK = $(CURDIR)/build/check/slew
SLEW_THREADS := 2
SLEW_MODES := func shift

# $(call slew_session,NAME,CONFIG,FOLDER,SDC,MODE,OUT,VARIABLES)
slew_session = $(call pnr_script,$(2),$(SLEW_WORK)/work,$(CURDIR)/scripts/check_slew.tcl,check_slew_$(1)_$(5), \
	NUM_CORES=$(SLEW_THREADS) SLEW_LEVEL=$(1) SLEW_MODE=$(5) SLEW_DEF=$(3)/$(notdir $(3)).def \
	SLEW_SPEF_SLOW=$(3)/$(notdir $(3))_slow.spef SLEW_SPEF_TYPICAL=$(3)/$(notdir $(3))_typical.spef \
	SLEW_SPEF_FAST=$(3)/$(notdir $(3))_fast.spef SLEW_SDC=$(4) SLEW_OUT=$(6) $(7)) > $(6)/$(1)_$(5).log 2>&1

# A session's verdicts, and one for each corner that it left without one.
# $(call slew_verdicts,NAME,MODE,OUT,STATUS)
slew_verdicts = grep -E "^(PASS|FAIL) $(1):" $(3)/$(1)_$(2).log; \
	for corner in SS TT FF; do \
	  grep -qE "^(PASS|FAIL) $(1):electrical:slew/$(2)/$$corner: " $(3)/$(1)_$(2).log || \
	    echo "FAIL $(1):electrical:slew/$(2)/$$corner: no verdict, see $(3)/$(1)_$(2).log"; \
	done; \
	[ "$(4)" = 0 ] && [ $$(grep -c "^PASS $(1):electrical:slew/$(2)/" $(3)/$(1)_$(2).log) = 3 ]

# $(call check_slew,REVISION,BANK CONFIG,TOP CONFIG,NAME SUFFIX,SDC SUFFIX)
define check_slew
	@rm -rf $(SLEW_WORK)/$(1) && mkdir -p $(SLEW_WORK)/$(1)
	@for mode in $(SLEW_MODES); do \
	  { $(call slew_session,rvc_bank$(4),$(2),$(HANDOFF)/$(1)/rvc_bank,$(CURDIR)/constraints/rvc_bank$(5).sdc,$$mode,$(SLEW_WORK)/$(1)); \
	    echo $$? > $(SLEW_WORK)/$(1)/rvc_bank$(4)_$$mode.status; } & \
	  { $(call slew_session,lewis_rvc$(4),$(3),$(HANDOFF)/$(1)/lewis_rvc,$(CURDIR)/constraints/lewis_rvc$(5).sdc,$$mode,$(SLEW_WORK)/$(1), \
	      BANK_VIEWS=$(HANDOFF)/$(1)/rvc_bank SLEW_BANK_VIEWS=$(HANDOFF)/$(1)/rvc_bank); \
	    echo $$? > $(SLEW_WORK)/$(1)/lewis_rvc$(4)_$$mode.status; } & \
	done; \
	wait
	@failed=0; \
	for level in rvc_bank$(4) lewis_rvc$(4); do \
	  for mode in $(SLEW_MODES); do \
	    status=$$(cat $(SLEW_WORK)/$(1)/$${level}_$$mode.status 2>/dev/null || echo none); \
	    ( $(call slew_verdicts,$${level},$${mode},$(SLEW_WORK)/$(1),$$status) ) || failed=1; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: check-slew check-slew-eco check-slew-fails

check-slew:
	$(call check_slew,base,$(BANK_CONFIG),$(TOP_CONFIG),,)

check-slew-eco:
	$(call check_slew,eco,$(BANK_ECO_CONFIG),$(TOP_ECO_CONFIG),_eco,_eco)

# The bad constraints hold the bank's clock paths to 10 ps, which nearly
# every clock pin exceeds at every corner. A missing extraction must stop
# the session before it times anything.
check-slew-fails:
	@rm -rf $(SLEW_WORK)/bad && mkdir -p $(SLEW_WORK)/bad
	if $(call slew_session,rvc_bank,$(BANK_CONFIG),$(HANDOFF)/base/rvc_bank,$(CURDIR)/constraints/rvc_bank.sdc,func,$(SLEW_WORK)/bad, \
	    SLEW_EXTRA_SDC=$(CURDIR)/tests/cases/slew_tight_clock.sdc); then \
	  echo "the slew check passed the tight clock limit"; exit 1; \
	fi
	for corner in SS TT FF; do \
	  grep -E "^FAIL rvc_bank:electrical:slew/func/$$corner: [0-9]+ pins over; worst [^ ]+ 0\.[0-9]{4} ns \(at most 0\.01\), [^ ]+ 0\.[0-9]{4} ns \(at most 0\.01\); " \
	    $(SLEW_WORK)/bad/rvc_bank_func.log || { echo "no verdict on the tight clock limit at $$corner"; exit 1; }; \
	done
	if $(call slew_session,rvc_bank,$(BANK_CONFIG),$(HANDOFF)/base/rvc_bank,$(CURDIR)/constraints/rvc_bank.sdc,shift,$(SLEW_WORK)/bad, \
	    SLEW_SPEF_SLOW=$(SLEW_WORK)/bad/missing.spef); then \
	  echo "the slew check passed without the parasitics"; exit 1; \
	fi
	grep '^FAIL rvc_bank:electrical:slew/shift: cannot read .*missing.spef' $(SLEW_WORK)/bad/rvc_bank_shift.log
	echo "the slew check rejected the tight clock limit and the missing parasitics"
