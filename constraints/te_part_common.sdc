# ports
set_load 5 [all_outputs]

# The abstract views are written without port drivers and derates, which the
# top applies once more around the block.
if {![info exists ::env(TE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

  # on-chip variation
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The register files have a typical view only, so their own arcs take 10%.
  # Their setup and hold checks keep the typical values at every corner.
  set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

source constraints/te_part_exceptions.sdc
