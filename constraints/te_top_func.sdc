# clocks
create_clock -name enc_clk -period 1111 [get_ports enc_clk]
set_clock_uncertainty -setup 35 [get_clocks enc_clk]
set_clock_uncertainty -hold 10 [get_clocks enc_clk]

foreach hart {0 1 2 3} {
  create_clock -name hart${hart}_clk -period 1333 [get_ports hart${hart}_clk]
  set_clock_uncertainty -setup 40 [get_clocks hart${hart}_clk]
  set_clock_uncertainty -hold 10 [get_clocks hart${hart}_clk]
}

# The test clock muxes pass the functional clocks and the reset
# synchronizers run.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take functional data outside shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/te_top_common.sdc

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set enc_side [at_mean_arrival enc_clk]

# retire ports, from the hart next to each partition
foreach hart {0 1 2 3} {
  set hart_side [at_mean_arrival hart${hart}_clk]
  set retire [get_ports "hart${hart}_retire_valid hart${hart}_retire_data\[*\]"]
  set_input_delay -max 600 {*}$hart_side $retire
  set_input_delay -min 0 {*}$hart_side $retire
}

# AXI4 write master, to the mesh stop 1 mm away
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set_input_delay -max 555 {*}$enc_side $axi_inputs
set_input_delay -min 0 {*}$enc_side $axi_inputs
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awcache[*]
  axi_awprot[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready}]
set_output_delay -max 610 {*}$enc_side $axi_outputs
set_output_delay -min 0 {*}$enc_side $axi_outputs

# debug link
set debug_inputs [get_ports {dbg_req_valid dbg_req_data[*] dbg_rsp_ready}]
set_input_delay -max 445 {*}$enc_side $debug_inputs
set_input_delay -min 0 {*}$enc_side $debug_inputs
set debug_outputs [get_ports {dbg_req_ready dbg_rsp_valid dbg_rsp_data[*]}]
set_output_delay -max 445 {*}$enc_side $debug_outputs
set_output_delay -min 0 {*}$enc_side $debug_outputs

# resets
# The reset ports are launched on the clocks that they serve so that every
# path from them is timed, and the bounds in the common constraints replace
# the clock relation.
set_input_delay 0 {*}$enc_side [get_ports enc_rst_n]
foreach hart {0 1 2 3} {
  set reset [get_ports hart${hart}_rst_n]
  set_input_delay 0 {*}[at_mean_arrival hart${hart}_clk] $reset
  set_input_delay 0 {*}$enc_side -add_delay $reset
}

# scan ports
# scan_en is 0, but the scan inputs still reach timing checks. Chain 4N of
# each partition runs on its hart clock and the rest on enc_clk. The
# partitions take 300 ps in and 500 ps out, and the top's port buffer and
# route take 50 ps of each.
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17} {
  if {$index < 16 && $index % 4 == 0} {
    set chain_side [at_mean_arrival hart[expr {$index / 4}]_clk]
  } else {
    set chain_side $enc_side
  }
  set_input_delay -max 250 {*}$chain_side [get_ports "scan_in\[$index\]"]
  set_input_delay -min 0 {*}$chain_side [get_ports "scan_in\[$index\]"]
  set_output_delay -max 450 {*}$chain_side [get_ports "scan_out\[$index\]"]
  set_output_delay -min 0 {*}$chain_side [get_ports "scan_out\[$index\]"]
}
