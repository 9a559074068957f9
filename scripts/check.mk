# CHECKS
# make check runs what CI runs, one step at a time, and ends with a count.
CHECK_STEPS := function-bank function-top flow-bank-gp check-scan-bank check-scan-fails equiv-bank early-bank early-top check-floorplan check-floorplan-fails check-shares-fails reset-x reset-x-fails inter-level-skew-fails crossing-length-fails eco-changes-fails

.PHONY: check $(filter function-%,$(CHECK_STEPS))
check:
	scripts/check.sh $(CHECK_STEPS)

# The function group of sign-off: lock, the design's sources, every bench
# run, the mutants and, since the RTL freeze, coverage.
function-bank:
	signoff run signoff/rvc_bank.toml --only lock,design,bench,mutants,coverage --out build/check/signoff/rvc_bank

function-top:
	signoff run signoff/lewis_rvc.toml --only lock,design,bench,mutants,coverage --out build/check/signoff/lewis_rvc
