# scan clock to the test clock muxes
# The flow's constraints time function only, so scan_clk is a plain net to
# the placer's repair, which buffered it with slow cells through the south
# strip and on to the encoder clock's mux: 320 ps at FF before the tree
# (run r16). Sign-off times the shift mode's ports against a register at the
# mean arrival without crediting the path that both share, so 5% of that
# latency each way came off the inputs' hold. The placer's buffers are taken
# out, the port buffer becomes a strong one at the port, and each mux gets a
# branch of its own from it, with a repeater every 70 um.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_clk] getNet]
set port_buffer [[lindex [trace::loads $port_net] 0] getInst]
if {[llength [trace::loads $port_net]] != 1 || ![trace::is_buffer $port_buffer]} {
  error "scan_clock: scan_clk has no port buffer of its own"
}
set buffers {}
set pending [list [[$port_buffer findITerm Y] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [trace::loads $net] {
    set inst [$iterm getInst]
    if {[trace::is_buffer $inst]} {
      lappend buffers [$inst getName]
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set loads [trace::loads [[$port_buffer findITerm Y] getNet]]
puts "scan_clock: [llength $buffers] buffers taken out, [llength $loads] muxes"

set box [[$block findBTerm scan_clk] getBBox]
set core [$block getCoreArea]
$port_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
$port_buffer setLocation [expr {max([$core xMin], [$box xMin])}] [expr {([$box yMin] + [$box yMax]) / 2}]
estimate_parasitics -placement
foreach load $loads {
  set branch [buffer_loads BUFx12f_ASAP7_75t_SL [[$load getNet] getName] [list $load] [inst_centre [$load getInst]]]
  split_segment [$branch findITerm A]
}
estimate_parasitics -placement
