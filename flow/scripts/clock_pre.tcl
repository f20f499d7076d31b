# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and M5, so the builder takes M5's values.
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers, which moves hold onto every write pin. Their clock pins are
# taken off here and joined to the register tree afterwards. At the top, the
# partitions' clock pins get a trunk of their own for the same reason.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk enc_clk hart_clk}} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_pre: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# Each test clock mux stands at its functional clock port, on SLVT cells, so
# that the port sees one gate and the root of the tree starts at the edge.
# The tree builder then moves a mux that drives a tree of its own, the
# encoder clock's at the top, to the middle of its sinks; the top's trunk
# puts a buffer at that port.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *clock_mux* [$inst getName]] || ![regexp {^(INV|AO22)\w+_ASAP7_75t_R$} $master]} {
    continue
  }
  $inst swapMaster [$db findMaster [regsub {_R$} $master _SL]]
  set mux [$block findInst [regsub {u_select$} [$inst getName] u_mux]]
  set port_net [[$mux findITerm A1] getNet]
  set bterms [$port_net getBTerms]
  if {![llength $bterms]} {
    continue
  }
  set box [[lindex $bterms 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "clock_pre: [$inst getName] at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"
}
