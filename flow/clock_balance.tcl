# Clock tree balanced on global routes, between the tree stage and the global route stage
#
# The tree stage decides on placement wires, which do not see the clock nets' detours around the
# inner corner. In run clean-rebuild the register tree came out 27 ps later against the lane cores
# than the tree stage had estimated, and the port registers at the inner corner 60 ps later, so 182
# port registers missed the window after extraction. Global routes see those detours (14.6 ps rms
# against extraction, 25.2 on placement wires). This session routes the tree database globally as
# the global route stage will, takes out every delay buffer of the tree builder, hangs each clock
# gate where its family arrives with the ungated registers, and then gives leaves that are still
# too late or too early a branch buffer of their own, fed from an upper net of their own clock gate.
# Every sink stays on a leaf. It runs in a session of its own because the stage's repair refuses the
# parasitics after a clock net has changed under an incremental global route (EST-0104), and the
# stage then routes the balanced tree afresh.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(HTV_FLOW_DIR)/global_route.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

source /opt/signoff/sdc.tcl
source $::env(HTV_FLOW_DIR)/clock_leaves.tcl
source $::env(HTV_FLOW_DIR)/net_check.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/4_3_clock_balance.rpt w]
fconfigure $report -buffering line

# Leaves without port registers are held to a window of their own on their mean arrival, so that
# paths between families see little skew.
set leaf_window 20.0

# Window on the global routes. Sign-off's window is 5% of the period, 55.6 ps in the 900 MHz grade,
# which binds both grades of the one layout, and the rest of it covers the difference to extraction.
set window 33.0

# Delay of a single-pin stub wire on the clock layers, in ps per um at SS and FF
set stub_delay {slow 0.25 fast 0.15}

# Register clock latencies against the mean of clk, in ps: {instance {clock slow fast}}. The ring
# clock's window is a share of its 20 ns period and is far from binding.
proc htv_balance_offsets {} {
  estimate_parasitics -global_routing
  set offsets {}
  foreach clock {clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set values [list $clock]
      foreach corner {slow fast} {
        lappend values [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
      }
      dict set offsets [sta::sta_to_db_inst [$pin instance]] $values
    }
  }
  return $offsets
}

# Rising clock arrival at a pin, in ps: {slow fast}
proc htv_balance_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    return [list [expr {[dict get $times $clock slow] * 1e12}] [expr {[dict get $times $clock fast] * 1e12}]]
  }
  return ""
}

# Port registers outside the window and the worst offsets: {outside late early}
proc htv_balance_summary {offsets ports window} {
  set outside 0
  set late 0.0
  set early 0.0
  dict for {inst entry} $offsets {
    if {![dict exists $ports [$inst getName]]} {
      continue
    }
    lassign $entry clock slow fast
    set high [expr {max($slow, $fast)}]
    set low [expr {min($slow, $fast)}]
    if {$high > $window || $low < -$window} {
      incr outside
    }
    set late [expr {max($late, $high)}]
    set early [expr {min($early, $low)}]
  }
  return [list $outside $late $early]
}

# mean offset of the registers behind each clock gate, and of those on no gate
proc htv_balance_families {offsets} {
  set sums [dict create]
  dict for {inst entry} $offsets {
    set domain [htv_clock_domain [[$inst findITerm CLK] getNet]]
    dict lappend sums $domain [lindex $entry 1]
  }
  set lines {}
  dict for {domain values} $sums {
    if {[llength $values] >= 50} {
      lappend lines [format "%s: %d registers at %+.1f ps" $domain [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  return [join $lines "; "]
}

set offsets [htv_balance_offsets]
# Both clocks' registers bound the search for port registers, so that it never runs through the ring.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers $inst 1
  }
}
set ports [htv_port_registers $registers]
set before [htv_balance_summary $offsets $ports $window]
set counted 0
dict for {inst entry} $offsets {
  if {[dict exists $ports [$inst getName]]} {
    incr counted
  }
}
puts $report "Port registers of clk: $counted; outside +-$window ps on the global routes: [lindex $before 0],\
  latest [format %+.1f [lindex $before 1]] ps, earliest [format %+.1f [lindex $before 2]] ps"
puts $report "Families at SS: [htv_balance_families $offsets]"

# Delay buffers out
# The tree builder evens the gated families against the ungated registers with delay buffers ahead
# of the ungated branches, so their delay adds to the insertion of most of the tree, and OCV charges
# it on every path between families. Every one goes, and the gated families are brought to the
# ungated registers instead by where their gates hang (below).
set chosen {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
    lappend chosen $inst
  }
}

# removal: the buffer's loads move to its input net
set removed [llength $chosen]
global_route -start_incremental
foreach inst $chosen {
  set input_net [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
global_route -end_incremental
if {$removed} {
  set offsets [htv_balance_offsets]
}
set after_buffers [htv_balance_summary $offsets $ports $window]
puts $report "After $removed delay buffers out: outside [lindex $after_buffers 0], latest\
  [format %+.1f [lindex $after_buffers 1]] ps, earliest [format %+.1f [lindex $after_buffers 2]] ps"
puts $report "Families at SS: [htv_balance_families $offsets]"

# taps of the upper nets: {net {domain {{x y slow fast} ...}}}
proc htv_balance_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![htv_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set upper 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [htv_tree_buffer [$iterm getInst]]} {
        set upper 1
      }
    }
    if {!$upper} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        continue
      }
      set arrival [htv_balance_arrival $iterm]
      if {$arrival eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $x $y {*}$arrival]
    }
    dict set taps $net [list [htv_clock_domain $net] $points]
  }
  return $taps
}

