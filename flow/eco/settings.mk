# ECO ROUNDS
# Hold is repaired 5 ps past the ECO's 10 ps in the bank, as flat timing
# loses a few ps against the bank alone, and 2 ps past it in the top.
# Slew is repaired with 10% in hand, because the repair times the nets that
# it changes on estimates.
ECO_SETTINGS_rvc_bank := ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10
ECO_SETTINGS_lewis_rvc := ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=10

# Rounds after the first start from the round before, routed, and its own
# extraction, and only size drivers up (flow/eco/resize_drivers.tcl): the
# first round times the nets that it changes on estimates, and its routing
# lays some wires longer than estimated or beside new neighbours. A later
# round that repeated the whole repair moved wires that it did not change,
# so these rounds add no buffer and route again only the nets of the cells
# that they size. On the top of record the second round sized 44 drivers
# (42 of them channel repeaters into a bank) and the third 3, and the pins
# over their limits at SS fell from 20 to 7 and then to 2.
ECO_ROUNDS_lewis_rvc := 3
ECO_LATER_ROUND_SETTINGS := ECO_REPAIR=resize ECO_SPACED_SLEW= ECO_RESIZE_MARGIN=2 ECO_RESIZE_DETOUR=1.3
