# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails, M5 straps as the partition's supply pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The straps cross the macros' M4 supply pins and join them there.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -halo {0.4 1.0 0.4 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
