# Clock tree structure of clk, between the tree builder and the SRAM clock feeds

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(HTV_FLOW_DIR)/clock_leaves.tcl

# Dummy loads of the tree builder are inverters with a floating output. They load a net like a sink
# but are no sink, and they move with the buffer that drives them.
proc htv_dummy_load {inst} {
  return [string match clkload* [$inst getName]]
}

# Branch buffers back to their leaves
# The tree builder lays its H-tree over the bounding box of the L. A branch point that falls in the
# notch or on a cache bank is moved to the nearest free site, which left level-5 buffers up to 108 um
# from the leaf buffers they drive, with the long wire on their heavily loaded output (run
# keep-route). A buffer that drives four or more loads more than 25 um away goes to the load nearest
# their centre, so the long wire moves to its input, where it carries a single pin.
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![htv_tree_buffer $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![htv_dummy_load [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] < 4} {
    continue
  }
  set centre_x 0
  set centre_y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set centre_x [expr {$centre_x + $load_x / double([llength $loads])}]
    set centre_y [expr {$centre_y + $load_y / double([llength $loads])}]
  }
  lassign [$inst getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) < 25 * $dbu} {
    continue
  }
  set nearest ""
  set nearest_distance 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [list $load_x $load_y]
      set nearest_distance $distance
    }
  }
  lassign $nearest new_x new_y
  $inst setLocation $new_x $new_y
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [htv_dummy_load $load]} {
      $load setLocation $new_x $new_y
    }
  }
  incr moved_buffers
}
puts "Moved $moved_buffers clock buffers to the centre of their loads"
detailed_placement
estimate_parasitics -placement

