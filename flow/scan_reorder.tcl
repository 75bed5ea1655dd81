# Scan chains reordered by clock leaf, once the tree is built
#
# Each chain keeps its flops and ports, but consecutive flops now share a leaf buffer wherever
# they can. A shift hop between two leaves carries their skew into its hold check, and the
# location order of scan_stitch.tcl crossed leaves at almost every hop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets kept for the B0 ECO (arbiter_nets.tcl) refuse any change of their pins, and a flop's
# SI can sit on one. A scan pin is no resizer change, so they are opened here and kept again at
# the end.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}

# Next scan flop or scan output behind a net, through buffers
proc htv_chain_next {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set next [htv_chain_next [[[$iterm getInst] findITerm Y] getNet]]
      if {$next ne {}} {
        return $next
      }
    }
  }
  return {}
}

source $::env(HTV_FLOW_DIR)/scan_order.tcl

set chain_file [open $::env(RESULTS_DIR)/linnet_htv.scan_chains w]
puts $chain_file "# Scan chains of linnet_htv, written by flow/scan_reorder.tcl: chain, clock, length, then the flops from scan_in to scan_out"

for {set chain 0} {$chain < 16} {incr chain} {
  # the chain as it stands
  set head_net ""
  set members {}
  set next [htv_chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[lindex $next 0] eq "flop"} {
    set flop [lindex $next 1]
    if {$head_net eq ""} {
      set head_net [[lindex $next 2] getNet]
    }
    lappend members $flop
    set tail_net [[$flop findITerm QN] getNet]
    set next [htv_chain_next $tail_net]
  }
  if {[lindex $next 0] ne "port"} {
    error "scan chain $chain does not reach scan_out\[$chain\]"
  }

  # leaves in band order of their centres, flops in band order within each leaf
  set leaves [dict create]
  foreach flop $members {
    lassign [$flop getLocation] x y
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $x $y $flop]
  }
  set centres {}
  dict for {leaf entries} $leaves {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    set count [llength $entries]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set order {}
  foreach leaf [htv_band_order $centres [expr {round(21.6 * $dbu)}]] {
    lappend order {*}[htv_band_order [dict get $leaves $leaf] [expr {round(5.4 * $dbu)}]]
  }
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # The scan output moves to the new tail, through a buffer of its own. Its QN net also feeds
  # functional logic, and the port must not hang on that net.
  set new_tail [lindex $order end]
  set output [[$new_tail findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "scan_[$new_tail getName]_qn"]
    [$new_tail findITerm QN] connect $output
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$port_buffer ne "NULL"} {
    # the port's own buffer from stitching only moves its input
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $output
  } else {
    set old_net [$port getNet]
    $port disconnect
    # The old net may keep functional loads. It must give up the port's name, or the written
    # netlist would have a wire and a port bit of one name.
    if {$old_net ne "NULL" && [$old_net getName] eq [$port getName]} {
      $old_net rename "scan_tail_$chain"
    }
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $output
    [$port_buffer findITerm Y] connect $port_net
  }
  $port_buffer setLocation {*}[$new_tail getLocation]
  $port_buffer setPlacementStatus PLACED

  # restitch
  set previous $head_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  set names {}
  foreach flop $order {
    lappend names [$flop getName]
  }
  set clock [expr {$chain < 14 ? "clk" : "ring_clk"}]
  puts $chain_file "$chain $clock [llength $order] [join $names { }]"
  puts "Scan chain $chain reordered: [llength $order] flops on [dict size $leaves] clock leaves"
}
close $chain_file

# buffers left driving nothing once their flops moved away
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

foreach net $kept_nets {
  $net setDoNotTouch 1
}
