source constraints/te_top_func.sdc

# The flow repairs scan shift paths and the test clock mux selects along with
# the functional ones, so the test controls are released here and take the
# debug link's budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -max 445 {*}$enc_side $test_controls
set_input_delay -min 0 {*}$enc_side $test_controls
# The test controls change only in test, where every clock is scan_clk at
# 10 ns and the tester keeps 3 ns, so their setup is bounded by the other
# 7 ns. The shift mode of sign-off times the same paths against scan_clk.
set_max_delay 7000 -from $test_controls
