# Clock ECO on the routed database: port register skew and clock pin slew after extraction

# The tree stage balances on estimated clock wires, and two kinds of sink come out of extraction
# outside sign-off's limits. A leaf that straddles the inner corner of the L reaches its far sinks
# through a detour around the notch, with up to 71 ps of clock pin slew at TT against 60. And the
# leaf of one port register came out 71 ps after the mean arrival against a window of 62.5. The
# ECO hangs such a leaf on the upper net of a nearby leaf of the same clock gate that lies nearer
# the mean, and gives the far sinks of a slow leaf a buffer of their own. Each change is kept only
# if every path through the shifted registers keeps its slack, or 5 ps of it.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
set block [ord::get_db_block]
source $::env(HTV_FLOW_DIR)/clock_lvt.tcl
set dbu [$block getDbUnitsPerMicron]
set corners {SS TT FF}

# targets, with margin for the changed routes, inside the 900 MHz grade's window of 55.6 ps (5% of
# 1111 ps), which binds both grades of the one layout
set skew_target 48.0
set skew_choice 44.0
set slew_target 50.0
set reach 20.0
set timing_margin 5.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# clock delay of that buffer with a few sinks, from the tree's own BUFx4 leaves
set buffer_delay {SS 25.0 TT 18.0 FF 13.0}
set report [open $::env(REPORTS_DIR)/5_4_clock_eco.rpt w]

proc note {line} {
  global report
  puts "Clock ECO: $line"
  puts $report $line
  flush $report
}

# register clock pins and the worst paths through the changeable ones, at each corner, from the
# extracted parasitics (flow/clock_eco_sinks.tcl)
set sinks {}
set means {}
set paths {}
foreach corner $corners {
  set file [open $::env(RESULTS_DIR)/5_4_clock_eco_sinks_$corner.tsv]
  while {[gets $file line] >= 0} {
    if {[string match "# corner*" $line]} {
      dict set means $corner clk [lindex $line 4]
      dict set means $corner ring_clk [lindex $line 6]
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] pin instance net clock latency slew x y port
    dict set sinks $instance net $net
    dict set sinks $instance clock $clock
    dict set sinks $instance x $x
    dict set sinks $instance y $y
    dict set sinks $instance port $port
    dict set sinks $instance $corner [dict create latency $latency slew $slew]
  }
  close $file
  set file [open $::env(RESULTS_DIR)/5_4_clock_eco_paths_$corner.tsv]
  while {[gets $file line] >= 0} {
    if {![string match "#*" $line]} {
      dict lappend paths $corner [split $line \t]
    }
  }
  close $file
}

