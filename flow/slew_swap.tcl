# Threshold swaps on a routed database, for pins over the slew limit once extracted

# Repair works on placement and global route estimates, and a few drivers come out of extraction
# just over the limit (on A0 after the clock ECO, and on B0 where A0 drivers gained arbiter loads).
# A driver of such a net is swapped for its lower-threshold twin, which has the same footprint and
# pins, so no wire changes and no cell moves. A swap is kept only if the paths through the cell keep
# their setup slack at the slow corner and their hold slack at the fast corner, or the margins below.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
read_spef $::env(HTV_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HTV_ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Liberty limit less a margin for the difference between this extraction and sign-off's
set slew_limit 320.0
set slew_target 310.0
set setup_margin 5.0
set hold_margin 5.0
set flavors {R L SL}
set report [open $::env(HTV_SWAP_REPORT) w]

proc note {line} {
  global report
  puts "Slew swap: $line"
  puts $report $line
  flush $report
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max] )}]
    }
  }
  return $worst
}

# worst slack of the paths through a cell's pins, in ps
proc slack_through {inst side corner} {
  set slack 1e6
  foreach pin [get_pins -of_objects $inst] {
    set path [find_timing_paths -through $pin -path_delay $side -corner $corner]
    if {[llength $path] > 0} {
      set slack [expr {min($slack, [get_property [lindex $path 0] slack])}]
    }
  }
  return $slack
}

# next lower threshold of the same cell
proc faster_twin {master_name} {
  global db flavors
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> stem flavor]} {
    return NULL
  }
  set index [lsearch -exact $flavors $flavor]
  if {$index < 0 || $index == [llength $flavors] - 1} {
    return NULL
  }
  return [$db findMaster $stem[lindex $flavors $index+1]]
}

set_cmd_units -time ps
proc worst {} {
  format "setup %.1f ps at the slow corner, hold %.1f ps at the fast corner"\
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]
}
note "before: [worst]"

# Nets with a load over the target. A pin's slew is its worst over both corners, which is the
# slow one's.
set nets [dict create]
foreach pin [get_pins -quiet -hierarchical -filter "direction == input" *] {
  if {[get_property $pin slew_max] > $slew_target} {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
}
note "[dict size $nets] nets with a load over $slew_target ps at the slow corner"

set swapped 0
set missed 0
dict for {name net} $nets {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    note "$name: clock net, left to the clock tree"
    incr missed
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    note "$name: no single cell driver, left as it is"
    incr missed
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set start [$inst getMaster]
  set before [worst_load_slew $net]
  set setup_before [slack_through $cell max slow]
  set hold_before [slack_through $cell min fast]
  set twin [faster_twin [$start getName]]
  while {$twin ne "NULL" && [worst_load_slew $net] > $slew_target} {
    if {[$twin getWidth] != [$start getWidth]} {
      break
    }
    $inst swapMaster $twin
    set twin [faster_twin [$twin getName]]
  }
  set after [worst_load_slew $net]
  set setup_after [slack_through $cell max slow]
  set hold_after [slack_through $cell min fast]
  set timing_kept [expr {$setup_after >= min($setup_before, $setup_margin)
    && $hold_after >= min($hold_before, $hold_margin)}]
  set line "$name: [get_full_name $cell] [$start getName] -> [[$inst getMaster] getName], load slew\
    [format %.1f $before] -> [format %.1f $after] ps, setup [format %.1f $setup_before] ->\
    [format %.1f $setup_after] ps, hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
  if {$after > $slew_target || !$timing_kept} {
    $inst swapMaster $start
    note "$line, set back"
    incr missed
    continue
  }
  note $line
  incr swapped
}

note "after: [worst]"
note "$swapped drivers swapped, $missed nets left over $slew_target ps"
if {$missed > 0} {
  close $report
  error "$missed nets left over $slew_target ps of slew at the slow corner"
}

# Setup by threshold swaps, where HTV_SETUP_SWAP_TARGET is set. On the layout of commit 0fda733 the
# only paths short of 1111 ps once extracted were four fill writes into bank 0, with 0.8 ns of data
# path in LVT repeaters and gates (run grade-900). Each endpoint under the target at the slow corner
# has the slowest cell of its worst path swapped for its lower-threshold twin until it reaches the
# target. Registers and clock cells stay LVT, as the specification's budget has them. A swap is kept
# only if the endpoint gains, the paths through the cell keep their hold slack at the fast corner
# (or the hold margin), and its output net stays under the slew target.
proc output_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set worst [expr {max($worst, [worst_load_slew $net])}]
    }
  }
  return $worst
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Registers, gates, clock drivers and cells whose twin has another footprint keep their master.
proc swappable {cell twin} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  expr {![$inst isDoNotTouch] && ![$master isBlock] && $twin ne "NULL"
    && [$twin getWidth] == [$master getWidth] && [get_lib_cells -quiet */[$twin getName]] ne ""
    && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]] && ![drives_clock $cell]}
}

