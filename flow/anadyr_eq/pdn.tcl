# Top power grid

# Connect the supplies, the partitions' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the spine; M7 to M9 mesh over the whole
# die. The M9 straps are the supply pins and run under the bump sites,
# VDD at x = 25 + 50 i and VSS at x = 50 + 50 i (the offset counts from the
# core's edge at 1.08 um).
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 straps keep their distance to the north edge in every outline, so
# that none crosses the strip above the partitions where the stream wires
# come down on M5 (the revision's offset counts from the core's south edge)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $::env(EQ_PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 23.12 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen would, which the rule deck
# needs between these wide straps
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto each partition's M6 supply pins
define_pdn_grid -name partitions -macro -cells anadyr_chan -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
