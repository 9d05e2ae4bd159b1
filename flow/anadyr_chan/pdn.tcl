# Partition power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the memories' M4 supply rails with M5 straps at 1.08 um. At the
# core pitch a tap bank, 8.36 um wide, met one or two straps of each net,
# and its current ran along the thin M4 rails to them (1.6% static drop at
# the tap banks).
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
