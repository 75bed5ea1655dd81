# Clock ECO on the routed database: port register skew and clock pin slew after extraction

# The tree stage balances on estimated clock wires, and two kinds of sink come out of extraction
# outside sign-off's limits. A leaf that straddles the inner corner of the L reaches its far sinks
# through a detour around the notch, with up to 71 ps of clock pin slew at TT against 60. And the
# leaf of one port register came out 71 ps after the mean arrival against a window of 62.5. The
# ECO gives a late leaf larger buffers on its chain, hangs a leaf on the upper net of a nearby leaf
# of the same clock gate that lies nearer the mean, and gives the far sinks of a slow leaf a buffer
# of their own. Each change is kept only if every path through the shifted registers keeps its
# slack, or 5 ps of it.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
set block [ord::get_db_block]
source $::env(HTV_FLOW_DIR)/clock_lvt.tcl
source $::env(HTV_FLOW_DIR)/net_check.tcl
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
# A second pass with HTV_ECO_HOLD_ONLY set repairs hold alone on the extraction of the first pass's
# result. A moved branch adds load to its new upper net and delays that net's other loads, which the
# first pass can only estimate: on the layout of commit f787b3a's flow it left -21.4 ps of hold at FF.
set hold_only [expr {[info exists ::env(HTV_ECO_HOLD_ONLY)] && $::env(HTV_ECO_HOLD_ONLY) ne ""}]
set stem [expr {$hold_only ? "5_4_clock_eco_hold" : "5_4_clock_eco"}]
set report [open $::env(REPORTS_DIR)/$stem.rpt w]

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
foreach corner [expr {$hold_only ? {} : $corners}] {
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
    dict set sinks $instance pin $pin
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

proc leaf_ports {members} {
  global sinks
  lmap instance $members {
    if {![dict get $sinks $instance port] || [dict get $sinks $instance clock] ne "clk"} {
      continue
    }
    set instance
  }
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

# Distance from an instance to the nearest other pin of a net, in um. A branch moved onto a net far
# from its pins lengthens that net's route and delays its other loads: in run grade-900-signoff two
# tree buffers 55 and 120 um from the new net's pins took hold to -24.2 ps at FF, and their routes
# through the bank channel stalled the ECO's detailed route at 1,056 violations.
proc net_distance {inst net} {
  set nearest inf
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set nearest [expr {min($nearest, [distance [center $inst] [center [$iterm getInst]]])}]
  }
  return $nearest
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
# above the margin must stay above it, and one below it must not lose anything. The instances in
# unlisted may have no listed path.
proc shift_fits {shifts what {unlisted {}}} {
  global paths corners timing_margin
  set fits 1
  foreach corner $corners {
    set listed {}
    foreach path [dict get $paths $corner] {
      dict set listed [lindex $path 1] 1
      dict set listed [lindex $path 2] 1
    }
    foreach instance [dict keys $shifts] {
      if {![dict exists $listed $instance] && ![dict exists $unlisted $instance]} {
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
set_cmd_units -time ps -capacitance fF
note [format "hold before repair: %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS" \
  [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
# This session reads the database alone, so the flow's dont-use list is set here. Without it the
# repair chose HB4xp67 delay cells, which the platform bars (run clean-signoff).
set_dont_use $::env(DONT_USE_CELLS)

# Hold as the fast corner alone reads it
# With both corners loaded, this session read five endpoints of run grade-900-eco up to 5 ps better
# at FF than a session of the fast corner alone, as sign-off times them, and they stayed at -3.2 ps.
# The hold pass therefore reads the list of a session of the fast corner alone (flow/hold_ends.tcl),
# keeps each endpoint's difference between the two readings, and after the repair gives an
# endpoint that is still short a delay at its input.
proc fast_hold {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  expr {$path eq "" ? 1e6 : [get_property $path slack]}
}

# A net that the repair touches without changing its pins loses its extraction to the placement
# estimate. The output of u_enable_sync.sync_out went from 6.8 to 10.5 fF of wire that way, and the
# scan hop into cfg_level_base[127] read 9 ps better with no cell added on its path, and was left
# (run quiescent-rebuild). So only an endpoint with a new cell on its path keeps a gain.
proc path_has_new_cell {pin} {
  global before_hold
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  if {$path_end eq ""} {
    return 0
  }
  foreach path_pin [[$path_end path] pins] {
    set inst [$path_pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $inst]
    if {$inst ne "NULL" && ![dict exists $before_hold $inst]} {
      return 1
    }
  }
  return 0
}

set fast_ends {}
if {$hold_only} {
  set file [open $::env(HTV_HOLD_ENDS)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign [split $line \t] name alone
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      note "$name: [format %.1f $alone] ps of hold at FF alone, at a port, which this pass cannot delay"
      continue
    }
    dict set fast_ends $name [list $pin $alone [fast_hold $pin]]
  }
  close $file
  note "[dict size $fast_ends] endpoints under the margin at FF alone"
}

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

set fast_hops {}
dict for {name entry} $fast_ends {
  lassign $entry pin alone before
  set change [expr {[fast_hold $pin] - $before}]
  if {![path_has_new_cell $pin]} {
    set change [expr {min($change, 0.0)}]
  }
  set predicted [expr {$alone + $change}]
  if {$predicted >= $timing_margin} {
    continue
  }
  set needed [expr {$timing_margin - $predicted}]
  set spare [get_property $pin slack_max]
  set loss [expr {25.0 * ceil($needed / 10.0)}]
  if {[string match */SI $name] || ($spare ne "" && ![string is alpha $spare] && $spare - $loss >= $timing_margin)} {
    dict set fast_hops $name [list $pin $needed]
    note [format "%s: %.1f ps of hold at FF alone after the repair, delayed by %.1f ps" $name $predicted $needed]
  } else {
    note [format "%s: %.1f ps of hold at FF alone after the repair, left, with %s ps of setup" $name $predicted $spare]
  }
}

set moved 0
# Late branches
# A tree buffer whose port registers come out of extraction late at every corner is fed from the net
# above its driver, which takes that driver's stage out of their clock path. In run grade-900 the
# pending buffers' data registers reached 62 to 76 ps after the mean under one repeater at the end of
# a 200 um net, where the global route estimate had them within 33 ps, and no sibling leaf lay near.
# The stage is read from this session's extracted timing, its late arrivals for SS, its early ones
# for FF and their mean for TT. The highest branch that fits goes first.
proc stage_delay {inst} {
  set output [get_pins [$inst getName]/Y]
  set upper_driver [driver_of [[$inst findITerm A] getNet]]
  set upper [get_pins [[$upper_driver getInst] getName]/[[$upper_driver getMTerm] getName]]
  set late [expr {[get_property $output arrival_max_rise] - [get_property $upper arrival_max_rise]}]
  set early [expr {[get_property $output arrival_min_rise] - [get_property $upper arrival_min_rise]}]
  dict create SS $late TT [expr {($late + $early) / 2.0}] FF $early
}

# The listed paths cover only the flagged leaves, so a branch is judged on this session's timing of
# every register below it. A pin that could lose more than its slack allows has its worst paths read
# at SS and FF, each judged by that corner's stage. A branch made earlier loses the stage on setup
# into it and on hold out of it, and one made later on setup out of it and hold into it. Paths inside
# the branch keep their slack. A hold path that would fail gets delay at its capture pin instead: a
# scan input, or a data input of the branch with setup slack to spare for the buffers.
proc cell_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

proc branch_fits {nets stage what {later 0}} {
  set cells {}
  foreach net $nets {
    foreach clock_pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      dict set cells [get_full_name [$clock_pin instance]] [$clock_pin instance]
    }
  }
  cells_fit $cells $stage $what $later
}

proc cells_fit {cells stage what later} {
  global timing_margin
  set largest [tcl::mathfunc::max {*}[dict values $stage]]
  set hops {}
  foreach cell [dict values $cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      set output [expr {[get_property $pin direction] eq "output"}]
      set hold [expr {$output != $later}]
      set check [expr {$hold ? "hold" : "setup"}]
      set shift [expr {$hold ? $largest : [dict get $stage SS]}]
      set slack [get_property $pin [expr {$hold ? "slack_min" : "slack_max"}]]
      if {$slack eq "" || [string is alpha $slack] || $slack - $shift >= min($slack, $timing_margin)} {
        continue
      }
      # Each corner's paths are judged by that corner's shift.
      foreach {corner key} {slow SS fast FF} {
        set shift [dict get $stage $key]
        if {$output} {
          set ends [find_timing_paths -path_delay [expr {$hold ? "min" : "max"}] -through $pin -corner $corner \
            -group_path_count 50 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -path_delay [expr {$hold ? "min" : "max"}] -to $pin -corner $corner \
            -group_path_count 50 -endpoint_path_count 50]
        }
        # The path ends are read out first, because the next query of the timer frees them.
        set found {}
        foreach end $ends {
          set other [expr {$output ? [get_full_name [$end pin]] : [get_full_name [get_property $end startpoint]]}]
          lappend found [list $other [get_property $end slack] [expr {$output ? [$end pin] : $pin}]]
        }
        foreach entry $found {
          lassign $entry other path_slack capture_pin
          if {[dict exists $cells [cell_of $other]]} {
            continue
          }
          if {$path_slack - $shift >= min($path_slack, $timing_margin)} {
            continue
          }
          if {$hold} {
            set capture [get_full_name $capture_pin]
            set needed [expr {$shift + $timing_margin - $path_slack}]
            set spare [get_property $capture_pin slack_max]
            set scan [string match */SI $capture]
            set loss [expr {25.0 * ceil($needed / 10.0)}]
            if {$scan || (!$output && $spare ne "" && ![string is alpha $spare] && $spare - $loss >= $timing_margin)} {
              if {![dict exists $hops $capture] || [lindex [dict get $hops $capture] 1] < $needed} {
                dict set hops $capture [list $capture_pin $needed]
              }
              continue
            }
          }
          note "$what: $check from [expr {$output ? [get_full_name $pin] : $other}] to\
            [expr {$output ? $other : [get_full_name $pin]}] at $key would go from [format %.1f $path_slack] to\
            [format %.1f [expr {$path_slack - $shift}]] ps"
          return [list 0 {}]
        }
      }
    }
  }
  return [list 1 $hops]
}

source $::env(HTV_FLOW_DIR)/input_delay.tcl
set delayed_leaves 0

# Late leaves by size
# A leaf whose port registers come out late at every corner gets larger buffers on its chain before
# any branch or leaf moves. Each round tries every larger size of every buffer in the chain on the
# live timer and keeps the one that brings the leaf's worst register nearest the mean. A size change
# keeps the extracted wires, so the timer reads its effect exactly, where a move's is estimated from
# the load that it adds (below).
set size_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc larger_masters {master} {
  global size_steps
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_L)$} [$master getName] -> size suffix]} {
    return {}
  }
  set larger {}
  foreach step [lrange $size_steps [expr {[lsearch -exact $size_steps $size] + 1}] end] {
    set candidate [[ord::get_db] findMaster ${step}_$suffix]
    if {$candidate ne "NULL"} {
      lappend larger $candidate
    }
  }
  return $larger
}

# register instances under a clock net, through buffers and gates
proc registers_below {net} {
  global sinks
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sinks [$inst getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend found {*}[registers_below [$output getNet]]
      }
    }
  }
  return $found
}

