# Bank power grid
# M1 and M2 rails follow the rows, M5 straps run north-south and M6 straps
# east-west. The M6 straps are the bank's supply pins: the top lands its M7
# straps on them with vias.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 offset keeps every strap clear of the slice memories' east edge, where
# a strap astride the edge gets no vias to their M4 bars.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars across the macro, reached by vias from the M5 straps.
define_pdn_grid -name memories -macro -default -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
