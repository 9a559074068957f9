# CHECKS
# make check runs what CI runs, one step at a time, and ends with a count.
CHECK_STEPS := function-bank function-top bench-fails flow-bank-gp check-scan-bank check-scan-fails equiv-bank early-bank early-top check-floorplan check-floorplan-fails check-shares-fails reset-x reset-x-fails inter-level-skew-fails crossing-length-fails eco-changes-fails mutant-proofs mutant-proofs-fails

.PHONY: check $(filter function-%,$(CHECK_STEPS))
check:
	scripts/check.sh $(CHECK_STEPS)

# The function group of sign-off: lock, the design's sources, every bench
# run, the mutants and, since the RTL freeze, coverage.
function-bank:
	signoff run signoff/rvc_bank.toml --only lock,design,bench,mutants,coverage --out build/check/signoff/rvc_bank

function-top:
	signoff run signoff/lewis_rvc.toml --only lock,design,bench,mutants,coverage --out build/check/signoff/lewis_rvc

# MUTANT PROOFS
# Sign-off's mutant runs leave a survivor in the eviction buffer, count[0]
# stuck at 0 in 'count == 2'd2' of rvc_skid_buffer's slot_valid. The first
# step proves the mutant equivalent to the design in every state after a
# reset, given the buffer's pop rule; the second proves that the top keeps
# that rule. The failing cases drop the rule, and break it in a copy of the
# router; each must end in a counterexample.
FORMAL_WORK := $(CURDIR)/build/check/formal

.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	mkdir -p $(FORMAL_WORK)
	cd tb/formal && sby -f --prefix $(FORMAL_WORK)/skid_buffer_count skid_buffer_count.sby prove
	yosys -c tb/formal/evict_pop_rule.tcl > $(FORMAL_WORK)/evict_pop_rule.log 2>&1 || { tail -n 20 $(FORMAL_WORK)/evict_pop_rule.log; exit 1; }
	grep -q 'SAT proof finished - no model found: SUCCESS' $(FORMAL_WORK)/evict_pop_rule.log
	echo "the eviction buffer's pop rule holds in the top, and its count compare mutant is equivalent"

mutant-proofs-fails:
	mkdir -p $(FORMAL_WORK)
	cd tb/formal && sby -f --prefix $(FORMAL_WORK)/skid_buffer_count skid_buffer_count.sby drop_pop_rule \
	  > $(FORMAL_WORK)/skid_buffer_count_drop_pop_rule.log 2>&1 && { echo "the count proof passed without the pop rule"; exit 1; } || true
	grep -q 'DONE (FAIL' $(FORMAL_WORK)/skid_buffer_count_drop_pop_rule.log || { echo "the count proof did not end in a counterexample"; exit 1; }
	sed -f tests/cases/router_pop_without_valid.sed rtl/top/rvc_router.sv > $(FORMAL_WORK)/rvc_router_bad.sv
	! cmp -s rtl/top/rvc_router.sv $(FORMAL_WORK)/rvc_router_bad.sv || { echo "the failing case left the router unchanged"; exit 1; }
	ROUTER_FILE=$(FORMAL_WORK)/rvc_router_bad.sv yosys -c tb/formal/evict_pop_rule.tcl > $(FORMAL_WORK)/evict_pop_rule_bad.log 2>&1 \
	  && { echo "the pop rule proof passed on a router that breaks the rule"; exit 1; } || true
	grep -q 'SAT proof finished - model found: FAIL' $(FORMAL_WORK)/evict_pop_rule_bad.log || { echo "the pop rule proof did not end in a counterexample"; exit 1; }
	echo "both proofs found the counterexample of their failing case"