# leaf nets, their sinks and mean latency
set leaves {}
dict for {instance sink} $sinks {
  dict lappend leaves [dict get $sink net] $instance
}
proc leaf_latency {net corner} {
  global leaves sinks
  set total 0.0
  foreach instance [dict get $leaves $net] {
    set total [expr {$total + [dict get $sinks $instance $corner latency]}]
  }
  return [expr {$total / [llength [dict get $leaves $net]]}]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The gate or port at the head of a leaf's buffer chain. A leaf can only move under the same gate.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "gate [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Slack of every listed path with the given clock shifts ({instance {corner ps}}). A path that was
# above the margin must stay above it, and one below it must not lose anything.
proc shift_fits {shifts what} {
  global paths corners timing_margin
  set fits 1
  foreach corner $corners {
    set listed {}
    foreach path [dict get $paths $corner] {
      dict set listed [lindex $path 1] 1
      dict set listed [lindex $path 2] 1
    }
    foreach instance [dict keys $shifts] {
      if {![dict exists $listed $instance]} {
        note "$what: no paths of $instance were listed at $corner"
        set fits 0
      }
    }
    foreach path [dict get $paths $corner] {
      lassign $path check start end slack
      set launch [expr {[dict exists $shifts $start] ? [dict get $shifts $start $corner] : 0.0}]
      set capture [expr {[dict exists $shifts $end] ? [dict get $shifts $end $corner] : 0.0}]
      if {$launch == 0.0 && $capture == 0.0} {
        continue
      }
      if {$check eq "setup"} {
        set after [expr {$slack + $capture - $launch}]
      } else {
        set after [expr {$slack - $capture + $launch}]
      }
      if {$after < min($slack, $timing_margin)} {
        note "$what: $check from '$start' to '$end' at $corner would go from $slack to [format %.1f $after] ps"
        set fits 0
      }
    }
  }
  return $fits
}

# Fillers go for the new buffers and come back at the end. The router keeps its routes and takes
# up the changed nets.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers
set touched {}
set added {}

# Hold on the extracted routes
# The global route stage repairs hold to 10 ps on its own estimate, and in run tree-balance three
# endpoints came out of extraction up to 11.4 ps short at FF. A wider margin at that stage put
# 11,199 endpoints under it. Here the few that extraction leaves under 5 ps get hold buffers, timed
# on the extraction of this database, before the clock changes below. The new buffers are
# legalized and routed with the clock ECO's own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HTV_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HTV_ECO_SDC)
set_propagated_clock [all_clocks]
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold $inst 1
}
set_cmd_units -time ps
note [format "hold before repair: %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
# This session reads the database alone, so the flow's dont-use list is set here. Without it the
# repair chose HB4xp67 delay cells, which the platform bars (run clean-signoff).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 5 -setup_margin 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold $inst]} {
    continue
  }
  lappend added $inst
  incr hold_buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
note [format "%d hold buffers; hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" $hold_buffers \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]

# Port registers outside the window: their leaf moves to the upper net of the sibling leaf that
# brings them nearest the mean at every corner, within reach of the leaf's buffer.
set roots {}
set moved 0
dict for {net members} $leaves {
  set ports [lmap instance $members {
    if {![dict get $sinks $instance port] || [dict get $sinks $instance clock] ne "clk"} {
      continue
    }
    set instance
  }]
  if {[llength $ports] == 0} {
    continue
  }
  set worst 0.0
  foreach instance $ports {
    foreach corner $corners {
      set offset [expr {abs([dict get $sinks $instance $corner latency] - [dict get $means $corner clk])}]
      set worst [expr {max($worst, $offset)}]
    }
  }
  if {$worst <= $skew_target} {
    continue
  }
  set leaf_buffer [[driver_of [$block findNet $net]] getInst]
  if {![is_buffer $leaf_buffer]} {
    note "$net: port registers up to [format %.1f $worst] ps from the mean on a net of the gate itself"
    continue
  }
  set upper [[$leaf_buffer findITerm A] getNet]
  set root [tree_root [$block findNet $net]]
  # Each upper net nearby is judged by its leaf nearest to this leaf's buffer, whose latency stands in
  # for the one this leaf would get there.
  set nearest {}
  dict for {candidate others} $leaves {
    set candidate_buffer [[driver_of [$block findNet $candidate]] getInst]
    if {![is_buffer $candidate_buffer]} {
      continue
    }
    set candidate_upper [[$candidate_buffer findITerm A] getNet]
    set gap [distance [center $candidate_buffer] [center $leaf_buffer]]
    if {$candidate_upper eq $upper || $gap > $reach} {
      continue
    }
    if {[dict exists $nearest $candidate_upper] && [lindex [dict get $nearest $candidate_upper] 1] <= $gap} {
      continue
    }
    if {![dict exists $roots $candidate]} {
      dict set roots $candidate [tree_root [$block findNet $candidate]]
    }
    if {[dict get $roots $candidate] eq $root} {
      dict set nearest $candidate_upper [list $candidate $gap]
    }
  }
  set best ""
  set best_worst $worst
  dict for {candidate_upper entry} $nearest {
    set candidate [lindex $entry 0]
    set after 0.0
    foreach instance $ports {
      foreach corner $corners {
        set shift [expr {[leaf_latency $candidate $corner] - [leaf_latency $net $corner]}]
        set offset [expr {[dict get $sinks $instance $corner latency] + $shift - [dict get $means $corner clk]}]
        set after [expr {max($after, abs($offset))}]
      }
    }
    if {$after < $best_worst} {
      set best $candidate
      set best_worst $after
    }
  }
  if {$best eq "" || $best_worst > $skew_choice} {
    note "$net: port registers up to [format %.1f $worst] ps from the mean, and no sibling leaf within $reach um brings them under $skew_choice ps"
    continue
  }
  set shifts {}
  foreach instance $members {
    foreach corner $corners {
      dict set shifts $instance $corner [expr {[leaf_latency $best $corner] - [leaf_latency $net $corner]}]
    }
  }
  if {![shift_fits $shifts $net]} {
    continue
  }
  set new_upper [[[[driver_of [$block findNet $best]] getInst] findITerm A] getNet]
  set input [$leaf_buffer findITerm A]
  $input disconnect
  $input connect $new_upper
  dict set touched [$upper getName] 1
  dict set touched [$new_upper getName] 1
  incr moved
  set change [lmap corner $corners { format "%s %.1f" $corner [dict get $shifts [lindex $members 0] $corner] }]
  note "$net: port registers up to [format %.1f $worst] ps from the mean; [$leaf_buffer getName] moved from\
    [$upper getName] to [$new_upper getName], the upper net of $best, for a shift of $change ps and\
    [format %.1f $best_worst] ps from the mean"
}