proc clock_arrivals {instances} {
  global sinks
  set arrivals {}
  foreach instance $instances {
    set pin [get_pins [dict get $sinks $instance pin]]
    dict set arrivals $instance [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# worst offset from the mean of the given registers, with their arrivals shifted as measured
proc shifted_offset {instances before after} {
  global sinks means corners
  set worst 0.0
  foreach instance $instances {
    lassign [dict get $before $instance] late_before early_before
    lassign [dict get $after $instance] late_after early_after
    set shift [dict create SS [expr {$late_after - $late_before}] FF [expr {$early_after - $early_before}]]
    dict set shift TT [expr {([dict get $shift SS] + [dict get $shift FF]) / 2.0}]
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] + [dict get $shift $corner] - [dict get $means $corner clk]}]
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

proc set_masters {chain masters} {
  foreach inst $chain master $masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
  }
}

# Setup and hold slack at the data inputs of the given registers and at the 20 worst ends of paths
# out of each
proc register_path_ends {instances} {
  global sinks
  set ends {}
  foreach instance $instances {
    set cell [[get_pins [dict get $sinks $instance pin]] instance]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        dict set ends [get_full_name $pin] [list $pin [get_property $pin slack_max] [get_property $pin slack_min]]
        continue
      }
      set found {}
      foreach delay {max min} {
        foreach end [find_timing_paths -path_delay $delay -through $pin -group_path_count 20 -endpoint_path_count 1] {
          lappend found [$end pin]
        }
      }
      foreach end_pin $found {
        dict set ends [get_full_name $end_pin] [list $end_pin [get_property $end_pin slack_max] \
          [get_property $end_pin slack_min]]
      }
    }
  }
  return $ends
}

