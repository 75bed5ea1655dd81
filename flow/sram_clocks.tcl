# SRAM clock pins on the register tree, about 100 ps ahead of the registers
#
# Each macro gets a clock buffer of its own beside its pins, fed from the tree net whose arrival,
# with the buffer's delay, comes nearest 100 ps before the registers' mean. The skew then covers
# the macros' 50 ps input hold without hold buffers, and the bank read gains the same time.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# SRAM clock pins that pre_cts.tcl took off, found again when this runs on a snapshot
if {![info exists ::htv_macro_clocks]} {
  set ::htv_macro_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq "NULL"} {
          lappend ::htv_macro_clocks [list $iterm clk]
        }
      }
    }
  }
}

proc htv_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrival of the rising clock edge at a pin at the slow corner, midway between early and late, in ps
proc htv_arrival {iterm} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[htv_sta_pin $iterm] vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock slow]} {
      return [sta::time_sta_ui [dict get $times $clock slow]]
    }
  }
  return ""
}

# Nets of the tree below a net, through buffers and inverters but not through clock gates
proc htv_tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[htv_tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - 100.0}]
puts "Registers of clk at [format %.1f $register_mean] ps (slow, mean), SRAM clock pins aimed at [format %.1f $target] ps"

# one buffer for each macro, on the pins it clocks
set macros [dict create]
foreach entry $::htv_macro_clocks {
  lassign $entry iterm root_name
  dict lappend macros [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $root_name
}

# tree nets with their driver's arrival and pin positions
set tree [dict create]
foreach root_name [lsort -unique [dict values $roots]] {
  set nets {}
  foreach net [htv_tree_nets [$block findNet $root_name]] {
    set points {}
    set arrival ""
    foreach member [$net getITerms] {
      lassign [$member getAvgXY] ok x y
      lappend points [list $x $y]
      if {[$member isOutputSignal]} {
        set arrival [htv_arrival $member]
      }
    }
    if {$arrival ne ""} {
      lappend nets [list $net $arrival $points]
    }
  }
  dict set tree $root_name $nets
}

# The best feed for a buffer at a pin: arrival error plus 1 ps for every 5 um of input wire
proc htv_feed {candidates pin_x pin_y wanted dbu} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance 1e9
    foreach point $points {
      set distance [expr {min($distance, (abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)) / double($dbu))}]
    }
    set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# First pass: the buffer and its wires are taken as 35 ps.
set buffers [dict create]
set index 0
dict for {name pins} $macros {
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set output [odb::dbNet_create $block "sram_clk_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin connect $output
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set feed [htv_feed [dict get $tree [dict get $roots $name]] $pin_x $pin_y [expr {$target - 35.0}] $dbu]
  [$buffer findITerm A] connect $feed
  dict set buffers $name [list $buffer 35.0]
  incr index
}

# the buffers go on legal sites beside the macros before the wires are estimated
detailed_placement
estimate_parasitics -placement

# Further passes: a macro more than 20 ps off moves to a feed chosen with its own measured delay.
# A new feed has its own input wire, so the delay changes with it, and each macro ends on the best
# feed that any pass found.
set best [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name entry} $buffers {
    lassign $entry buffer assumed
    set input [$buffer findITerm A]
    set error [expr {abs([htv_arrival [lindex [dict get $macros $name] 0]] - $target)}]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
      dict set best $name [list [$input getNet] $error]
    }
  }
  if {$pass == 3} {
    break
  }
  dict for {name entry} $buffers {
    lassign $entry buffer assumed
    set arrival [htv_arrival [lindex [dict get $macros $name] 0]]
    if {abs($arrival - $target) <= 20.0} {
      continue
    }
    set input [$buffer findITerm A]
    set candidates [dict get $tree [dict get $roots $name]]
    set delay [expr {$arrival - [lindex [lsearch -inline -index 0 $candidates [$input getNet]] 1]}]
    lassign [$input getAvgXY] ok x y
    $input disconnect
    $input connect [htv_feed $candidates $x $y [expr {$target - $delay}] $dbu]
  }
  estimate_parasitics -placement
}
dict for {name entry} $buffers {
  set input [[lindex $entry 0] findITerm A]
  set feed [lindex [dict get $best $name] 0]
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
  }
}
estimate_parasitics -placement

dict for {name pins} $macros {
  set arrival [htv_arrival [lindex $pins 0]]
  set buffer [lindex [dict get $buffers $name] 0]
  puts [format "SRAM clock of %s on %s at %.1f ps, %.1f ps ahead of the registers" $name \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
}