# The tap of an upper net in the domain, other than the net left out, within reach of the point
# (x, y) whose arrival at SS with the stub wire to the point comes nearest the target:
# {net error microns predicted}, or empty
proc htv_balance_best_tap {taps domain left_out point_x point_y target {span 0}} {
  global reach dbu stub_delay gone_nets taken_nets
  set best ""
  dict for {net entry} $taps {
    lassign $entry net_domain points
    if {$net_domain ne $domain || $net eq $left_out} {
      continue
    }
    if {[dict exists $gone_nets $net]} {
      continue
    }
    if {$span > 0} {
      if {[dict exists $taken_nets $net]} {
        continue
      }
      lassign [htv_balance_net_box $net] x0 y0 x1 y1
      set old_span [expr {($x1 - $x0) + ($y1 - $y0)}]
      set new_span [expr {(max($x1, $point_x) - min($x0, $point_x)) + (max($y1, $point_y) - min($y0, $point_y))}]
      if {$new_span > max($span, $old_span)} {
        continue
      }
    }
    foreach point $points {
      lassign $point x y slow fast
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$distance > $reach} {
        continue
      }
      set microns [expr {$distance / $dbu}]
      set predicted [expr {$slow + [dict get $stub_delay slow] * $microns}]
      set error [expr {abs($predicted - $target)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $net $error $microns $predicted]
      }
    }
  }
  return $best
}

# Box of a net's pins in database units: {x0 y0 x1 y1}
proc htv_balance_net_box {net} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  list $x0 $y0 $x1 $y1
}

# Nets taken out in the present round of port leaves, which no later move of the round may use (in
# run quiescent-a0 a group went to a net taken out earlier in its round, and the database kept a pin
# on a net that no longer listed it), and the upper nets that took a new pin in the round
set gone_nets [dict create]
set taken_nets [dict create]

# Clock gates to the ungated registers
# A gated family arrives later than the ungated registers by its gate and the levels below it. Its
# gate's clock pin moves to the tap of an upper net of the same parent that is earlier by the
# family's offset, with the stub wire to the gate counted, so the family shifts as a whole. Gates
# behind no other gate go first, and gates behind another gate follow on the new routes.
set gate_window 8.0
set reach [expr {100.0 * $dbu}]

# mean slow offset of the registers behind each gate, and of the ungated ones: {domain mean count}
proc htv_balance_gate_means {offsets} {
  set sums [dict create]
  dict for {inst entry} $offsets {
    dict lappend sums [htv_clock_domain [[$inst findITerm CLK] getNet]] [lindex $entry 1]
  }
  return [dict map {domain values} $sums {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]
  }]
}

# Family skew on the paths between families
# The worst paths at 1111 ps run between families: from the lane cores' final compare into the
# verdict queue and the miss tracker. A family behind an outer gate moves with its gate, so its gate
# can also take it earlier or later than the ungated registers, which the paths inside it do not
# see. Each such family is shifted so that the worst setup slack of its paths out to other families
# and of the paths in from them come out equal, by at most 40 ps, where the worse of the two is under
# 60 ps. Families behind a nested gate follow their outer gate.
set shift_limit 40.0
set shift_floor 60.0