# An end keeps its slack, or the margin. A hold end short of it takes delay at its input, if it is a
# scan input or has setup to spare for the buffers.
proc ends_fit {ends what} {
  global timing_margin
  set hops {}
  dict for {name entry} $ends {
    lassign $entry pin setup_before hold_before
    foreach check {setup hold} before [list $setup_before $hold_before] {
      if {$before eq "" || [string is alpha $before]} {
        continue
      }
      set after [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
      set floor [expr {min($before, $timing_margin)}]
      if {$after >= $floor} {
        continue
      }
      if {$check eq "hold"} {
        set needed [expr {$floor - $after}]
        set spare [get_property $pin slack_max]
        set loss [expr {25.0 * ceil($needed / 10.0)}]
        if {[string match */SI $name] || ($spare ne "" && ![string is alpha $spare] && $spare - $loss >= $timing_margin)} {
          dict set hops $name [list $pin $needed]
          continue
        }
      }
      note [format "%s: %s at %s would go from %.1f to %.1f ps" $what $check $name $before $after]
      return [list 0 {}]
    }
  }
  return [list 1 $hops]
}

set port_registers [dict keys [dict filter $sinks script {instance sink} {
  expr {[dict get $sink port] && [dict get $sink clock] eq "clk"}
}]]

proc offset_range {instances} {
  global sinks means corners
  set low inf
  set high -inf
  foreach instance $instances {
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] - [dict get $means $corner clk]}]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  list $low $high
}

# Load of a move
# A branch or a register moved onto a net adds its input pin and the wire to it, and the net's driver
# then delays every load below it. Branches that commit 96b369d's flow moved onto
# clknet_5_23_0_clk_regs took a leaf predicted at +26.8 ps to +57.5 ps at sign-off. So each net that
# a move would join has its delay per fF read on the live timer before any change: some of its loads
# take a twin with a larger input (a buffer's larger or f size, SDFHx4 for a scan flop) and the
# registers below the others are timed before and after. A move then adds its pin and 0.16 fF a um
# of gap to the net's nearest pin, the mean of the routed clock nets in run leaf-sizing (3,663 fF of
# wire over 23,299 um). The load that a move takes off its old net is not counted, so the registers
# left there arrive earlier than judged.
set wire_cap 0.16
set joined_load {}
set joined_members {}
set sensitivities {}
set timer_open 1
set clock_count [llength [dict keys [dict filter $sinks script {instance sink} { expr {[dict get $sink clock] eq "clk"} }]]]

proc pin_capacitance {master pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if {$lib_pin eq ""} {
    return 0.0
  }
  get_property $lib_pin capacitance
}

proc input_twin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set candidates {}
  if {$pin eq "A" && [is_buffer $inst]} {
    set candidates [larger_masters $master]
  } elseif {$pin eq "CLK" && [regexp {^SDFHx[123]_(ASAP7_75t_[LR])$} [$master getName] -> suffix]} {
    set candidates [list [[ord::get_db] findMaster SDFHx4_$suffix]]
  }
  set before [pin_capacitance $master $pin]
  foreach candidate $candidates {
    if {$candidate eq "NULL"} {
      continue
    }
    set extra [expr {[pin_capacitance $candidate $pin] - $before}]
    if {$extra >= 0.1} {
      return [list $candidate $extra]
    }
  }
  return {}
}

# ps per fF at each register below a net, and their mean; empty where no load of the net has a twin
proc load_sensitivity {net_name} {
  global sensitivities block sinks corners timer_open
  if {[dict exists $sensitivities $net_name]} {
    return [dict get $sensitivities $net_name]
  }
  if {!$timer_open} {
    return {}
  }
  set net [$block findNet $net_name]
  # At least half of the registers below stay out of the probe, so that they can be timed.
  set all [lsort -unique [registers_below $net]]
  set spare [expr {[llength $all] - max(1, [llength $all] / 2)}]
  set probes {}
  set extra 0.0
  set excluded {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set twin [input_twin $iterm]
    if {$twin eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set out [expr {[dict exists $sinks [$inst getName]] ? [list [$inst getName]] \
      : [registers_below [[$inst findITerm Y] getNet]]}]
    if {[dict size $excluded] + [llength $out] > $spare} {
      continue
    }
    foreach instance $out {
      dict set excluded $instance 1
    }
    lappend probes [list $inst [$inst getMaster] [lindex $twin 0]]
    set extra [expr {$extra + [lindex $twin 1]}]
    if {$extra >= 1.0 || [llength $probes] >= 8} {
      break
    }
  }
  set measured [lmap instance $all {
    if {[dict exists $excluded $instance]} {
      continue
    }
    set instance
  }]
  if {$extra < 0.1 || [llength $measured] == 0} {
    dict set sensitivities $net_name {}
    return {}
  }
  set before [clock_arrivals $measured]
  foreach probe $probes {
    [lindex $probe 0] swapMaster [lindex $probe 2]
  }
  set after [clock_arrivals $measured]
  foreach probe $probes {
    [lindex $probe 0] swapMaster [lindex $probe 1]
  }
  set registers {}
  set total {SS 0.0 TT 0.0 FF 0.0}
  foreach instance $measured {
    lassign [dict get $before $instance] late_before early_before
    lassign [dict get $after $instance] late_after early_after
    set late [expr {($late_after - $late_before) / $extra}]
    set early [expr {($early_after - $early_before) / $extra}]
    set rates [dict create SS $late TT [expr {($late + $early) / 2.0}] FF $early]
    dict set registers $instance $rates
    foreach corner $corners {
      dict set total $corner [expr {[dict get $total $corner] + [dict get $rates $corner]}]
    }
  }
  set mean [dict map {corner value} $total { expr {$value / [llength $measured]} }]
  set result [dict create mean $mean registers $registers]
  dict set sensitivities $net_name $result
  note [format "%s: %.2f ps a fF at SS, %.2f at FF, from %.2f fF on %d of its loads" $net_name [dict get $mean SS] \
    [dict get $mean FF] $extra [llength $probes]]
  return $result
}

# The load that a move adds to a net: its pin and the wire over the gap
proc move_load {master pin gap} {
  global wire_cap
  expr {[pin_capacitance $master $pin] + $wire_cap * $gap}
}

# Shift of the movers, and of each other register below the net or moved onto it before, for a move
# that adds load fF to the net. Empty when the net cannot be priced.
proc join_price {net_name load movers} {
  global joined_members block
  set rates [load_sensitivity $net_name]
  if {$rates eq ""} {
    return {}
  }
  set mean [dict get $rates mean]
  set below [registers_below [$block findNet $net_name]]
  if {[dict exists $joined_members $net_name]} {
    lappend below {*}[dict get $joined_members $net_name]
  }
  set moving {}
  foreach instance $movers {
    dict set moving $instance 1
  }
  set others {}
  foreach instance [lsort -unique $below] {
    if {[dict exists $moving $instance]} {
      continue
    }
    set rate [expr {[dict exists $rates registers $instance] ? [dict get $rates registers $instance] : $mean}]
    dict set others $instance [dict map {corner value} $rate { expr {$value * $load} }]
  }
  dict create movers [dict map {corner value} $mean { expr {$value * $load} }] others $others
}

# The other port registers below a joined net stay in the window, or no further out than before.
proc others_in_window {others what} {
  global sinks means corners skew_target
  set before 0.0
  set after 0.0
  dict for {instance shift} $others {
    if {![dict get $sinks $instance port] || [dict get $sinks $instance clock] ne "clk"} {
      continue
    }
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] - [dict get $means $corner clk]}]
      set before [expr {max($before, abs($offset))}]
      set after [expr {max($after, abs($offset + [dict get $shift $corner]))}]
    }
  }
  if {$after > max($before, $skew_target)} {
    note [format "%s: the load would take the other port registers below the net from %.1f to %.1f ps" $what \
      $before $after]
    return 0
  }
  return 1
}

