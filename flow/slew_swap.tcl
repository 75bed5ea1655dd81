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
close $report
if {$missed > 0} {
  error "$missed nets left over $slew_target ps of slew at the slow corner"
}

write_db $::env(HTV_ECO_OUTPUT)