proc htv_balance_root {domain} {
  set block [ord::get_db_block]
  while {1} {
    set gate [$block findInst $domain]
    if {$gate eq "NULL"} {
      return $domain
    }
    set parent [htv_clock_domain [[$gate findITerm CLK] getNet]]
    if {$parent eq "clk"} {
      return $domain
    }
    set domain $parent
  }
}

proc htv_balance_worst_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -corner slow]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set shifts [dict create]
set family_means [htv_balance_gate_means $offsets]
set ungated_mean [lindex [dict get $family_means clk] 0]
lassign [::clock_arrival::measure clk] name pins means
set by_root [dict create]
dict for {pin corners} $pins {
  set inst [$pin instance]
  dict lappend by_root [htv_balance_root [htv_clock_domain [[[sta::sta_to_db_inst $inst] findITerm CLK] getNet]]] $inst
}
dict for {root members} $by_root {
  if {$root eq "clk" || [llength $members] < 20} {
    continue
  }
  set others {}
  dict for {other insts} $by_root {
    if {$other ne $root} {
      lappend others {*}$insts
    }
  }
  set out [htv_balance_worst_slack $members $others]
  set in [htv_balance_worst_slack $others $members]
  if {min($out, $in) >= $shift_floor} {
    continue
  }
  # the slacks are read where the family is now, and the shift counts from the ungated registers
  set now [expr {[dict exists $family_means $root] ? [lindex [dict get $family_means $root] 0] - $ungated_mean : 0.0}]
  set shift [expr {max(-$shift_limit, min($shift_limit, $now + ($out - $in) / 2.0))}]
  dict set shifts $root $shift
  puts $report [format "%s: %d registers at %+.1f ps, worst slack out %.1f ps and in %.1f ps, shifted to %+.1f ps" \
    $root [llength $members] $now $out $in $shift]
}

# Port registers in shifted families
# The port window counts from the mean of all clk registers, and the lane cores' shifts take that
# mean below the ungated registers. A family with port registers is therefore held within the
# window, less a margin for its leaves, of the mean that the shifts give. In the first routed trial
# at 1111 ps, the pending counters' family (54 registers on one leaf, one of them a port register)
# went +40 ps and had no tap to bring that register back, which left it 69.2 ps from the mean.
set port_margin 10.0
set port_counts [dict create]
set register_count 0
dict for {root members} $by_root {
  incr register_count [llength $members]
  set count 0
  foreach inst $members {
    if {[dict exists $ports [[sta::sta_to_db_inst $inst] getName]]} {
      incr count
    }
  }
  dict set port_counts $root $count
}
for {set iteration 0} {$iteration < 3} {incr iteration} {
  set weighted 0.0
  dict for {root shift} $shifts {
    set weighted [expr {$weighted + $shift * [llength [dict get $by_root $root]]}]
  }
  set shifted_mean [expr {$weighted / $register_count}]
  set low [expr {$shifted_mean - ($window - $port_margin)}]
  set high [expr {$shifted_mean + ($window - $port_margin)}]
  dict for {root shift} $shifts {
    if {[dict get $port_counts $root] && ($shift < $low || $shift > $high)} {
      dict set shifts $root [expr {max($low, min($high, $shift))}]
    }
  }
}
dict for {root shift} $shifts {
  puts $report [format "%s: %d port registers, shift %+.1f ps against a mean %+.1f ps from the ungated registers" \
    $root [dict get $port_counts $root] $shift $shifted_mean]
}

