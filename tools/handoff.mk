# HAND-OFF NOTES
# What the hand-off manifests say of the files that the place-and-route
# tool writes. Its database is its own: OpenROAD cannot read a laypnr .odb,
# so every other tool takes the DEF of the same layout, which the folder
# holds beside it. Its LEF and Liberty are written by laypnr's
# write_abstract_lef and write_timing_model (flow/scripts/write_views.tcl).
HANDOFF_PNR_VERSION = $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)
HANDOFF_DATABASE_NOTE = laypnr database ($(HANDOFF_PNR_VERSION)); only laypnr reads it, every other tool reads the DEF
HANDOFF_VIEWS_NOTE = written by laypnr ($(HANDOFF_PNR_VERSION))
