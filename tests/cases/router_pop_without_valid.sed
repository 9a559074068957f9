# A router that grants an eviction without a valid head: the eviction
# buffer's pop rule no longer holds, and make mutant-proofs-fails expects the
# proof in tb/formal/evict_pop_rule.tcl to find the counterexample.
s/assign evict_ok = evict_valid && /assign evict_ok = /
