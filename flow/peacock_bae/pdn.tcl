# Peacock-BAE power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the strip, M6 and M7 straps over the whole block
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 vias by the deck's V6 rule, which the default array breaks.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Slices: their M5 straps join the M6 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lane_slice -orient {R0 MY}
add_pdn_connect -grid slices -layers {M5 M6}

# SRAMs: their M4 pins join the M5 straps above them. The halo keeps the
# core grid's vias off the memories' sides; above and below, it stays inside
# the rows' own 1.08 um keep-out, since a halo of 2 um left the rails of the
# nearest rows without vias over 20 um and a clock buffer there at 1.66%
# drop.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {2.0 0.5 2.0 0.5}
add_pdn_connect -grid memories -layers {M4 M5}
