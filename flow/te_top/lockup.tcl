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
set delay_masters [list [$db findMaster HB4xp67_ASAP7_75t_R] [$db findMaster HB1xp67_ASAP7_75t_R]]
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
  set placed {}
  set chain_net [odb::dbNet_create $block ${name}_scan_lockup_d]
  $chain_out disconnect
  $chain_out connect $chain_net
  [$latch findITerm D] connect $chain_net
  [$latch findITerm Q] connect $net
  # In shift mode the latch is a port register of scan_clk, and straight
  # off the hart clock's mux it was clocked 575 ps ahead of the top's
  # registers, against 500 ps allowed (run r16). In functional mode it is the
  # top's only register of its hart clock, so the retire ports' budgets count
  # from it too: three delay cells (297 ps at SS) left them 72 ps short (run
  # r17). Two cells, about 130 ps at SS, leave room on both sides.
  set previous $clock
  set stage 0
  foreach master $delay_masters {
    set delay [odb::dbInst_create $block $master ${name}_scan_lockup_delay_$stage]
    set delayed [odb::dbNet_create $block ${name}_scan_lockup_clock_$stage]
    [$delay findITerm A] connect $previous
    [$delay findITerm Y] connect $delayed
    lappend placed $delay
    set previous $delayed
    incr stage
  }
  [$latch findITerm CLK] connect $previous

  set box [$chain_out getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$latch_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], [$box yMin] - 2 * [$latch_master getHeight])}]
  foreach cell [list $latch {*}$placed] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "lockup: [$latch getName] on [$clock getName]"
}
global_connect
