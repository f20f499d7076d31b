proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Retire groups enter at the south edge and packets leave at the north edge,
# so the pipeline runs up the middle of the block between the macro columns.
set south [port_names {retire_valid retire_data[*] hart_clk hart_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set north [port_names {link_* cfg_* status_* enc_clk enc_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names $south
set_io_pin_constraint -region top:* -pin_names $north
