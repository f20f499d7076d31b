add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6 as in the partitions, and a mesh on
# M7 to M9 that carries the bump currents down. Each column of the bump array
# has three M9 straps of its net, 6 um apart under the pad, and the columns
# of a net are 50 um apart. M8 and M9 straps are 2 um wide, the rule's widest.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
foreach offset {6.5 12.5 18.5} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each partition's M5 straps are its supply pins. The drop analysis feeds a
# partition's whole current into those straps along one row across the
# middle of the block, so the straps over a partition are dense: M6 at
# 1.08 um meets every M5 strap within half a micron of that row, and M7 at
# 5.4 um carries the current up to M8. With the core's M6 and M7 pitch
# there, the partitions' pins read 4.5% of drop at the top (run r15).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells te_part -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.513
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# The staging banks take the M5 straps over their M4 supply pins.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid staging -layers {M4 M5}
