# ECO ROUNDS
# Hold is repaired 5 ps past the ECO's 10 ps in the bank, as flat timing
# loses a few ps against the bank alone, and 2 ps past it in the top.
# Slew is repaired with 10% in hand, because the repair times the nets that
# it changes on estimates.
ECO_SETTINGS_rvc_bank := ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10
ECO_SETTINGS_lewis_rvc := ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=10

# A second round can start from the first round's routed layout and its
# extraction. Hold buffers of the first round load drivers that its slew
# repair had passed, and the repair times the nets that it changes on
# estimates, which read up to 40 ps under the extraction on short nets. On
# the layout of top-port-buffers the second round took the pins over the
# limits from 24 to 16. On the layout of top-allowance it took them from 38
# to 46, since its routing moved wires that it did not change, among them
# the clock trunk's piece across u_bank2 (134.6 ps at clkbuf_2_0_0_clk/A
# after it), so the top's ECO keeps one round.
ECO_ROUNDS_lewis_rvc := 1

# The second round also spaces the wires that still exceed the limit itself.
# It keeps the first round's 10% in hand: with 20% the repair changed 2,626
# more instances and mended only four more pins.
ECO_SECOND_ROUND_SETTINGS := ECO_SPACED_SLEW=90
