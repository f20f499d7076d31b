source constraints/te_part_func.sdc

# The flow repairs scan shift paths and the reset bypass along with the
# functional ones, so the test controls are released here and take the
# budget of the other inputs from the top on both clocks.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay -max 300 {*}$enc_side $test_controls
set_input_delay -min 0 {*}$enc_side $test_controls
set_input_delay -max 300 {*}$hart_side -add_delay $test_controls
set_input_delay -min 0 {*}$hart_side -add_delay $test_controls
