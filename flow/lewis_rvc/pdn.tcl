# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M7 straps over the whole die are the block's supply pins, M6 straps cross
# them and the banks' M5 straps, and M5 straps feed the top's own rows between
# the banks. Vias from M6 to M7 keep the cut pitch that the rule deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# BANKS
# Each bank's M5 straps are its supply pins. The IR analysis feeds a bank's
# whole current into the middle of every pin strap, and an M5 strap of 0.12 um
# has 3.9 ohm/um, so a via 5 um away cost 80 mV. Over each bank the M6 straps
# are therefore packed at 0.768 um in a band across the pins' middle (73.98 um
# above the lower edge of a bank facing north, 73.44 um for a flipped one).
# The core grid joins the band to M7. Do not join M6 to M7 here as well: the
# second via array breaks the V6 cut spacing.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rvc_bank
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset 68.142 \
  -number_of_straps 12
add_pdn_connect -grid banks -layers {M5 M6}

# REGISTER FILES
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}
