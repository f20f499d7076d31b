# lockup latches on the hart chains
# Chain 0 of each partition runs on its hart clock, whose last flop is
# clocked about 0.4 ns ahead of the top's registers and missed hold at its
# scan_out port in shift mode by 135 ps (run r12). A latch that is open while
# the hart clock is low passes the chain's last bit half a cycle later, so
# the port holds it across the next rising edge. The latch stands at the
# partition's scan_out pin and takes its clock from the partition's own
# hart_clk net.
set db [ord::get_db]
set block [ord::get_db_block]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "te_part"} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set name [$inst getName]
  set chain_out [$inst findITerm {scan_out[0]}]
  set clock [[$inst findITerm hart_clk] getNet]
  set net [$chain_out getNet]
  if {$chain_out eq "NULL" || $net eq "NULL" || $clock eq "NULL"} {
    error "lockup: $name has no connected scan_out\[0\] or hart_clk"
  }

  set latch [odb::dbInst_create $block $latch_master ${name}_scan_lockup]
  set chain_net [odb::dbNet_create $block ${name}_scan_lockup_d]
  $chain_out disconnect
  $chain_out connect $chain_net
  [$latch findITerm D] connect $chain_net
  [$latch findITerm Q] connect $net
  [$latch findITerm CLK] connect $clock

  set box [$chain_out getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$latch_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], [$box yMin] - 2 * [$latch_master getHeight])}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts "lockup: [$latch getName] on [$clock getName]"
}
global_connect