# ... and every path through them keeps its slack or the margin, on the live timer
proc others_fit {others what} {
  global sinks corners
  if {![others_in_window $others $what]} {
    return [list 0 {}]
  }
  set largest {SS 0.0 TT 0.0 FF 0.0}
  set cells {}
  dict for {instance shift} $others {
    foreach corner $corners {
      dict set largest $corner [expr {max([dict get $largest $corner], [dict get $shift $corner])}]
    }
    set cell [[get_pins [dict get $sinks $instance pin]] instance]
    dict set cells [get_full_name $cell] $cell
  }
  if {[dict size $cells] == 0} {
    return [list 1 {}]
  }
  cells_fit $cells $largest "$what, below the joined net" 1
}

proc apply_shifts {shifts} {
  global sinks means corners clock_count
  dict for {instance shift} $shifts {
    foreach corner $corners {
      dict set sinks $instance $corner latency [expr {[dict get $sinks $instance $corner latency] + [dict get $shift $corner]}]
      if {[dict get $sinks $instance clock] eq "clk"} {
        dict set means $corner clk [expr {[dict get $means $corner clk] + [dict get $shift $corner] / $clock_count}]
      }
    }
  }
}

# Upper nets of the leaves under the same gate within reach of a leaf's buffer, each with its leaf
# nearest to that buffer, whose latency stands in for the one the leaf would get there
proc sibling_uppers {net} {
  global leaves block reach roots
  set leaf_buffer [[driver_of [$block findNet $net]] getInst]
  set upper [[$leaf_buffer findITerm A] getNet]
  set root [tree_root [$block findNet $net]]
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
    set name [$candidate_upper getName]
    if {[dict exists $nearest $name] && [lindex [dict get $nearest $name] 1] <= $gap} {
      continue
    }
    if {![dict exists $roots $candidate]} {
      dict set roots $candidate [tree_root [$block findNet $candidate]]
    }
    if {[dict get $roots $candidate] eq $root} {
      dict set nearest $name [list $candidate $gap]
    }
  }
  return $nearest
}

proc join_accept {net_name load movers price} {
  global joined_load joined_members
  dict set joined_load $net_name [expr {$load + ([dict exists $joined_load $net_name] ? [dict get $joined_load $net_name] : 0.0)}]
  dict lappend joined_members $net_name {*}$movers
  apply_shifts [dict get $price others]
}