proc endpoint_setup {pin} {
  set path [find_timing_paths -to $pin -path_delay max -corner slow]
  if {[llength $path] == 0} {
    return 1e6
  }
  return [get_property [lindex $path 0] slack]
}

if {[info exists ::env(HTV_SETUP_SWAP_TARGET)] && $::env(HTV_SETUP_SWAP_TARGET) ne ""} {
  set setup_target $::env(HTV_SETUP_SWAP_TARGET)
  set setup_swaps 0
  set short 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  note "setup: [llength $endpoints] endpoints under $setup_target ps at the slow corner"
  foreach name $endpoints {
    set pin [get_pins $name]
    set start_slack [endpoint_setup $pin]
    set tried [dict create]
    while {[endpoint_setup $pin] < $setup_target} {
      # The path's points are read out first, because the next query of the timer frees them.
      set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set point_pin [get_property $point pin]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
          lappend stages [list [expr {$arrival - $previous}] [get_cells -quiet -of_objects $point_pin]]
        }
        set previous $arrival
      }
      set candidate ""
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        set cell [lindex $stage 1]
        if {$cell eq "" || [dict exists $tried [get_full_name $cell]]} {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {![swappable $cell [faster_twin [[$inst getMaster] getName]]]} {
          dict set tried [get_full_name $cell] 1
          continue
        }
        set candidate $cell
        break
      }
      if {$candidate eq ""} {
        break
      }
      dict set tried [get_full_name $candidate] 1
      set inst [sta::sta_to_db_inst $candidate]
      set start [$inst getMaster]
      set twin [faster_twin [$start getName]]
      set endpoint_before [endpoint_setup $pin]
      set hold_before [slack_through $candidate min fast]
      $inst swapMaster $twin
      set endpoint_after [endpoint_setup $pin]
      set hold_after [slack_through $candidate min fast]
      set slew_after [output_slew $candidate]
      set line "[get_full_name $candidate] [$start getName] -> [$twin getName] for $name:\
        [format %.2f $endpoint_before] -> [format %.2f $endpoint_after] ps at the slow corner,\
        hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps at the fast corner, output slew\
        [format %.1f $slew_after] ps"
      if {$endpoint_after <= $endpoint_before || $slew_after > $slew_target
          || $hold_after < min($hold_before, $hold_margin)} {
        $inst swapMaster $start
        note "setup: $line, set back"
        continue
      }
      note "setup: $line"
      incr setup_swaps
    }
    set end_slack [endpoint_setup $pin]
    if {$end_slack < $setup_target} {
      note "setup: $name stays at [format %.2f $end_slack] ps at the slow corner (from [format %.2f $start_slack] ps)"
      incr short
    }
  }
  note "setup: $setup_swaps cells swapped, $short endpoints left under $setup_target ps;\
    [format %.2f [sta::worst_slack -max -corner slow]] ps at the slow corner,\
    hold [format %.2f [sta::worst_slack -min -corner fast]] ps at the fast corner"
}

# Hold by threshold swaps, where HTV_HOLD_SWAP_TARGET is set (the B0 ECO). The ECO's detailed route
# moves a few A0 clock wires by some ps, and in the clean rebuild that took one bank read at the
# slow corner from +6.9 ps to -0.11 ps of hold (run clean-signoff); a new buffer would need another
# route, which moves the clock wires again. Instead, each endpoint under the target at either corner
# has the cells of its worst hold path swapped for their higher-threshold twin, nearest the
# endpoint first, until it reaches the target. A swap is kept only if the endpoint gains, every path
# through the cell keeps its setup slack at the slow corner (or the setup margin), its hold slack at
# both corners (or the target), and its output net stays under the slew target.
proc slower_twin {master_name} {
  global db flavors
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> stem flavor]} {
    return NULL
  }
  set index [lsearch -exact $flavors $flavor]
  if {$index <= 0} {
    return NULL
  }
  set twin [$db findMaster $stem[lindex $flavors $index-1]]
  # only a threshold that the flow reads (ASAP7_USE_VT) has timing here
  if {$twin eq "NULL" || [get_lib_cells -quiet */[$twin getName]] eq ""} {
    return NULL
  }
  return $twin
}

