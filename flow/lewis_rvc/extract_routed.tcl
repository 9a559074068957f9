# The routed top is extracted here as sign-off extracts it. The router's own
# extraction spreads each wire's coupling along its length, while this one
# puts the coupling of a straight piece at its far end, which on the 150 um
# runs of M7 over a bank read 1.6 times the router's slew (1,039 pins over
# 120 ps at SS against 142).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts none. These are the platform's values
# for the timer, in ohms.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
