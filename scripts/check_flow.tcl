source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] verdict.tcl]

# constraints that match nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $messages]
verdict [expr {!$unmatched}] "the flow's constraints name only existing objects ($unmatched warnings)"

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
puts $report
verdict [expr {$report eq ""}] "no unconstrained endpoint and no unclocked register"

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  verdict [expr {[$inst isFixed] && $inside && $on_grid && ![llength $overlaps]}] \
    "macro [$inst getName] fixed, inside the core, on the grid[expr {[llength $overlaps] ? ", overlaps $overlaps" : ""}]"
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $loose]}] "every supply pin on its supply net[expr {[llength $loose] ? ", not [lrange $loose 0 3]" : ""}]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} result]}]
  verdict $ok "$net grid connects every instance"
}

puts "$failures failed"
if {$failures} {
  exit 1
}
