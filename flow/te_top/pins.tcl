proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# Each hart's retire port, clock, reset and scan chains enter under its own
# partition.
foreach hart {0 1 2 3} {
  set first [expr {4 * $hart}]
  set chains {}
  foreach index [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}]] {
    lappend chains "scan_in\[$index\]" "scan_out\[$index\]"
  }
  set names [port_names [concat [list hart${hart}_retire_valid hart${hart}_retire_data[*] \
    hart${hart}_clk hart${hart}_rst_n] $chains]]
  set_io_pin_constraint -region bottom:[span u_part$hart] -pin_names $names
}

# AXI and debug ports leave the north edge over the central block, clear of
# the keep-out at the north-east corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {double([[[$block findInst u_part1] getBBox] xMax]) / $dbu}]
set east [expr {double([[[$block findInst u_part2] getBBox] xMin]) / $dbu}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" $west $east] \
  -pin_names [port_names {axi_* dbg_* enc_clk enc_rst_n}]

# test controls and the top's own chains on the west edge
set_io_pin_constraint -region left:* \
  -pin_names [port_names {scan_clk scan_en test_mode scan_in[16] scan_in[17] scan_out[16] scan_out[17]}]
