# Power grid
# M1 and M2 rails, M5 straps that also cross the macros and meet their M4
# supply stripes, and an M8 and M9 mesh on which the bumps land. Signals keep
# M1 to M7; the M5 to M8 vias stack through M6 and M7.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25 -offset 5.45
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25 -offset 5.45
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Vias of the default pitch break the deck's cut spacing above M5.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