set sized {}
set sized_hops {}
dict for {net members} $leaves {
  set ports [leaf_ports $members]
  lassign [offset_range $ports] low worst
  if {[llength $ports] == 0 || $low <= 0.0 || $worst <= $skew_target} {
    continue
  }
  # The chain stops below a buffer that clocks more than 200 registers. A larger input shifts the
  # other loads of the net above the chain by a fraction of a ps, which is not timed here.
  set chain {}
  set driver [driver_of [$block findNet $net]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set inst [$driver getInst]
    if {[llength $chain] > 0 && [llength [registers_below [[$inst findITerm Y] getNet]]] > 200} {
      break
    }
    lappend chain $inst
    set driver [driver_of [[$inst findITerm A] getNet]]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set affected [lsort -unique [registers_below [[[lindex $chain end] findITerm Y] getNet]]]
  set base [clock_arrivals $affected]
  set others [lmap instance $affected {
    if {$instance in $ports || $instance ni $port_registers} {
      continue
    }
    set instance
  }]
  set others_before [shifted_offset $others $base $base]
  set originals [lmap inst $chain { $inst getMaster }]
  set current $worst
  set rounds {}
  for {set round 0} {$round < 6 && $current > $skew_choice} {incr round} {
    set best ""
    foreach inst $chain {
      set start [$inst getMaster]
      foreach master [larger_masters $start] {
        $inst swapMaster $master
        set arrivals [clock_arrivals $affected]
        set leaf_worst [shifted_offset $ports $base $arrivals]
        set others_worst [shifted_offset $others $base $arrivals]
        if {$others_worst <= max($others_before, $skew_target) && ($best eq "" || $leaf_worst < [lindex $best 0] - 0.1)} {
          set best [list $leaf_worst $inst $master]
        }
      }
      $inst swapMaster $start
    }
    if {$best eq "" || [lindex $best 0] > $current - 0.5} {
      break
    }
    lassign $best current inst master
    $inst swapMaster $master
    lappend rounds [list $current [lmap inst $chain { $inst getMaster }]]
  }
  set_masters $chain $originals
  if {[llength $rounds] == 0} {
    note [format "%s: port registers up to %+.1f ps, and no larger buffer on its chain brings them nearer" $net $worst]
    continue
  }

  # Each round's sizes, the last first, are judged on the live timer against the slacks before at
  # the inputs of every register below the chain and at the worst ends of paths out of them.
  set ends [register_path_ends $affected]
  set kept ""
  foreach entry [lreverse $rounds] {
    lassign $entry result masters
    set_masters $chain $masters
    lassign [ends_fit $ends $net] fits hops
    if {$fits} {
      set kept $entry
      break
    }
  }
  if {$kept eq ""} {
    set_masters $chain $originals
    note [format "%s: port registers up to %+.1f ps; larger buffers would bring them to %+.1f ps, but paths\
      below the chain would lose too much" $net $worst $current]
    continue
  }
  lassign $kept current masters
  set final [clock_arrivals $affected]
  set changes {}
  foreach inst $chain original $originals master $masters {
    if {$master ne $original} {
      lappend changes [list $inst $original $master]
      lappend sized $inst
      lappend added $inst
      dict set touched [[[$inst findITerm A] getNet] getName] 1
      dict set touched [[[$inst findITerm Y] getNet] getName] 1
    }
  }
  dict for {name entry} $hops {
    dict set sized_hops $name $entry
  }
  set shifted {}
  dict for {instance arrival} $final {
    lassign [dict get $base $instance] late_before early_before
    lassign $arrival late_after early_after
    if {abs($late_after - $late_before) >= 0.1 || abs($early_after - $early_before) >= 0.1} {
      dict set shifted $instance [list [expr {$late_after - $late_before}] [expr {$early_after - $early_before}]]
    }
  }

  # The shifted registers' latencies, the means and the listed paths follow the measured shift.
  set count [llength [dict keys [dict filter $sinks script {instance sink} { expr {[dict get $sink clock] eq "clk"} }]]]
  set moves {}
  dict for {instance shift} $shifted {
    lassign $shift late early
    set corner_shift [dict create SS $late FF $early TT [expr {($late + $early) / 2.0}]]
    dict set moves $instance $corner_shift
    foreach corner $corners {
      dict set sinks $instance $corner latency \
        [expr {[dict get $sinks $instance $corner latency] + [dict get $corner_shift $corner]}]
      if {[dict get $sinks $instance clock] eq "clk"} {
        dict set means $corner clk [expr {[dict get $means $corner clk] + [dict get $corner_shift $corner] / $count}]
      }
    }
  }
  foreach corner $corners {
    dict set paths $corner [lmap path [dict get $paths $corner] {
      lassign $path check start end slack
      set launch [expr {[dict exists $moves $start] ? [dict get $moves $start $corner] : 0.0}]
      set capture [expr {[dict exists $moves $end] ? [dict get $moves $end $corner] : 0.0}]
      set slack [expr {$check eq "setup" ? $slack + $capture - $launch : $slack - $capture + $launch}]
      list $check $start $end [format %.2f $slack]
    }]
  }
  set names [join [lmap change $changes { lassign $change inst original master
    format "%s %s -> %s" [$inst getName] [$original getName] [$master getName] }] ", "]
  note [format "%s: port registers up to %+.1f ps, %.1f ps from the mean after %s; %d registers shifted, %d scan\
    hops delayed" $net $worst $current $names [dict size $shifted] [dict size $hops]]
}

set below {}
set depth {}
dict for {net members} $leaves {
  set chain {}
  set driver [driver_of [$block findNet $net]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    lappend chain [$driver getInst]
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  for {set level 0} {$level < [llength $chain]} {incr level} {
    set inst [lindex $chain $level]
    dict lappend below $inst $net
    dict set depth $inst [expr {[llength $chain] - $level}]
  }
}
# Every choice that reads the timer is made before the first change, because the timer crashed
# on its first query after a leaf had been moved (a trial on the layout of commit 0fda733).
set branch_choices {}
set chosen_leaves {}
proc any_below {inst marked} {
  global below
  foreach net [dict get $below $inst] {
    if {[dict exists $marked $net]} {
      return 1
    }
  }
  return 0
}
foreach inst [lsort -command {apply {{a b} {
  global depth
  expr {[dict get $depth $a] - [dict get $depth $b]}
}}} [dict keys $below]] {
  set upper_driver [driver_of [[$inst findITerm A] getNet]]
  if {$upper_driver eq "NULL" || ![is_buffer [$upper_driver getInst]]} {
    continue
  }
  set members {}
  set ports {}
  foreach net [dict get $below $inst] {
    foreach instance [dict get $leaves $net] {
      lappend members $instance
      if {[dict get $sinks $instance port] && [dict get $sinks $instance clock] eq "clk"} {
        lappend ports $instance
      }
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  lassign [offset_range $ports] low high
  if {$high <= $skew_target || $low <= 0.0} {
    continue
  }
  if {[any_below $inst $chosen_leaves]} {
    continue
  }
  set new_net [[[$upper_driver getInst] findITerm A] getNet]
  set gap [net_distance $inst $new_net]
  if {$gap > $reach} {
    note [format "%s: port registers %+.1f to %+.1f ps, and the net above %s lies %.1f um away" \
      [$inst getName] $low $high [[$upper_driver getInst] getName] $gap]
    continue
  }
  set load [move_load [$inst getMaster] A $gap]
  set price [join_price [$new_net getName] $load $members]
  if {$price eq ""} {
    note "[$inst getName]: port registers [format "%+.1f to %+.1f" $low $high] ps, and the load on [$new_net getName]\
      cannot be priced"
    continue
  }
  # what the branch gains: the stage it leaves, less the delay its load adds above it
  set stage [stage_delay [$upper_driver getInst]]
  set stage [dict map {corner value} $stage { expr {$value - [dict get $price movers $corner]} }]
  if {[dict get $stage SS] <= 0.0 || [dict get $stage FF] <= 0.0} {
    note "[$inst getName]: port registers [format "%+.1f to %+.1f" $low $high] ps, and its load on\
      [$new_net getName] costs more than the stage of [[$upper_driver getInst] getName]"
    continue
  }
  set after_low inf
  set after_high -inf
  foreach instance $ports {
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] - [dict get $stage $corner] - [dict get $means $corner clk]}]
      set after_low [expr {min($after_low, $offset)}]
      set after_high [expr {max($after_high, $offset)}]
    }
  }
  if {$after_high > $skew_choice || $after_low < -$skew_choice} {
    note [format "%s: port registers %+.1f to %+.1f ps, and %+.1f to %+.1f ps without the stage of %s" \
      [$inst getName] $low $high $after_low $after_high [[$upper_driver getInst] getName]]
    continue
  }
  lassign [branch_fits [dict get $below $inst] $stage [$inst getName]] fits hops
  if {!$fits} {
    continue
  }
  lassign [others_fit [dict get $price others] [$inst getName]] fits other_hops
  if {!$fits} {
    continue
  }
  join_accept [$new_net getName] $load $members $price
  foreach net [dict get $below $inst] {
    dict set chosen_leaves $net 1
  }
  set hops [dict merge $other_hops $hops]
  lappend branch_choices [list $inst $upper_driver $members $stage $hops $low $high $after_low $after_high $load]
}