foreach pass {outer inner} {
  set means [htv_balance_gate_means $offsets]
  if {![dict exists $means clk]} {
    error "no ungated register on clk"
  }
  set ungated [lindex [dict get $means clk] 0]
  set taps [htv_balance_taps]
  set moves {}
  dict for {domain entry} $means {
    lassign $entry mean count
    set gate [$block findInst $domain]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || $count < 20} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set parent [htv_clock_domain [$clock_pin getNet]]
    if {($pass eq "outer") != ($parent eq "clk")} {
      continue
    }
    set root [htv_balance_root $domain]
    set shift [expr {[dict exists $shifts $root] ? [dict get $shifts $root] : 0.0}]
    set offset [expr {$mean - $ungated - $shift}]
    if {abs($offset) <= $gate_window} {
      continue
    }
    set arrival [htv_balance_arrival $clock_pin]
    if {$arrival eq ""} {
      continue
    }
    set target [expr {[lindex $arrival 0] - $offset}]
    lassign [$clock_pin getAvgXY] ok gate_x gate_y
    set best [htv_balance_best_tap $taps $parent [$clock_pin getNet] $gate_x $gate_y $target]
    if {$best eq "" || [lindex $best 1] > abs($offset) - 5.0} {
      puts $report [format "%s: %d registers at %+.1f ps against the ungated ones, no better tap" $domain $count $offset]
      continue
    }
    lappend moves [list $gate $best $offset $count [lindex $arrival 0]]
  }
  global_route -start_incremental
  foreach move $moves {
    lassign $move gate best offset count arrival
    lassign $best net error microns predicted
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    puts $report [format "%s: %d registers at %+.1f ps, clock pin to %s %.1f um away, predicted %+.1f ps" \
      [$gate getName] $count $offset [$net getName] $microns [expr {$predicted - $arrival}]]
  }
  global_route -end_incremental
  set offsets [htv_balance_offsets]
  puts $report "Gates moved ($pass): [llength $moves]; families at SS: [htv_balance_families $offsets]"
}

