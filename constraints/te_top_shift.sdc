# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# The test clock muxes put scan_clk on every clock pin, and the reset
# synchronizers are bypassed. scan_en is left free, so both the shift and the
# capture cycle are timed, except the hold of a capture into each partition's
# crossing first stages and group register, which its exceptions leave
# untimed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset inactive through shift and capture.
set_case_analysis 1 [get_ports {enc_rst_n hart*_rst_n}]

source constraints/te_top_common.sdc

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max 3000 {*}$tester $scan_inputs
set_input_delay -min 0 {*}$tester $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -max 3000 {*}$tester $scan_outputs
set_output_delay -min 0 {*}$tester $scan_outputs

# In capture the tester drives and observes the functional ports too, with
# the same 3 ns.
set data_inputs [get_ports {hart*_retire_* axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] dbg_req_valid dbg_req_data[*] dbg_rsp_ready}]
set_input_delay -max 3000 {*}$tester $data_inputs
set_input_delay -min 0 {*}$tester $data_inputs
set data_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awcache[*]
  axi_awprot[*] axi_wvalid axi_wdata[*] axi_wlast axi_bready dbg_req_ready dbg_rsp_valid dbg_rsp_data[*]}]
set_output_delay -max 3000 {*}$tester $data_outputs
set_output_delay -min 0 {*}$tester $data_outputs
