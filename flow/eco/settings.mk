# ECO ROUNDS
# Hold is repaired 5 ps past the ECO's 10 ps in the bank, as flat timing
# loses a few ps against the bank alone, and 2 ps past it in the top.
# Slew is repaired with 10% in hand, because the repair times the nets that
# it changes on estimates.
ECO_SETTINGS_rvc_bank := ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10
ECO_SETTINGS_lewis_rvc := ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=10

# The top's ECO takes a second round that starts from the first round's
# routed layout and its extraction. Hold buffers of the first round load
# drivers that its slew repair had passed, and the repair times the nets
# that it changes on estimates, which read up to 40 ps under the extraction
# on short nets (load_slew34493, 36.7 ps at the start and 99.3 ps after one
# round).
ECO_ROUNDS_lewis_rvc := 2

# The second round also spaces the wires that still exceed the limit itself.
# It keeps the first round's 10% in hand: with 20% the repair changed 2,626
# more instances and mended only four more pins.
ECO_SECOND_ROUND_SETTINGS := ECO_SPACED_SLEW=90
