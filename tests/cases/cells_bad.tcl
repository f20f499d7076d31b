# Two faults on a copy in memory, each past its limit: cells are swapped to
# their SLVT twins until 40% of the cells are SLVT, and cells are renamed as
# repair_timing names its hold buffers, buffers first, until they hold 12% of
# the standard-cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set logic {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend logic $inst
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# slvt
set slvt 0
foreach inst $logic {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
foreach inst $logic {
  if {$slvt >= 0.4 * [llength $logic]} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

# hold buffers
set ordered {}
foreach inst $logic {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend ordered $inst
  }
}
foreach inst $logic {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    lappend ordered $inst
  }
}
set renamed 0.0
set index 9000000
foreach inst $ordered {
  if {$renamed >= 0.12 * $area} {
    break
  }
  if {[regexp {^hold\d+$} [$inst getName]] || ![$inst rename hold[incr index]]} {
    continue
  }
  set master [$inst getMaster]
  set renamed [expr {$renamed + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
