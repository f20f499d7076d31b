namespace eval trace {
  proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
  }

  proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        return $iterm
      }
    }
    return ""
  }

  proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend found $iterm
      }
    }
    return $found
  }

  # The clock port that reaches a clock pin, through buffers, clock gates and
  # the functional side of the test clock muxes.
  proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set out [driver $net]
      if {$out eq ""} {
        return ""
      }
      set inst [$out getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[string match AO22* $master]} {
        set net [[$inst findITerm A1] getNet]
      } elseif {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return ""
      }
    }
    return ""
  }

  # The register or input port behind a data pin, through buffers and inverters.
  proc source {iterm} {
    return [net_source [$iterm getNet]]
  }

  proc net_source {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
      set out [driver $net]
      if {$out eq ""} {
        return ""
      }
      set inst [$out getInst]
      if {[is_register $inst]} {
        return $inst
      }
      if {![is_buffer $inst]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # The one register whose D pin a register's output alone reaches, through
  # buffers and inverters, or "" when it reaches anything else. Scan inputs
  # are not counted.
  proc sole_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        return ""
      }
      set sinks {}
      foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} {
        return ""
      }
      set inst [[lindex $sinks 0] getInst]
      if {[is_register $inst] && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
        return $inst
      }
      if {![is_buffer $inst]} {
        return ""
      }
      set net [[$inst findITerm Y] getNet]
    }
    return ""
  }

  # For the first stage of a synchronizer, a register whose data comes from
  # another clock or from a port, its second stage; otherwise "".
  proc second_stage {flop} {
    set from [source [$flop findITerm D]]
    if {$from eq ""} {
      return ""
    }
    if {![string match *dbBTerm* $from]} {
      set clock [clock_port [$flop findITerm CLK]]
      if {[clock_port [$from findITerm CLK]] eq $clock} {
        return ""
      }
    }
    return [sole_successor $flop]
  }
}