# Late launches
# A setup path that extraction leaves under the margin at SS, launched from a leaf after the mean,
# has that leaf's buffer fed from the net above its driver, as a late branch has. On the layout of
# commit 0fda733 the pending buffers' fill select registers launched 545 ps into the clock, 74 ps
# after the mean, into the write data of bank 0, whose clock is advanced to 311 ps for its input hold.
set launch_leaves {}
set launch_choices {}
set starts {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $timing_margin -group_path_count 200 \
  -endpoint_path_count 1] {
  lappend starts [list [get_property $end startpoint] [get_property $end slack]]
}
foreach entry $starts {
  lassign $entry start slack
  if {[$start is_top_level_port]} {
    continue
  }
  set instance [[sta::sta_to_db_inst [$start instance]] getName]
  if {![dict exists $sinks $instance]} {
    continue
  }
  set net [dict get $sinks $instance net]
  if {[dict exists $leaves $net] && ![dict exists $launch_leaves $net]} {
    dict set launch_leaves $net $slack
  }
}
dict for {net slack} $launch_leaves {
  set offset [expr {[leaf_latency $net SS] - [dict get $means SS clk]}]
  set leaf_buffer [[driver_of [$block findNet $net]] getInst]
  if {$offset <= 0.0 || ![is_buffer $leaf_buffer]} {
    note [format "%s: launches a path at %.1f ps, %+.1f ps from the mean, and is left" $net $slack $offset]
    continue
  }
  set upper [[$leaf_buffer findITerm A] getNet]
  set needed [expr {$timing_margin - $slack}]

  # The net above the leaf's driver comes first, then the upper nets of nearby leaves under the same
  # gate that arrive early enough, the smallest gain first. Each stage is what the leaf gains.
  set options {}
  set upper_driver [driver_of $upper]
  if {$upper_driver ne "NULL" && [is_buffer [$upper_driver getInst]]
      && [net_distance $leaf_buffer [[[$upper_driver getInst] findITerm A] getNet]] <= $reach} {
    lappend options [list [[[$upper_driver getInst] findITerm A] getNet] [stage_delay [$upper_driver getInst]]]
  }
  set root [tree_root [$block findNet $net]]
  set siblings {}
  set seen {}
  dict for {candidate others} $leaves {
    set candidate_driver [driver_of [$block findNet $candidate]]
    if {$candidate_driver eq "NULL" || ![is_buffer [$candidate_driver getInst]]} {
      continue
    }
    set candidate_buffer [$candidate_driver getInst]
    set candidate_upper [[$candidate_buffer findITerm A] getNet]
    if {$candidate_upper eq $upper || [dict exists $seen $candidate_upper]
        || [distance [center $candidate_buffer] [center $leaf_buffer]] > $reach
        || [tree_root [$block findNet $candidate]] ne $root} {
      continue
    }
    dict set seen $candidate_upper 1
    set stage {}
    foreach corner $corners {
      dict set stage $corner [expr {[leaf_latency $net $corner] - [leaf_latency $candidate $corner]}]
    }
    if {[dict get $stage SS] >= $needed} {
      lappend siblings [list [dict get $stage SS] $candidate_upper $stage]
    }
  }
  foreach sibling [lsort -real -index 0 $siblings] {
    lappend options [lrange $sibling 1 2]
  }

  set chosen 0
  foreach option [expr {[dict exists $chosen_leaves $net] ? {} : [lrange $options 0 5]}] {
    lassign $option new_upper stage
    set load [move_load [$leaf_buffer getMaster] A [net_distance $leaf_buffer $new_upper]]
    set price [join_price [$new_upper getName] $load [dict get $leaves $net]]
    if {$price eq ""} {
      note "$net: launches a path at [format %.1f $slack] ps, and the load on [$new_upper getName] cannot be priced"
      continue
    }
    set stage [dict map {corner value} $stage { expr {$value - [dict get $price movers $corner]} }]
    if {[dict get $stage SS] < $needed} {
      note "$net: launches a path at [format %.1f $slack] ps, and with its load [$new_upper getName] gains only\
        [format %.1f [dict get $stage SS]] ps at SS"
      continue
    }
    set window 1
    foreach instance [dict get $leaves $net] {
      if {![dict get $sinks $instance port] || [dict get $sinks $instance clock] ne "clk"} {
        continue
      }
      foreach corner $corners {
        set after [expr {[dict get $sinks $instance $corner latency] - [dict get $stage $corner] - [dict get $means $corner clk]}]
        if {abs($after) > $skew_choice} {
          set window 0
        }
      }
    }
    if {!$window} {
      note "$net: launches a path at [format %.1f $slack] ps, and a port register on it would leave the window\
        on [$new_upper getName]"
      continue
    }
    lassign [branch_fits [list $net] $stage $net] fits hops
    if {!$fits} {
      continue
    }
    lassign [others_fit [dict get $price others] $net] fits other_hops
    if {$fits} {
      join_accept [$new_upper getName] $load [dict get $leaves $net] $price
      dict set chosen_leaves $net 1
      lappend launch_choices [list $net $slack $offset $leaf_buffer $new_upper $stage [dict merge $other_hops $hops]]
      set chosen 1
      break
    }
  }
  if {!$chosen} {
    note "$net: launches a path at [format %.1f $slack] ps, and none of [llength $options] upper nets fits"
  }
}

# Early port leaves, for a buffer ahead of their leaf buffer where no sibling leaf takes them
set early_choices {}
dict for {net members} $leaves {
  set ports [leaf_ports $members]
  if {[llength $ports] == 0} {
    continue
  }
  set worst 0.0
  set after 0.0
  set early 1
  foreach instance $ports {
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] - [dict get $means $corner clk]}]
      set worst [expr {max($worst, abs($offset))}]
      set after [expr {max($after, abs($offset + [dict get $buffer_delay $corner]))}]
      if {$offset >= 0.0} {
        set early 0
      }
    }
  }
  if {$early && $worst > $skew_target && $after <= $skew_choice} {
    dict set early_choices $net [branch_fits [list $net] $buffer_delay $net 1]
  }
}

