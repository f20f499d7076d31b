# clocks
create_clock -name enc_clk -period 1111 [get_ports enc_clk]
set_clock_uncertainty -setup 35 [get_clocks enc_clk]
set_clock_uncertainty -hold 10 [get_clocks enc_clk]

create_clock -name hart_clk -period 1333 [get_ports hart_clk]
set_clock_uncertainty -setup 40 [get_clocks hart_clk]
set_clock_uncertainty -hold 10 [get_clocks hart_clk]

# Functional mode runs the reset synchronizers, not their test bypass.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock gates take functional data outside shift.
set_case_analysis 0 [get_ports scan_en]

source constraints/te_part_common.sdc

# Port budgets count from the mean clock arrival at the partition's own
# registers.
source /opt/signoff/sdc.tcl
set hart_side [at_mean_arrival hart_clk]
set enc_side [at_mean_arrival enc_clk]

# retire port
# The top's budget of 600 ps plus 40 ps for its port buffer and the channel
# route to the south edge.
set retire [get_ports {retire_valid retire_data[*]}]
set_input_delay -max 640 {*}$hart_side $retire
# The top can time this port only against the partition's hart_clk pin,
# which its registers follow by the partition's own tree. That tree reads
# 87 ps at FF on the routed partition (run r09), so the partition keeps hold
# for a launch up to 110 ps ahead of its registers' mean arrival, 23 ps of it
# for the top's trunk and the tree's spread, and the top needs no hold
# buffers here.
set_input_delay -min -110 {*}$hart_side $retire

# link, configuration and status
# The partition's registers and the top's are balanced within the 40 ps
# margin of the insertion budget. Inputs leave a register at the top and
# cross up to 200 um of channel: 80 ps clock to output, 180 ps of route and
# the 40 ps margin. Outputs reach the funnel, which arbitrates before it
# registers, so the top keeps 500 ps of the period for them.
set top_inputs [get_ports {link_ready cfg_*}]
set_input_delay -max 300 {*}$enc_side $top_inputs
set_input_delay -min 0 {*}$enc_side $top_inputs
set top_outputs [get_ports {link_valid link_data[*] link_last status_*}]
set_output_delay -max 500 {*}$enc_side $top_outputs
set_output_delay -min 0 {*}$enc_side $top_outputs

# resets
# The reset ports are launched on both clocks so that every path from them is
# timed, and the bound in the common constraints replaces the clock relation.
set resets [get_ports {enc_rst_n hart_rst_n}]
set_input_delay 0 {*}$enc_side $resets
set_input_delay 0 {*}$hart_side -add_delay $resets

# scan ports
# scan_en is 0, but the scan inputs still reach timing checks, so each chain's
# ports take the link budgets on the clock of their chain.
set_input_delay -max 300 {*}$hart_side [get_ports {scan_in[0]}]
set_input_delay -min 0 {*}$hart_side [get_ports {scan_in[0]}]
set_output_delay -max 500 {*}$hart_side [get_ports {scan_out[0]}]
set_output_delay -min 0 {*}$hart_side [get_ports {scan_out[0]}]
set enc_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set enc_chain_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay -max 300 {*}$enc_side $enc_chain_inputs
set_input_delay -min 0 {*}$enc_side $enc_chain_inputs
set_output_delay -max 500 {*}$enc_side $enc_chain_outputs
set_output_delay -min 0 {*}$enc_side $enc_chain_outputs
