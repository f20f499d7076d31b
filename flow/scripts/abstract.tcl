set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written from the functional constraints without port drivers
# or derates, which the top applies itself. With a driver, every arc would
# carry the driver's delay a second time.
set ::env(TE_ABSTRACT) 1
read_sdc $::env(PROJECT)/constraints/te_part_func.sdc
estimate_parasitics -placement

write_timing_model -library_name te_part_$corner $::env(VIEW_DIR)/te_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/te_part.lef
}
