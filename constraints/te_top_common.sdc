# ports
set_load 5 [all_outputs]

# The abstract views are written without port drivers and derates, which the
# cluster applies once more around the block.
if {![info exists ::env(TE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

  # on-chip variation
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # The staging banks have a typical view only, so their own arcs take 10%.
  # Their setup and hold checks keep the typical values at every corner.
  set staging_banks [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 0.90 -cell_delay $staging_banks
  set_timing_derate -late 1.10 -cell_delay $staging_banks
}

# header fields
set header_pins {}
foreach bit {50 51 52 53 54 55 56} {
  lappend header_pins {*}[get_pins "u_part*/link_data\[$bit\]"]
}
# The partitions tie link_data[56:50], the low bits of the delta field that
# the funnel fills, to 0. Their abstract gives those pins no arcs, so the
# constant is stated here.
set_case_analysis 0 $header_pins

# resets
set reset_pins [get_pins u_reset_sync.stage*/RESETN]
# The encoder reset asserts asynchronously and is released through the top's
# two-stage synchronizer, so its path there is bounded by one enc_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports enc_rst_n] -to $reset_pins
# An asynchronous reset has no hold requirement at its synchronizer.
set_false_path -hold -from [get_ports enc_rst_n] -to $reset_pins

set partition_resets [get_pins {u_part*/enc_rst_n u_part*/hart_rst_n}]
# Each partition synchronizes its own resets behind these pins, which its
# abstract hides, so the bound is set at the pins.
set_max_delay 1111 -ignore_clock_latency -to $partition_resets
# An asynchronous reset has no hold requirement at its synchronizer.
set_false_path -hold -to $partition_resets