# Far sinks of a slow leaf: every sink over the slew target at TT, and the leaf's sinks within 10 um
# of one, get a buffer of their own at their centre.
set buffered 0
dict for {net members} $leaves {
  set far [lmap instance $members {
    if {[dict get $sinks $instance TT slew] <= $slew_target} {
      continue
    }
    set instance
  }]
  if {[llength $far] == 0} {
    continue
  }
  set group {}
  foreach instance $members {
    foreach other $far {
      set here [list [dict get $sinks $instance x] [dict get $sinks $instance y]]
      set there [list [dict get $sinks $other x] [dict get $sinks $other y]]
      if {[distance $here $there] <= 10.0} {
        lappend group $instance
        break
      }
    }
  }
  set shifts {}
  foreach instance $group {
    dict set shifts $instance $buffer_delay
  }
  if {![shift_fits $shifts $net]} {
    continue
  }

  set x 0.0
  set y 0.0
  foreach instance $group {
    set x [expr {$x + [dict get $sinks $instance x]}]
    set y [expr {$y + [dict get $sinks $instance y]}]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  set name clkbuf_eco_$buffered
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block clknet_eco_$buffered]
  $output setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $net]
  [$inst findITerm Y] connect $output
  foreach instance $group {
    set iterm [[$block findInst $instance] findITerm CLK]
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set touched $net 1
  dict set touched [$output getName] 1
  incr buffered
  set slews [lmap instance $far { dict get $sinks $instance TT slew }]
  note "$net: [llength $group] sinks (TT slew up to [tcl::mathfunc::max {*}$slews] ps) on $name"
}

note "$moved leaves moved, $buffered leaf buffers added"
if {$moved + $buffered + $hold_buffers == 0} {
  error "the clock ECO found nothing to change"
}

# Legalize the new buffers with every other cell LOCKED
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {20 10}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [center $inst] x y
  note "[$inst getName] placed at [format %.2f $x] [format %.2f $y]"
}
global_connect

# Changed nets routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
note "[dict size $touched] nets changed"
if {[info exists ::env(HTV_ECO_STOP)] && $::env(HTV_ECO_STOP) eq "global_route"} {
  close $report
  exit
}

source $::env(HTV_FLOW_DIR)/eco_route.tcl
eco_detailed_route $::env(REPORTS_DIR)/5_4_clock_eco_drc.rpt $::env(RESULTS_DIR)/5_4_clock_eco_maze.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
write_db $::env(HTV_ECO_OUTPUT)
