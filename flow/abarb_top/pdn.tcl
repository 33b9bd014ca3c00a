# Power grid of abarb_top: rails and M5 in the spine and channels, M6 to M9 over all
#
# The partitions bring their grid up to M5 straps. M6 crosses them and joins
# those straps, M7 to M9 carry the supply from the bumps on M9.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 43.2 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 43.2 -offset 6.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6
# pdngen's default arrays put V6 cuts 34 nm apart where the rules want 45, and
# V8 arrays break the deck's wide-via spacing, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
define_pdn_grid -macro -cells abarb_part -name partition -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid partition -layers {M5 M6}