# Port registers alone, for a leaf that no sibling takes: each register outside the window may move
# to a leaf of the same gate with a sink within 15 um of it that brings it under the target, the one
# with the smallest shift first. In run grade-900-signoff only one register of each late bank
# channel leaf was on a port path, and both had such a leaf 6 and 10 um away.
set roots {}
set register_choices {}
dict for {net members} $leaves {
  set root ""
  foreach instance [leaf_ports $members] {
    set offset 0.0
    foreach corner $corners {
      set offset [expr {max($offset, abs([dict get $sinks $instance $corner latency] - [dict get $means $corner clk]))}]
    }
    if {$offset <= $skew_target} {
      continue
    }
    if {$root eq ""} {
      set root [tree_root [$block findNet $net]]
    }
    set here [list [dict get $sinks $instance x] [dict get $sinks $instance y]]
    set choices {}
    dict for {candidate others} $leaves {
      if {$candidate eq $net} {
        continue
      }
      set gap inf
      foreach other $others {
        set gap [expr {min($gap, [distance $here [list [dict get $sinks $other x] [dict get $sinks $other y]]])}]
      }
      if {$gap > 15.0} {
        continue
      }
      if {![dict exists $roots $candidate]} {
        dict set roots $candidate [tree_root [$block findNet $candidate]]
      }
      if {[dict get $roots $candidate] ne $root} {
        continue
      }
      set after 0.0
      set shift {}
      foreach corner $corners {
        set latency [leaf_latency $candidate $corner]
        dict set shift $corner [expr {$latency - [dict get $sinks $instance $corner latency]}]
        set after [expr {max($after, abs($latency - [dict get $means $corner clk]))}]
      }
      if {$after <= $skew_choice} {
        lappend choices [list [tcl::mathfunc::max {*}[lmap value [dict values $shift] { expr {abs($value)} }]] \
          $candidate $shift $after $gap]
      }
    }
    foreach choice [lsort -real -index 0 $choices] {
      lassign $choice size candidate shift after gap
      set load [move_load [[$block findInst $instance] getMaster] CLK $gap]
      set price [join_price $candidate $load [list $instance]]
      if {$price eq ""} {
        note "$net: port register $instance, and the load on $candidate cannot be priced"
        continue
      }
      set shift [dict map {corner value} $shift { expr {$value + [dict get $price movers $corner]} }]
      set after 0.0
      foreach corner $corners {
        set after [expr {max($after, abs([dict get $sinks $instance $corner latency] + [dict get $shift $corner]\
          - [dict get $means $corner clk]))}]
      }
      if {$after > $skew_choice} {
        note [format "%s: port register %s would reach %.1f ps on %s with the %.1f fF it adds" $net $instance \
          $after $candidate $load]
        continue
      }
      set later [expr {[dict get $shift SS] > 0.0}]
      set stage [dict map {corner value} $shift { expr {abs($value)} }]
      set cells {}
      foreach clock_pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {[[sta::sta_to_db_inst [$clock_pin instance]] getName] eq $instance} {
          dict set cells [get_full_name [$clock_pin instance]] [$clock_pin instance]
        }
      }
      lassign [cells_fit $cells $stage $instance $later] fits hops
      if {!$fits} {
        continue
      }
      lassign [others_fit [dict get $price others] $instance] fits other_hops
      if {$fits} {
        join_accept $candidate $load [list $instance] $price
        dict lappend register_choices $net [list $instance $candidate $offset $after [dict merge $other_hops $hops] \
          $load $shift]
        break
      }
    }
  }
}

# The upper nets that a late leaf could join after the changes are priced now, while the timer runs.
dict for {net members} $leaves {
  set ports [leaf_ports $members]
  lassign [offset_range $ports] low high
  if {[llength $ports] == 0 || max(abs($low), abs($high)) <= $skew_target} {
    continue
  }
  set driver [driver_of [$block findNet $net]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  foreach upper_name [dict keys [sibling_uppers $net]] {
    load_sensitivity $upper_name
  }
}

# Changes from here on
set timer_open 0

# A pin moved to another net, after the hold delays that the move needs
proc retap {iterm new_net hops} {
  global touched
  set delayed 0
  dict for {name entry} $hops {
    incr delayed [delay_scan_input {*}$entry]
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] 1
  dict set touched [$new_net getName] 1
  list $old_net $delayed
}

set retapped {}
foreach choice $branch_choices {
  lassign $choice inst upper_driver members stage hops low high after_low after_high load
  if {[any_below $inst $retapped]} {
    continue
  }
  set new_net [[[$upper_driver getInst] findITerm A] getNet]
  lassign [retap [$inst findITerm A] $new_net $hops] old_net delayed
  foreach net [dict get $below $inst] {
    dict set retapped $net 1
  }
  foreach instance $members {
    foreach corner $corners {
      dict set sinks $instance $corner latency \
        [expr {[dict get $sinks $instance $corner latency] - [dict get $stage $corner]}]
    }
  }
  incr moved
  note [format "%s: port registers %+.1f to %+.1f ps; moved from %s to %s with %.1f fF, predicted %+.1f to %+.1f ps,\
    %d hold paths delayed by %d buffers" [$inst getName] $low $high [$old_net getName] \
    [$new_net getName] $load $after_low $after_high [dict size $hops] $delayed]

  # A tree buffer left without loads goes.
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    note "[[$upper_driver getInst] getName] drives nothing now and is removed"
    dict unset touched [$old_net getName]
    dict set touched [[[[$upper_driver getInst] findITerm A] getNet] getName] 1
    odb::dbInst_destroy [$upper_driver getInst]
    odb::dbNet_destroy $old_net
  }
}

foreach choice $launch_choices {
  lassign $choice net slack offset leaf_buffer new_net stage hops
  if {[dict exists $retapped $net]} {
    continue
  }
  lassign [retap [$leaf_buffer findITerm A] $new_net $hops] old_net delayed
  dict set retapped $net 1
  foreach instance [dict get $leaves $net] {
    foreach corner $corners {
      dict set sinks $instance $corner latency \
        [expr {[dict get $sinks $instance $corner latency] - [dict get $stage $corner]}]
    }
  }
  incr moved
  note [format "%s: launches a path at %.1f ps, %+.1f ps from the mean; moved from %s to %s, %.1f ps earlier at SS,\
    %d hold paths delayed by %d buffers" $net $slack $offset [$old_net getName] [$new_net getName] \
    [dict get $stage SS] [dict size $hops] $delayed]
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set old_driver [driver_of $old_net]
  if {$loads == 0 && $old_driver ne "NULL" && [is_buffer [$old_driver getInst]]} {
    note "[[$old_driver getInst] getName] drives nothing now and is removed"
    dict unset touched [$old_net getName]
    dict set touched [[[[$old_driver getInst] findITerm A] getNet] getName] 1
    odb::dbInst_destroy [$old_driver getInst]
    odb::dbNet_destroy $old_net
  }
}

# Delay at the inputs that the fast corner alone reads short
dict for {name entry} $fast_hops {
  delay_scan_input {*}$entry
}

# Hold hops out of the leaves made earlier by size
dict for {name entry} $sized_hops {
  delay_scan_input {*}$entry
}

# Tree buffers that drive nothing, left by the balance. The hold pass leaves them, because taking
# one out reroutes the net above it untimed: in run grade-900-eco the hold pass took out the two
# tree lanes' core buffers that its first pass had left without loads, and the rerouted gate nets
# launched the tree lanes' scan hops early enough to turn its predicted +5.0 ps of hold into -4.3 ps
# at FF.
foreach inst [expr {$hold_only ? {} : [$block getInsts]}] {
  if {![is_buffer $inst] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1} {
    continue
  }
  note "[$inst getName] drives nothing and is removed"
  dict unset touched [$net getName]
  dict set touched [[[$inst findITerm A] getNet] getName] 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr moved
}

