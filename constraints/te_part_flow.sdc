source constraints/te_part_func.sdc

# The flow repairs scan shift paths and the reset bypass along with the
# functional ones, so the test controls are released here and launched on
# both clocks, each toward its own registers.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -max 300 {*}$enc_side $test_controls
set_input_delay -min 0 {*}$enc_side $test_controls
set_input_delay -max 300 {*}$hart_side -add_delay $test_controls
set_input_delay -min 0 {*}$hart_side -add_delay $test_controls
# A launch on one clock toward the other clock's registers does not happen,
# since the test controls are one signal timed once for each tree.
set_false_path -from [get_clocks hart_clk] -through $test_controls -to [get_clocks enc_clk]
set_false_path -from [get_clocks enc_clk] -through $test_controls -to [get_clocks hart_clk]
# The test controls change only in test, where every clock is scan_clk at
# 10 ns and the tester keeps 3 ns, so their setup is bounded by the other
# 7 ns. The shift mode of sign-off times the same paths against scan_clk.
set_max_delay 7000 -from $test_controls

# With test_mode free, the reset ports also reach registers through the
# synchronizers' test bypass. In test the tester holds them still, and in
# function the bypass is off, so a launch on one clock toward the other
# clock's registers is not a path. The same-clock launch still reaches every
# synchronizer under the bound in the common constraints.
set_false_path -from [get_clocks hart_clk] -through [get_ports enc_rst_n] -to [get_clocks enc_clk]
set_false_path -from [get_clocks enc_clk] -through [get_ports enc_rst_n] -to [get_clocks hart_clk]
set_false_path -from [get_clocks hart_clk] -through [get_ports hart_rst_n] -to [get_clocks enc_clk]
set_false_path -from [get_clocks enc_clk] -through [get_ports hart_rst_n] -to [get_clocks hart_clk]

# In shift mode every register is on scan_clk, whose mean arrival lies below
# enc_clk's by the share of the faster hart tree, so the inputs from the top
# are repaired for hold against a launch 40 ps earlier than in function.
set_input_delay -min -40 {*}$enc_side $top_inputs
set_input_delay -min -40 {*}$enc_side $enc_chain_inputs
set_input_delay -min -40 {*}$hart_side [get_ports {scan_in[0]}]