# Sinks from upper nets onto leaves
# The tree builder gives a sink cluster of one register no leaf buffer and wires the register to
# the branch net above. Each such register moves to the nearest leaf of its own gate that has room,
# where room is the largest sink count of that gate's leaves.
set leaves [htv_leaf_nets]
set moved_sinks 0
foreach entry [htv_upper_sinks] {
  lassign $entry iterm net
  set domain [htv_clock_domain $net]
  lassign [$iterm getAvgXY] ok x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf leaf_net count capacity leaf_x leaf_y
    if {$count >= $capacity} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  $iterm disconnect
  $iterm connect $best
  puts [format "Moved %s/%s from %s to leaf %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  set leaves [htv_leaf_nets]
  incr moved_sinks
}
puts "Moved $moved_sinks sinks from upper tree nets onto leaves"

# Shift registers under one leaf
# A register that takes another's output straight through buffers or inverters is a shift hop, and
# so are the round's b-from-a and f-from-e moves behind the load mux of the SHA cores. Its hold check
# sees the skew of the two leaves, derated by the OCV on everything below their common buffer.
# Registers of one shift chain are gathered on the leaf that holds most of them by swapping places
# with registers of that leaf from outside the chain, so each leaf keeps its load. A swap needs both
# registers within 20 um of their new leaf buffer. Chains go longest first, and the registers of a
# chain already handled are never taken as partners.
proc htv_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc htv_shift_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[htv_register $driver]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc htv_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc htv_distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# shift hops in one clock domain
set hops {}
foreach inst [$block getInsts] {
  if {![htv_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set source ""
  if {[regexp {^(.*u_core)/([bcdfg])\\\[(\d+)\\\]} $name -> core word bit]} {
    set previous [dict get {b a c b d c f e g f} $word]
    foreach suffix {$_DFF_P_ $_SDFF_PP0_ $_SDFF_PP1_} {
      set candidate [$block findInst "$core/$previous\\\[$bit\\\]$suffix"]
      if {$candidate ne "NULL"} {
        set source $candidate
      }
    }
  }
  if {$source eq ""} {
    set source [htv_shift_source [$inst findITerm D]]
  }
  if {$source eq "" || $source eq $inst || [[$source findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  if {[htv_clock_domain [[$inst findITerm CLK] getNet]] eq [htv_clock_domain [[$source findITerm CLK] getNet]]} {
    lappend hops [list [$source getName] $name]
  }
}

# chains as connected groups of hops
set chain_of [dict create]
set chains [dict create]
set next_chain 0
foreach hop $hops {
  lassign $hop from to
  set from_chain [expr {[dict exists $chain_of $from] ? [dict get $chain_of $from] : ""}]
  set to_chain [expr {[dict exists $chain_of $to] ? [dict get $chain_of $to] : ""}]
  if {$from_chain eq "" && $to_chain eq ""} {
    set chain [incr next_chain]
    dict set chains $chain [list $from $to]
  } elseif {$from_chain eq ""} {
    set chain $to_chain
    dict lappend chains $chain $from
  } elseif {$to_chain eq "" || $to_chain eq $from_chain} {
    set chain $from_chain
    if {$to_chain eq ""} {
      dict lappend chains $chain $to
    }
  } else {
    set chain $from_chain
    foreach name [dict get $chains $to_chain] {
      dict set chain_of $name $chain
      dict lappend chains $chain $name
    }
    dict unset chains $to_chain
  }
  dict set chain_of $from $chain
  dict set chain_of $to $chain
}

proc htv_hops_on_one_leaf {hops} {
  set block [ord::get_db_block]
  set same 0
  foreach hop $hops {
    lassign $hop from to
    if {[[[$block findInst $from] findITerm CLK] getNet] eq [[[$block findInst $to] findITerm CLK] getNet]} {
      incr same
    }
  }
  return $same
}
set same_before [htv_hops_on_one_leaf $hops]

# registers of each leaf
set leaf_members [dict create]
foreach inst [$block getInsts] {
  if {[htv_register $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict lappend leaf_members [[[$inst findITerm CLK] getNet] getName] [$inst getName]
  }
}

set reach [expr {20 * $dbu}]
set locked [dict create]
set swaps 0
set by_size {}
dict for {chain names} $chains {
  lappend by_size [list [llength $names] $chain]
}
foreach entry [lsort -index 0 -integer -decreasing $by_size] {
  set chain [lindex $entry 1]
  set names [dict get $chains $chain]
  set on_leaf [dict create]
  foreach name $names {
    dict incr on_leaf [[[[$block findInst $name] findITerm CLK] getNet] getName] 1
  }
  set target_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $on_leaf] 0]
  set target [$block findNet $target_name]
  set target_driver [htv_leaf_driver $target]
  if {[dict size $on_leaf] > 1 && $target_driver ne "" && [htv_tree_buffer $target_driver]} {
    lassign [$target_driver getLocation] target_x target_y
    foreach name $names {
      set member [$block findInst $name]
      set member_pin [$member findITerm CLK]
      set leaf [$member_pin getNet]
      if {$leaf eq $target || [htv_distance $member $target_x $target_y] > $reach} {
        continue
      }
      set leaf_driver [htv_leaf_driver $leaf]
      if {$leaf_driver eq "" || ![htv_tree_buffer $leaf_driver]} {
        continue
      }
      lassign [$leaf_driver getLocation] leaf_x leaf_y
      set partner ""
      set partner_distance 0
      foreach other [dict get $leaf_members $target_name] {
        if {[dict exists $locked $other] || ([dict exists $chain_of $other] && [dict get $chain_of $other] eq $chain)} {
          continue
        }
        set distance [htv_distance [$block findInst $other] $leaf_x $leaf_y]
        if {$distance <= $reach && ($partner eq "" || $distance < $partner_distance)} {
          set partner $other
          set partner_distance $distance
        }
      }
      if {$partner eq ""} {
        continue
      }
      set partner_pin [[$block findInst $partner] findITerm CLK]
      $member_pin disconnect
      $partner_pin disconnect
      $member_pin connect $target
      $partner_pin connect $leaf
      set members [dict get $leaf_members $target_name]
      set index [lsearch -exact $members $partner]
      dict set leaf_members $target_name [lreplace $members $index $index $name]
      set members [dict get $leaf_members [$leaf getName]]
      set index [lsearch -exact $members $name]
      dict set leaf_members [$leaf getName] [lreplace $members $index $index $partner]
      incr swaps
    }
  }
  foreach name $names {
    dict set locked $name 1
  }
}
puts "Shift hops: [llength $hops] in [dict size $chains] chains, [htv_hops_on_one_leaf $hops] on one leaf after $swaps swaps ($same_before before)"

# Far sinks to the nearest leaf of their gate
# The tree builder's clustering leaves a few registers on a leaf whose buffer is far away. In run
# clean-rebuild one bit of a ring word sat beside the miss tracker, 52 um from its leaf buffer, and
# its clock pin came out of extraction at 110 ps of slew at TT. A sink more than 25 um from its leaf
# buffer moves to the leaf of the same gate whose buffer is nearest, if that one is less than half
# as far and has room.
set far_limit [expr {25 * $dbu}]
set leaf_places [dict create]
dict for {domain entries} [htv_leaf_nets] {
  foreach entry $entries {
    lassign $entry net count capacity x y
    dict set leaf_places $net [list $domain $count $capacity $x $y]
  }
}
set moved_far 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![htv_clock_sink $iterm] || [$iterm getNet] eq "NULL" || ![dict exists $leaf_places [$iterm getNet]]} {
      continue
    }
    set net [$iterm getNet]
    lassign [dict get $leaf_places $net] domain count capacity x y
    lassign [$iterm getAvgXY] ok sink_x sink_y
    set own [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$own <= $far_limit} {
      continue
    }
    set best ""
    set best_distance 0
    dict for {other place} $leaf_places {
      lassign $place other_domain other_count other_capacity other_x other_y
      if {$other eq $net || $other_domain ne $domain || $other_count >= $other_capacity} {
        continue
      }
      set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > 0.5 * $own} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set leaf_places $net [list $domain [expr {$count - 1}] $capacity $x $y]
    set place [dict get $leaf_places $best]
    dict set leaf_places $best [lreplace $place 1 1 [expr {[lindex $place 1] + 1}]]
    puts [format "Moved %s/%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [[$iterm getMTerm] getName] \
      [$net getName] [expr {$own / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr moved_far
  }
}
puts "Moved $moved_far far sinks to nearer leaves of their gate"
