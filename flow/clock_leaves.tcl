# Leaf and upper nets of the clock trees

proc htv_tree_buffer {inst} {
  if {![regexp {^(BUF|CLKBUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  return [expr {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1}]
}

# A sink is a register or macro clock pin. Clock gates are nodes of the tree, not sinks.
proc htv_clock_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  return [expr {![regexp {^(BUF|CLKBUF|INV|CKINV|ICG)} $master] && ![string match clkload* [$inst getName]]}]
}

# The clock gate or port at the top of a net's buffer chain
proc htv_clock_domain {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![htv_tree_buffer $driver]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock nets that drive a tree buffer, with their sinks
proc htv_upper_sinks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [htv_tree_buffer [$iterm getInst]]} {
        incr buffers
      } elseif {[htv_clock_sink $iterm]} {
        lappend sinks $iterm
      }
    }
    if {$buffers > 0} {
      foreach sink $sinks {
        lappend found [list $sink $net]
      }
    }
  }
  return $found
}

# Leaf nets by domain: net, sink count, the domain's largest count, and the driver's location
proc htv_leaf_nets {} {
  set leaves [dict create]
  set largest [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![htv_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set count 0
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [htv_tree_buffer [$iterm getInst]]} {
        set upper 1
        break
      }
      if {[htv_clock_sink $iterm]} {
        incr count
      }
    }
    if {$upper || $count == 0} {
      continue
    }
    set domain [htv_clock_domain $net]
    lassign [$inst getLocation] x y
    dict lappend leaves $domain [list $net $count $x $y]
    if {![dict exists $largest $domain] || $count > [dict get $largest $domain]} {
      dict set largest $domain $count
    }
  }
  set result [dict create]
  dict for {domain entries} $leaves {
    foreach entry $entries {
      lassign $entry net count x y
      dict lappend result $domain [list $net $count [dict get $largest $domain] $x $y]
    }
  }
  return $result
}

# The stage fails on any sink left on an upper net, because such a pin sees the long branch wire
# and its slew (234 ps at TT on a fill engine register in run keep-route).
proc htv_check_leaves {} {
  set upper [htv_upper_sinks]
  foreach entry $upper {
    lassign $entry iterm net
    puts "Clock sink on an upper tree net: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
  }
  if {[llength $upper] > 0} {
    error "[llength $upper] clock sinks hang on upper tree nets"
  }
  puts "Every clock sink is on a leaf net"
}

# Port registers: every register that a data port reaches through logic, or that reaches one. The
# test ports are held constant in the functional mode and the clocks are no data. The argument is a
# dict whose keys are the database instances of the registers.
proc htv_port_registers {registers} {
  set block [ord::get_db_block]
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk scan_en test_mode} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create $net 1]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$inward == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $registers $inst]} {
            dict set port_registers [$inst getName] 1
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {$inward != [$other isOutputSignal] || [$other getNet] eq "NULL"} {
              continue
            }
            set other_net [$other getNet]
            if {[$other_net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen $other_net]} {
              continue
            }
            dict set seen $other_net 1
            lappend next $other_net
          }
        }
      }
      set nets $next
    }
  }
  return $port_registers
}
