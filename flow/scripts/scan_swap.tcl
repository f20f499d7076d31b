# OpenROAD's scan_replace crashes on asap7, so each DFFHQN is replaced here by
# the SDFH of the same drive, which has the same D, CLK and QN pins. The
# asynchronous-reset flops of the reset synchronizers are left as they are.
# This runs on the synthesized database before the floorplan reads the
# constraints, because the timer drops exceptions on replaced instances.
read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx([123])_} $master_name {SDFHx\1_} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no master $scan_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename "${name}_replaced"
  set flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
write_db $::env(RESULTS_DIR)/1_synth.odb