# Port leaves on branches of their own
# The leaves whose port registers lie outside the window are grouped by the upper net that feeds
# them. Each group gets a new buffer at the centre of its leaf buffers, fed from the upper net of
# the same clock gate whose pin has the arrival that the group needs: the arrival at the input of
# the group's present feed buffer, less the group's mean offset. The new buffer then stands in for
# the feed buffer with a share of its loads, and the upper net gains a single pin. Moving the
# leaves one by one onto upper nets instead loads those nets with many stubs and came out later
# than predicted on the global routes.
# An upper net takes at most one new pin a round, and only where its pins' box stays within
# tap_span of half perimeter, or within its present box if that is larger. Each new pin slows the
# net's other loads by its wire and input, which the prediction leaves out. In run quiescent-a0 the
# rounds hung five branches on clknet_4_14_0_clk_regs, a BUFx12 whose pins' box grew from 42 to
# 339 um; after extraction its slew was 275 ps and the port leaves behind it came out 87 to 114 ps
# late.
set tap_span [expr {120.0 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branches 0

# Two rounds, the second on the new global routes, where a group that came out too early or too late
# moves its new buffer again.
for {set round 1} {$round <= 2} {incr round} {
  set taps [htv_balance_taps]
  set taken_nets [dict create]
  set gone_nets [dict create]
  set ungated_now [lindex [dict get [htv_balance_gate_means $offsets] clk] 0]

  # leaves with port registers outside the window, grouped by their feed net
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![htv_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[dict exists $taps $net]} {
      continue
    }
    set slow_values {}
    set values {}
    set register_values {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![htv_clock_sink $iterm] || ![dict exists $offsets $sink]} {
        continue
      }
      lassign [dict get $offsets $sink] clock slow fast
      if {[dict exists $ports [$sink getName]]} {
        lappend slow_values $slow
        lappend values $slow $fast
      }
      lappend register_values $slow
    }
    if {![llength $register_values]} {
      continue
    }
    # A leaf without port registers is held to the leaf window around its family's arrival: the
    # ungated registers' mean plus the family's shift.
    set root [htv_balance_root [htv_clock_domain [[$inst findITerm A] getNet]]]
    set family_target [expr {$ungated_now + ([dict exists $shifts $root] ? [dict get $shifts $root] : 0.0)}]
    set leaf_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values] - $family_target}]
    set off_leaf [expr {![llength $values] && abs($leaf_mean) > $leaf_window}]
    if {![llength $values]} {
      set slow_values [list $leaf_mean]
      set values [list $leaf_mean]
    }
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    if {$high > $window || $low < -$window || $off_leaf} {
      dict lappend groups [[$inst findITerm A] getNet] \
        [list $inst [tcl::mathfunc::max {*}$slow_values] [tcl::mathfunc::min {*}$slow_values] $high $low]
    }
  }

  # arrivals at the feed buffers, read before any edit
  set feed_arrivals [dict create]
  dict for {feed members} $groups {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [htv_tree_buffer [$iterm getInst]]} {
        dict set feed_arrivals $feed [list [$iterm getInst] [htv_balance_arrival [[$iterm getInst] findITerm A]]]
      }
    }
  }

  set moved_groups 0
  global_route -start_incremental
  dict for {feed members} $groups {
    if {[dict exists $gone_nets $feed]} {
      puts $report "a feed net of [llength $members] leaves was taken out in this round; they are left"
      continue
    }
    if {![dict exists $feed_arrivals $feed] || [lindex [dict get $feed_arrivals $feed] 1] eq ""} {
      puts $report "[$feed getName]: fed from no buffer, [llength $members] leaves left"
      continue
    }
    lassign [dict get $feed_arrivals $feed] feed_driver feed_arrival
    set high -1e9
    set low 1e9
    set slow_high -1e9
    set slow_low 1e9
    set centre_x 0.0
    set centre_y 0.0
    foreach member $members {
      lassign $member inst member_slow_high member_slow_low member_high member_low
      set high [expr {max($high, $member_high)}]
      set low [expr {min($low, $member_low)}]
      set slow_high [expr {max($slow_high, $member_slow_high)}]
      set slow_low [expr {min($slow_low, $member_slow_low)}]
      lassign [$inst getLocation] x y
      set centre_x [expr {$centre_x + $x / double([llength $members])}]
      set centre_y [expr {$centre_y + $y / double([llength $members])}]
    }
    set needed [expr {($slow_high + $slow_low) / 2.0}]
    set target [expr {[lindex $feed_arrival 0] - $needed}]
    set domain [htv_clock_domain $feed]
    set best [htv_balance_best_tap $taps $domain $feed $centre_x $centre_y $target $tap_span]
    if {$best eq "" || [lindex $best 1] > abs($needed) - 5.0} {
      puts $report [format "%s: %d leaves, port registers %+.1f to %+.1f ps, no better tap" [$feed getName] \
        [llength $members] $low $high]
      continue
    }
    lassign $best net error microns arrival
    dict set taken_nets $net 1
    # A group that is the whole of its feed net takes the feed buffer itself to the new tap.
    set others 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal] && [htv_tree_buffer [$iterm getInst]]} {
        incr others
      }
    }
    set others [expr {$others - [llength $members]}]
    if {$others == 0} {
      set input [$feed_driver findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      $feed_driver setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
      set name [$feed_driver getName]
      # A tree buffer that fed only this group drives nothing now and goes.
      set loads 0
      set old_driver NULL
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set old_driver [$iterm getInst]
        }
      }
      if {$loads == 0 && $old_driver ne "NULL" && [regexp {^(BUF|CLKBUF|INV|CKINV)} [[$old_driver getMaster] getName]]} {
        puts $report "[$old_driver getName] fed only [$feed_driver getName] and is removed"
        dict set gone_nets $old_net 1
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
      }
    } else {
      incr branches
      set name clkbuf_port_$branches
      set branch [odb::dbInst_create $block $buffer_master $name]
      set branch_net [odb::dbNet_create $block clknet_port_$branches]
      $branch_net setSigType CLOCK
      $branch setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
      $branch setPlacementStatus PLACED
      [$branch findITerm A] connect $net
      [$branch findITerm Y] connect $branch_net
      foreach member $members {
        set input [[lindex $member 0] findITerm A]
        $input disconnect
        $input connect $branch_net
      }
    }
    incr moved_groups
    puts $report [format "%s: %d leaves with port registers %+.1f to %+.1f ps on %s, fed from %s %.1f um away,\
      predicted %+.1f ps" [$feed getName] [llength $members] $low $high $name [$net getName] $microns \
      [expr {$arrival - [lindex $feed_arrival 0]}]]
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  set offsets [htv_balance_offsets]
  set summary [htv_balance_summary $offsets $ports $window]
  puts $report "Round $round: $moved_groups groups moved, $branches on new buffers: outside [lindex $summary 0], latest [format %+.1f [lindex $summary 1]] ps,\
    earliest [format %+.1f [lindex $summary 2]] ps"
  if {!$moved_groups} {
    break
  }
}
puts $report "Families at SS: [htv_balance_families $offsets]"
close $report
puts "Clock balance on the global routes: port registers outside +-$window ps from [lindex $before 0] to [lindex $summary 0]"
htv_check_leaves
htv_check_connections

# The port budgets count from the new tree's mean arrival.
read_sdc $::env(HTV_SDC)
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
