set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "no flat session for mode $mode at corner $corner"
}
if {[info exists ::env(TE_ABSTRACT)]} {
  error "TE_ABSTRACT is set, and the constraints would leave out their drivers and derates"
}
set draft [expr {[info exists ::env(FLAT_DRAFT)] && $::env(FLAT_DRAFT) eq "1"}]
set work $::env(FLAT_WORK)
file mkdir $work/liberty

source [file join [file dirname [info script]] verdict.tcl]

# inputs
set inputs [list top_netlist $::env(FLAT_TOP_NETLIST) part_netlist $::env(FLAT_PART_NETLIST) \
  top_sdc constraints/te_top_$mode.sdc part_exceptions $::env(FLAT_EXCEPTIONS)]
if {!$draft} {
  lappend inputs top_spef $::env(FLAT_TOP_SPEF) part_spef $::env(FLAT_PART_SPEF)
}
set libraries $::env(FLAT_LIBS)
foreach library $libraries {
  lappend inputs liberty $library
}
foreach {role path} $inputs {
  if {![file isfile $path]} {
    error "$role $path does not exist"
  }
  puts [format "input %-16s %s (%s, %d bytes)" $role $path \
    [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}] [file size $path]]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  if {[lsearch -glob $libraries */$macro.lib] < 0} {
    error "no Liberty for $macro among FLAT_LIBS"
  }
}
foreach library [lsearch -all -inline -glob $libraries */asap7sc7p5t_*] {
  if {![string match *_${corner}_* [file tail $library]]} {
    error "$library is not of corner $corner"
  }
}
puts "flat session: mode $mode, corner $corner"
if {$draft} {
  puts "DRAFT  no parasitics are read or estimated, so no figure of this session is a sign-off figure"
}

# liberty
# The timing group from an output port (1212) is the kit's own and harmless.
# The hart clocks and enc_clk have no common period (1010), and every path
# between them is bounded by the partitions' crossing exceptions.
suppress_msg 1212 1010
source [file join [file dirname [info script]] liberty.tcl]
read_liberty_files $libraries $work

if {[llength [get_lib_cells -quiet */te_part]]} {
  error "a Liberty view of te_part is loaded, and the partition must be linked from its netlist"
}

# netlists
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design te_top
set partitions {}
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "te_part"} {
    error "the top has no te_part instance $instance"
  }
  lappend partitions $instance
}
puts "linked [sta::network_leaf_instance_count] leaf instances, partitions $partitions"

# parasitics
proc read_parasitics {} {
  foreach {path instance} [list $::env(FLAT_TOP_SPEF) "" \
    $::env(FLAT_PART_SPEF) u_part0 $::env(FLAT_PART_SPEF) u_part1 \
    $::env(FLAT_PART_SPEF) u_part2 $::env(FLAT_PART_SPEF) u_part3] {
    set stream [open $path]
    set divider /
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $stream
    sta::set_path_divider $divider
    if {$instance eq ""} {
      read_spef $path
    } else {
      read_spef -path $instance $path
    }
    sta::set_path_divider /
  }
}
# The parasitics are read ahead of the constraints too, so that the port
# budgets count from the mean arrival of the extracted tree.
if {!$draft} {
  read_parasitics
}

# constraints
# The top's SDC measures its port budgets from the propagated tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
  source constraints/te_top_$mode.sdc

  # Each partition's resets and crossings are its own exceptions. Its port
  # budgets, drivers and derates are left out, because its ports are
  # internal nets here and the top's derates cover the whole netlist.
  foreach instance $partitions {
    current_instance $instance
    source $::env(FLAT_EXCEPTIONS)
    current_instance
  }
} result options]
set messages [sta::redirect_string_end]
if {$failed} {
  puts -nonewline $messages
  return -options $options $result
}

# The top bounds the reset paths at the partitions' reset pins, which are no
# endpoints in the flat netlist. The partitions' own bounds replace them.
set unmatched {}
foreach line [split $messages \n] {
  if {[string match Warning* $line]
    && ![regexp {'u_part[0-3]/(enc|hart)_rst_n' is not a valid endpoint} $line]} {
    lappend unmatched $line
  }
}
foreach line $unmatched {
  puts $line
}
verdict [expr {![llength $unmatched]}] "constraints apply to the flat netlist ([llength $unmatched] other warnings)"

# The register files have a typical view only, so their own arcs take 10%
# as in the partition's constraints.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "extra constraints $::env(FLAT_EXTRA_SDC)"
  source $::env(FLAT_EXTRA_SDC)
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set by the SDC reaches a net's reduced model only when its
# parasitics are read again.
if {!$draft} {
  read_parasitics
}

# annotation
if {!$draft} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable annotation report: $annotation"
  }
  # A driver whose output has no load, such as a clock tree's dummy load
  # cell, carries no parasitics and times nothing, so it is counted apart.
  set unloaded 0
  if {$unannotated || $partial} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [split [sta::redirect_string_end] \n]
    set section ""
    set shown 0
    foreach line $listing {
      if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section ne "unannotated"} {
        continue
      }
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
      set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : ""}]
      if {[llength $pin] && ![llength $loads]} {
        incr unloaded
        incr unannotated -1
      } elseif {$shown < 20} {
        puts "unannotated driver $name"
        incr shown
      }
    }
  }
  verdict [expr {!$unannotated && !$partial}] \
    "parasitics: $unannotated drivers unannotated, $partial partially annotated ($unloaded drivers without a load left out)"
}
