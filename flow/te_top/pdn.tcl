add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 as in the partitions, and a mesh on
# M7 to M9 that carries the bump currents down. The M9 straps of each net are
# 50 um apart and the two nets 25 um apart, under the columns of the bump array.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each partition's M5 straps are its supply pins and meet the M6 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells te_part -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M5 M6}

# The staging banks take the M5 straps over their M4 supply pins.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid staging -layers {M4 M5}
