# Hold repair buffers of a database by the kind of path they delay, run through the flow's 'make run'

if {![info exists ::env(HTV_HOLD_ODB)]} {
  error "HTV_HOLD_ODB names no database"
}
read_db $::env(HTV_HOLD_ODB)
set block [ord::get_db_block]

# The hold repair names its buffers holdN. Inside a kept module the name carries the module's path
# (g_tree[0].u_tree_lane/hold16319), so only the last part of the name is matched.
set hold_pattern {(^|/)hold[0-9]+$}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [master_name $inst]]
}

proc is_stop {inst} {
  return [expr {[is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [master_name $inst]]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Endpoints behind a net: register and macro inputs, clock gate enables and output ports
proc endpoints {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] eq "CLOCK"} {
      error "[$net getName] is a clock net on a data path"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port:[$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        lappend found [pin_name $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Startpoints ahead of a net: register and macro outputs and input ports, through buffers and at
# most a few levels of logic. A read mux is two or three levels deep.
proc startpoints {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_stop $inst]} {
      lappend found [pin_name $iterm]
      continue
    }
    set next_depth [expr {[is_buffer $inst] ? $depth : $depth - 1}]
    if {$next_depth < 0} {
      lappend found "logic"
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[startpoints [$input getNet] $next_depth]
      }
    }
  }
  return $found
}

# path kinds
set sha_state {^[^/]*/u_core/(schedule|a|b|c|d|e|f|g|chain_high|chain_low)\\?\[[0-9]+\\?\]\$[^/]*/D$}
set bank_read {^u_page_cache\.g_bank\\?\[[0-9]+\\?\]\.u_cache_bank\.u_ram/}
set clock_ports {^port:(clk|ring_clk)$}
set classes {"SHA schedule and state shifts" "scan hops" "bank reads" "port paths" "other"}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set unclassified {}
set total 0

foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  incr total
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input in {"" NULL} || $output in {"" NULL}} {
    lappend unclassified "[$inst getName] (unconnected)"
    continue
  }
  set ends [lsort -unique [endpoints $output]]
  set starts [lsort -unique [startpoints $input 3]]
  if {![llength $ends] || ![llength $starts]} {
    lappend unclassified "[$inst getName] (no endpoint or no driver)"
    continue
  }
  if {[lsearch -regexp $starts $clock_ports] >= 0} {
    lappend unclassified "[$inst getName] (driven from a clock port)"
    continue
  }

  # Scan hops end on SI pins or at a scan output. A buffer shared with a functional load is
  # counted with the functional path.
  set scan 1
  foreach end $ends {
    if {![regexp {/SI$} $end] && ![string match port:scan_out* $end]} {
      set scan 0
    }
  }
  if {$scan || [lsearch -glob $starts port:scan_in*] >= 0} {
    set class "scan hops"
  } elseif {[lsearch -glob $starts port:*] >= 0 || [lsearch -glob $ends port:*] >= 0} {
    set class "port paths"
  } elseif {[lsearch -regexp $starts $bank_read] >= 0} {
    set class "bank reads"
  } elseif {[llength [lsearch -all -regexp -not $ends $sha_state]] == 0} {
    set class "SHA schedule and state shifts"
  } else {
    set class "other"
  }
  dict incr counts $class
}

# report
puts "Hold buffers in [file tail $::env(HTV_HOLD_ODB)]: $total"
dict for {class count} $counts {
  puts [format "  %-32s %6d" $class $count]
}
if {$total == 0} {
  error "no hold buffer (instance named holdN) in $::env(HTV_HOLD_ODB)"
}
if {[llength $unclassified]} {
  foreach name [lrange $unclassified 0 19] {
    puts "unclassified: $name"
  }
  error "[llength $unclassified] hold buffers could not be classified"
}
