# Timing ECO on the routed database, with extracted parasitics
#
# The repairs before routing work on wire estimates, and the extracted layout is slower on long
# wires and in the clock leaves. Setup and hold are repaired here once more on extracted
# parasitics, in the detailed router's own session, so that its second run only routes what the
# repair changed. Cells that the repair does not touch keep their places.

set block [ord::get_db_block]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# The extracted parasitics reach the timer through a SPEF file, as in the final report.
proc htv_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
htv_extract 5_2_route_eco_before
set_dont_use $::env(DONT_USE_CELLS)

# before
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Route ECO: setup %.1f ps, hold %.1f ps on the extracted layout" $setup_before $hold_before]

if {$setup_before < 0 || $hold_before < $::env(HTV_ROUTE_ECO_HOLD_MARGIN)} {
  # places and masters before the repair
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # Setup is repaired by sizing alone, because new buffers would need Steiner trees from the
  # global routes, which the router's session does not hold (RSZ-0074).
  repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HTV_ROUTE_ECO_HOLD_MARGIN) \
    -sequence "sizeup,vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

  # cells that the repair left alone stay locked while the new and resized ones are legalized
  set locked {}
  set touched_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend touched_cells $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets of the touched cells routed again
  set touched_nets [dict create]
  foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route ECO: [llength $touched_cells] cells added or resized, [dict size $touched_nets] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args

  # after
  htv_extract 5_2_route_eco_after
  puts [format "Route ECO: setup %.1f ps, hold %.1f ps after the repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