# Port registers outside the window: their leaf moves to the upper net of the sibling leaf that
# brings them nearest the mean at every corner, within reach of the leaf's buffer.
dict for {net members} $leaves {
  set ports [leaf_ports $members]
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
  set nearest [sibling_uppers $net]
  # Every sibling that brings them under the target with the load the leaf adds is tried, the nearest
  # the mean first. The other registers below its upper net are held to the window and to the listed
  # paths, since the timer cannot be read after the first change.
  set choices {}
  dict for {upper_name entry} $nearest {
    set candidate [lindex $entry 0]
    set load [move_load [$leaf_buffer getMaster] A [net_distance $leaf_buffer [$block findNet $upper_name]]]
    set price [join_price $upper_name $load $members]
    if {$price eq ""} {
      note "$net: the load on $upper_name, the upper net of $candidate, cannot be priced"
      continue
    }
    set shift [dict map {corner value} [dict get $price movers] {
      expr {$value + [leaf_latency $candidate $corner] - [leaf_latency $net $corner]}
    }]
    set after 0.0
    foreach instance $ports {
      foreach corner $corners {
        set offset [expr {[dict get $sinks $instance $corner latency] + [dict get $shift $corner] - [dict get $means $corner clk]}]
        set after [expr {max($after, abs($offset))}]
      }
    }
    if {$after <= $skew_choice} {
      lappend choices [list $after $candidate $upper_name $load $shift $price]
    }
  }
  set best ""
  foreach choice [lsort -real -index 0 $choices] {
    lassign $choice after candidate upper_name load shift price
    if {![others_in_window [dict get $price others] $net]} {
      continue
    }
    set shifts [dict get $price others]
    foreach instance $members {
      dict set shifts $instance $shift
    }
    if {[shift_fits $shifts $net [dict get $price others]]} {
      set best $candidate
      set best_worst $after
      break
    }
  }
  if {$best ne ""} {
    set new_upper [$block findNet $upper_name]
    set input [$leaf_buffer findITerm A]
    $input disconnect
    $input connect $new_upper
    join_accept $upper_name $load $members $price
    set moved_shifts {}
    foreach instance $members {
      dict set moved_shifts $instance $shift
    }
    apply_shifts $moved_shifts
    dict set touched [$upper getName] 1
    dict set touched [$new_upper getName] 1
    incr moved
    set change [lmap corner $corners { format "%s %.1f" $corner [dict get $shift $corner] }]
    note "$net: port registers up to [format %.1f $worst] ps from the mean; [$leaf_buffer getName] moved from\
      [$upper getName] to [$new_upper getName], the upper net of $best, with [format %.1f $load] fF for a shift of\
      $change ps and [format %.1f $best_worst] ps from the mean"
    continue
  }

  # Failing that, each port register outside the window moves alone to a nearby leaf, if every one
  # of the leaf's has such a move.
  set outside [lmap instance $ports {
    set offset 0.0
    foreach corner $corners {
      set offset [expr {max($offset, abs([dict get $sinks $instance $corner latency] - [dict get $means $corner clk]))}]
    }
    if {$offset <= $skew_target} {
      continue
    }
    set instance
  }]
  set register_moves [expr {[dict exists $register_choices $net] ? [dict get $register_choices $net] : {}}]
  if {[llength $register_moves] > 0 && [llength $register_moves] == [llength $outside]} {
    foreach entry $register_moves {
      lassign $entry instance candidate offset after hops load shift
      set delayed [lindex [retap [[$block findInst $instance] findITerm CLK] [$block findNet $candidate] $hops] 1]
      apply_shifts [dict create $instance $shift]
      dict set sinks $instance net $candidate
      dict set leaves $net [lsearch -all -inline -not -exact [dict get $leaves $net] $instance]
      dict lappend leaves $candidate $instance
      incr moved
      note [format "%s: port register %s %.1f ps from the mean, moved to %s with %.1f fF for %.1f ps, %d hold paths\
        delayed by %d buffers" $net $instance $offset $candidate $load $after [dict size $hops] $delayed]
    }
    continue
  }

  # An early leaf with no sibling to take it gets a buffer of its own ahead of its leaf buffer.
  set early 1
  set after 0.0
  foreach instance $ports {
    foreach corner $corners {
      set offset [expr {[dict get $sinks $instance $corner latency] - [dict get $means $corner clk]}]
      if {$offset >= 0.0} {
        set early 0
      }
      set after [expr {max($after, abs($offset + [dict get $buffer_delay $corner]))}]
    }
  }
  if {!$early || $after > $skew_choice || ![dict exists $early_choices $net]} {
    note "$net: port registers up to [format %.1f $worst] ps from the mean, and neither a sibling leaf within\
      $reach um nor a buffer ahead of the leaf brings them under $skew_choice ps"
    continue
  }
  lassign [dict get $early_choices $net] fits hops
  if {!$fits} {
    continue
  }
  set delayed 0
  dict for {name entry} $hops {
    incr delayed [delay_scan_input {*}$entry]
  }
  incr delayed_leaves
  set inst [odb::dbInst_create $block $buffer_master clkbuf_eco_delay_$delayed_leaves]
  set output [odb::dbNet_create $block clknet_eco_delay_$delayed_leaves]
  $output setSigType CLOCK
  set input [$leaf_buffer findITerm A]
  $input disconnect
  [$inst findITerm A] connect $upper
  [$inst findITerm Y] connect $output
  $input connect $output
  lassign [$leaf_buffer getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set touched [$upper getName] 1
  dict set touched [$output getName] 1
  incr moved
  foreach instance $members {
    foreach corner $corners {
      dict set sinks $instance $corner latency \
        [expr {[dict get $sinks $instance $corner latency] + [dict get $buffer_delay $corner]}]
    }
  }
  note [format "%s: port registers up to %.1f ps from the mean, before it; [$inst getName] put ahead of\
    [$leaf_buffer getName] for %.1f ps from the mean, %d hold paths delayed by %d buffers" $net $worst $after \
    [dict size $hops] $delayed]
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

note "$moved leaves moved, [llength $sized] leaf chain buffers sized up, $buffered leaf buffers added"
if {$hold_only && $hold_buffers + [dict size $fast_hops] == 0} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  close $report
  htv_check_connections
  write_db $::env(HTV_ECO_OUTPUT)
  exit
}
if {$moved + $buffered + $hold_buffers + $hop_count + [llength $sized] == 0} {
  error "the clock ECO found nothing to change"
}

# Legalize the new buffers with every other cell LOCKED
source $::env(HTV_FLOW_DIR)/eco_route.tcl
eco_legalize $added
foreach inst $added {
  lassign [center $inst] x y
  note "[$inst getName] placed at [format %.2f $x] [format %.2f $y]"
}
global_connect

# Changed nets routed again
eco_reroute [dict keys $touched]
note "[dict size $touched] nets changed"
if {[info exists ::env(HTV_ECO_STOP)] && $::env(HTV_ECO_STOP) eq "global_route"} {
  close $report
  exit
}

# The first pass routes every net again, because its route of the changed nets alone stalled in the
# bank channel (run grade-900-eco).
eco_detailed_route $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(RESULTS_DIR)/${stem}_maze.log [expr {!$hold_only}]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
htv_check_connections
write_db $::env(HTV_ECO_OUTPUT)
