# clocks
# The top's test clock muxes put scan_clk on both clock ports in shift mode.
create_clock -name scan_clk -period 10000 [get_ports {enc_clk hart_clk}]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Shift mode bypasses the reset synchronizers. scan_en is left free, so both
# the shift and the capture cycle are timed, except the hold of a capture into
# the crossings' first stages and the group register, which the exceptions
# leave untimed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive through shift and capture.
set_case_analysis 1 [get_ports {enc_rst_n hart_rst_n}]

source constraints/te_part_common.sdc

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Every data port is driven and observed by the tester, with 3 ns each way.
set data_inputs [get_ports {scan_en scan_in[*] retire_valid retire_data[*] link_ready cfg_*}]
set_input_delay -max 3000 {*}$tester $data_inputs
set_input_delay -min 0 {*}$tester $data_inputs
set data_outputs [all_outputs]
set_output_delay -max 3000 {*}$tester $data_outputs
set_output_delay -min 0 {*}$tester $data_outputs
