add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The register files have no M5 obstruction, so the core straps run over
# them and drop onto their M4 supply pins. At the 5.4 um pitch the jump target
# cache took one strap of each net and read 0.89% of static drop (run r09),
# so the straps over the macro columns are five times denser. They stay on
# the core's lattice and run the core's full height, since straps of a macro
# grid would end at the macro's halo and float.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set columns {}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
    set box [$inst getBBox]
    dict set columns [list [$box xMin] [$box xMax]] 1
  }
}
set pitch 1.08
set first 0.3
set pair 0.312
foreach column [dict keys $columns] {
  lassign $column x0 x1
  set low [expr {int(ceil((double($x0) / $dbu - $core_x0 - $first) / $pitch))}]
  set high [expr {int(floor((double($x1) / $dbu - $core_x0 - $first - $pair) / $pitch))}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {$first + $low * $pitch}] -number_of_straps [expr {$high - $low + 1}]
}

define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsort -unique $macro_masters] -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
