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
