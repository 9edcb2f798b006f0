# Top power grid, from the chip's bumps on M9 down to the banks' M6 pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells as in the bank, and the M7 to M9 mesh over the whole top.
# M8 and M9 carry power only, so their straps are 1.8 um wide, close to the
# 2 um limit, and 1.2 um apart, over the 1 um that long wide straps need:
# a bump's 16 um pad then lands on two or three straps of its rail, and the
# banks' current spreads from the pads across a dense mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default via arrays between these straps break the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks, joined from M7 straps of their own to their M6 pins. A pin strip
# is 0.288 um wide (about 1.3 ohm/um) and each crossing holds six cuts, so
# the straps stand 2.4 um apart for each rail: every point of a strip then
# has a landing of its rail within about a micron.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells mqe_bank -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch 2.4 -offset 0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}
