# Timing ECO on the routed database, in the detailed router's own session

# ORFS sources this file inside a procedure, so the report channel is made global for eco_note.
global eco_report
set block [ord::get_db_block]
set eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]

proc eco_note {line} {
  global eco_report
  puts "Route ECO: $line"
  puts $eco_report $line
  flush $eco_report
}

# Extraction as in the final report, with the SPEF read once for each corner. On run keep-route this
# gave sign-off's figures (setup +1.6 ps, hold -15.7 ps, one slew violation).
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d load violations" $setup $hold $slews $caps]
}

# Wire geometry of every net, as merged centre-line pieces on each layer and track plus via
# positions. Extraction rewrites how wires are stored without moving them, so stored shapes cannot
# be compared directly.
proc wire_geometry {} {
  set geometry [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pieces [dict create]
    set vias {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          lappend vias [list [[$box getTechVia] getName] [$box xMin] [$box yMin]]
        } elseif {[$box getDX] >= [$box getDY]} {
          set track "[[$shape cget -layer] getName] h [$box yMin] [$box yMax]"
          dict lappend pieces $track [list [$box xMin] [$box xMax]]
        } else {
          set track "[[$shape cget -layer] getName] v [$box xMin] [$box xMax]"
          dict lappend pieces $track [list [$box yMin] [$box yMax]]
        }
      }
    }
    set merged {}
    foreach track [lsort [dict keys $pieces]] {
      set run {}
      foreach piece [lsort -integer -index 0 [dict get $pieces $track]] {
        lassign $piece low high
        if {$run ne {} && $low <= [lindex $run 1]} {
          lset run 1 [expr {max([lindex $run 1], $high)}]
        } else {
          if {$run ne {}} {
            lappend merged [list $track {*}$run]
          }
          set run [list $low $high]
        }
      }
      lappend merged [list $track {*}$run]
    }
    dict set geometry [$net getName] [list $merged [lsort -unique $vias]]
  }
  return $geometry
}

# saved copy of the routed database
# In scratch trials this build of OpenROAD crashed (signal 11 in the router's pin access) in 5 of 6
# runs where repair_timing changed cells after a detailed route in the same session. With the copy
# the flow can go on without the ECO.
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# The resizer estimates the nets it changes from their global routes, which the incremental global
# route keeps up to date. The extracted parasitics are read after the estimate, so every net that
# the repair leaves alone is timed as extracted. Reading the SPEF through estimate_parasitics
# -spef_file instead moved the worst hold by about 25 ps at both corners on run keep-route.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing

# before
extract_and_read 5_2_route_pre_eco
eco_note "before: [timing_summary]"
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/5_2_route_eco_before.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/5_2_route_eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $::env(REPORTS_DIR)/5_2_route_eco_before.rpt

# masters and places before the repair
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Slew and load repair keeps only 5% from the limits here, because the parasitics are extracted.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -hold \
  -setup_margin $::env(HTV_ROUTE_ECO_SETUP_MARGIN) \
  -hold_margin $::env(HTV_ROUTE_ECO_HOLD_MARGIN) \
  -verbose

# new and resized cells
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
eco_note "$added cells added, [expr {[llength $changed] - $added}] resized"

if {[llength $changed] > 0} {
  # legalize with every other cell locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Where no free site lies near a new cell, the legalizer is run again with its neighbours free to
  # move. Their nets are then routed again too.
  if {[catch {detailed_placement}]} {
    eco_note "legalization with the other cells locked failed, run again without the lock"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets of new, resized and moved cells lose their wires
  set moved 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $changed} {
      if {[lindex [dict get $start $name] 1] eq [$inst getLocation]} {
        continue
      }
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_note "$moved unchanged cells moved by legalization, [dict size $nets] nets to route again"

  set before_route [wire_geometry]

  global_route -end_incremental -allow_congestion
  set start_time [clock seconds]
  detailed_route {*}$::all_args
  set minutes [expr {([clock seconds] - $start_time) / 60.0}]

  # nets whose wires the second detailed route wrote or changed
  set touched 0
  dict for {name boxes} [wire_geometry] {
    if {![dict exists $before_route $name] || [dict get $before_route $name] ne $boxes} {
      incr touched
    }
  }
  eco_note [format "second detailed route: %.1f min, %d nets written or changed, %d violations" \
    $minutes $touched [drt::detailed_route_num_drvs]]

  # after
  extract_and_read 5_2_route_eco
  eco_note "after: [timing_summary]"
}
close $eco_report
