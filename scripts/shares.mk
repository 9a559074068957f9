# SHARES
# SLVT share, hold-buffer share and utilization of a routed level, which
# sign-off does not measure.
SHARES_LIMITS_rvc_bank := CHECK_SLVT_LIMIT=25 CHECK_HOLD_LIMIT=10 CHECK_UTIL_LIMIT=52
SHARES_LIMITS_lewis_rvc := CHECK_SLVT_LIMIT=25 CHECK_HOLD_LIMIT=10 CHECK_UTIL_LIMIT=50
SHARES_LOGS := $(CURDIR)/build/check/shares

# $(call check_shares,LEVEL,DEF)
check_shares = FLOW_HOME=$(FLOW_HOME) CHECK_LEVEL=$(1) CHECK_DEF=$(2) $(SHARES_LIMITS_$(1)) \
               openroad -exit -no_init -threads 2 $(CURDIR)/scripts/check_shares.tcl

.PHONY: check-shares-bank check-shares-top check-shares-fails check-shares-bank-eco check-shares-top-eco

check-shares-bank:
	$(call check_shares,rvc_bank,$(CURDIR)/build/rvc_bank/final/rvc_bank.def)

check-shares-top:
	$(call check_shares,lewis_rvc,$(CURDIR)/build/lewis_rvc/final/lewis_rvc.def)

check-shares-bank-eco:
	$(call check_shares,rvc_bank,$(CURDIR)/build/rvc_bank_eco/final/rvc_bank.def)

check-shares-top-eco:
	$(call check_shares,lewis_rvc,$(CURDIR)/build/lewis_rvc_eco/final/lewis_rvc.def)

# The bad bank has three SLVT cells out of five, one hold buffer at 22% of
# the cell area and 75% utilization, with a tap and a decap cell that must
# not be counted. A missing layout must fail as well.
check-shares-fails:
	@mkdir -p $(SHARES_LOGS)
	if $(call check_shares,rvc_bank,$(CURDIR)/tests/cases/shares_bad_bank.def) > $(SHARES_LOGS)/bad_bank.log 2>&1; then \
	  echo "the share check passed the bad bank"; exit 1; \
	fi
	for figure in "SLVT share 60.0% (3 of 5 cells)" "hold-buffer share 22.2%" "utilization 75.0%"; do \
	  grep -F "FAIL $$figure" $(SHARES_LOGS)/bad_bank.log || { echo "the share check missed: $$figure"; exit 1; }; \
	done
	if $(call check_shares,rvc_bank,$(SHARES_LOGS)/missing.def) > $(SHARES_LOGS)/missing.log 2>&1; then \
	  echo "the share check passed without a layout"; exit 1; \
	fi
	grep "^FAIL cannot read" $(SHARES_LOGS)/missing.log
	echo "the share check rejected the bad bank and the missing layout"