proc endpoint_hold {pin corner} {
  set path [find_timing_paths -to $pin -path_delay min -corner $corner]
  if {[llength $path] == 0} {
    return 1e6
  }
  return [get_property [lindex $path 0] slack]
}


if {[info exists ::env(HTV_HOLD_SWAP_TARGET)] && $::env(HTV_HOLD_SWAP_TARGET) ne ""} {
  set hold_target $::env(HTV_HOLD_SWAP_TARGET)
  set hold_swaps 0
  set short 0
  foreach corner {slow fast} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000\
        -endpoint_path_count 1 -slack_max $hold_target] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    note "hold: [llength $endpoints] endpoints under $hold_target ps at the $corner corner"
    foreach name $endpoints {
      set pin [get_pins $name]
      set start_slack [endpoint_hold $pin $corner]
      set tried [dict create]
      while {[endpoint_hold $pin $corner] < $hold_target} {
        set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
        set candidate ""
        foreach point [lreverse [get_property $path points]] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq "" || [dict exists $tried [get_full_name $cell]]} {
            continue
          }
          set inst [sta::sta_to_db_inst $cell]
          if {![swappable $cell [slower_twin [[$inst getMaster] getName]]]} {
            continue
          }
          set candidate $cell
          break
        }
        if {$candidate eq ""} {
          break
        }
        dict set tried [get_full_name $candidate] 1
        set inst [sta::sta_to_db_inst $candidate]
        set start [$inst getMaster]
        set twin [slower_twin [$start getName]]
        set endpoint_before [endpoint_hold $pin $corner]
        set setup_before [slack_through $candidate max slow]
        set hold_slow_before [slack_through $candidate min slow]
        set hold_fast_before [slack_through $candidate min fast]
        $inst swapMaster $twin
        set endpoint_after [endpoint_hold $pin $corner]
        set setup_after [slack_through $candidate max slow]
        set hold_slow_after [slack_through $candidate min slow]
        set hold_fast_after [slack_through $candidate min fast]
        set slew_after [output_slew $candidate]
        set line "[get_full_name $candidate] [$start getName] -> [$twin getName] for $name:\
          [format %.2f $endpoint_before] -> [format %.2f $endpoint_after] ps at the $corner corner,\
          setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps, output slew\
          [format %.1f $slew_after] ps"
        if {$endpoint_after <= $endpoint_before || $slew_after > $slew_target
            || $setup_after < min($setup_before, $setup_margin)
            || $hold_slow_after < min($hold_slow_before, $hold_target)
            || $hold_fast_after < min($hold_fast_before, $hold_target)} {
          $inst swapMaster $start
          note "hold: $line, set back"
          continue
        }
        note "hold: $line"
        incr hold_swaps
      }
      set end_slack [endpoint_hold $pin $corner]
      if {$end_slack < $hold_target} {
        note "hold: $name stays at [format %.2f $end_slack] ps at the $corner corner\
          (from [format %.2f $start_slack] ps)"
        incr short
      }
    }
  }
  note "hold: $hold_swaps cells swapped, $short endpoints left under $hold_target ps"
  foreach corner {slow fast} {
    note "hold after the swaps: [format %.2f [sta::worst_slack -min -corner $corner]] ps at the $corner\
      corner, setup [format %.2f [sta::worst_slack -max -corner slow]] ps at the slow corner"
  }
  # A miss of sign-off's limit stops the flow; an endpoint between 0 and the target is reported.
  foreach corner {slow fast} {
    if {[sta::worst_slack -min -corner $corner] < 0} {
      close $report
      error "hold below 0 ps at the $corner corner after the threshold swaps"
    }
  }
}
close $report

write_db $::env(HTV_ECO_OUTPUT)
