# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values, with M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The shift-mode hold buffers are kept from later repair by a do-not-touch
# mark, and global_connect skips marked cells: with the mark kept, their
# supply pins were left on no net (run r17). The mark is taken off before
# the final connection, since no repair follows.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "layer_rc: $released cells released for global_connect"
