# SRAM clock pins on the register tree, placed between their own launch and capture registers
#
# Each macro gets a clock buffer of its own beside its pins, fed from the tree net that puts its
# clock where the registers writing into it still meet its 50 ps input hold and the registers
# taking its read data still meet theirs, at the slow and the fast corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Hold margin on both sides of each macro at the tree stage. It covers the difference between the
# tree stage's clock wire estimate and the extracted clock tree at the macros and their registers.
set hold_margin 30.0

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

# Arrival of the rising clock edge at a pin, midway between early and late, in ps
proc htv_arrival {iterm {corner slow}} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[htv_sta_pin $iterm] vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [sta::time_sta_ui [dict get $times $clock $corner]]
    }
  }
  return ""
}

# Worst slack of the register paths into (-to) or out of (-from) a macro, in ps; empty when there
# is none. Paths from ports are left out: until post_cts.tcl reads the constraints again, their
# budgets count from the ideal clock.
proc htv_macro_slack {macro direction delay corner} {
  set ends [find_timing_paths $direction $macro -path_delay $delay -corner $corner \
    -group_path_count 50 -endpoint_path_count 5]
  set worst ""
  foreach end $ends {
    if {[string first / [get_full_name [get_property $end startpoint]]] >= 0} {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Hold and setup of a macro's input and read paths, as a dict
proc htv_macro_timing {name} {
  set macro [sta::find_instance $name]
  set timing [dict create]
  foreach corner {slow fast} {
    dict set timing input_hold_$corner [htv_macro_slack $macro -to min $corner]
    dict set timing read_hold_$corner [htv_macro_slack $macro -from min $corner]
  }
  dict set timing input_setup [htv_macro_slack $macro -to max slow]
  dict set timing read_setup [htv_macro_slack $macro -from max slow]
  return $timing
}

# Nets of the tree below a net, through buffers and inverters but not through clock gates
proc htv_tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CLKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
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

# Bounds on a macro's clock arrival from its present timing, as {corner low high weight}: the
# hold margin on the read data and on the inputs at both corners, and no setup loss beyond zero
# slack at the slow corner. An input bound weighs three times a read bound, because the hold repair
# can still delay the read data at its capture registers but must not buffer the macro's inputs.
proc htv_bounds {timing slow fast margin} {
  set bounds {}
  foreach corner {slow fast} {
    set arrival [set $corner]
    set read [dict get $timing read_hold_$corner]
    set input [dict get $timing input_hold_$corner]
    lappend bounds [list $corner [expr {$read eq "" ? -1e9 : $arrival + $margin - $read}] 1e9 1.0]
    lappend bounds [list $corner -1e9 [expr {$input eq "" ? 1e9 : $arrival + $input - $margin}] 3.0]
  }
  set input_setup [dict get $timing input_setup]
  set read_setup [dict get $timing read_setup]
  lappend bounds [list slow [expr {$input_setup eq "" ? -1e9 : $slow - $input_setup}] \
    [expr {$read_setup eq "" ? 1e9 : $slow + $read_setup}] 1.0]
  return $bounds
}

# Cost of clock arrivals {slow fast} against bounds: ten for every weighted ps over a bound, less
# the room to the nearest finite bound up to 50 ps, so that a macro inside its window is centred
proc htv_cost {arrivals bounds} {
  set excess 0.0
  set room 1e9
  foreach bound $bounds {
    lassign $bound corner low high weight
    set arrival [lindex $arrivals [expr {$corner eq "slow" ? 0 : 1}]]
    set excess [expr {$excess + $weight * (max(0.0, $low - $arrival) + max(0.0, $arrival - $high))}]
    if {$low > -1e8} {
      set room [expr {min($room, $arrival - $low)}]
    }
    if {$high < 1e8} {
      set room [expr {min($room, $high - $arrival)}]
    }
  }
  return [expr {10.0 * $excess - min($room, 50.0)}]
}

# Distance in um from a pin to the nearest pin of a tree net
proc htv_distance {points pin_x pin_y dbu} {
  set distance 1e9
  foreach point $points {
    set distance [expr {min($distance, (abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)) / double($dbu))}]
  }
  return $distance
}

# The best feed for a buffer at a pin. Each candidate's arrival at the macro is predicted at both
# corners from the driver's arrival and a line of buffer delay against input wire length. Every um
# of input wire costs 0.5 on top, because long feed wires are where the tree stage's estimate and
# the extracted layout differ most (run record clock-estimate, section Results).
proc htv_feed {candidates pin_x pin_y bounds model dbu} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net slow fast points
    set distance [htv_distance $points $pin_x $pin_y $dbu]
    set arrivals {}
    foreach corner {slow fast} {
      lassign [dict get $model $corner] intercept slope
      lappend arrivals [expr {[set $corner] + $intercept + $slope * $distance}]
    }
    set cost [expr {[htv_cost $arrivals $bounds] + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Least-squares line {intercept slope} through {x y} samples, with the slope kept positive
proc htv_fit {samples} {
  set count [llength $samples]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
  set slope [expr {$spread > 0 ? max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread) : 0.0}]
  return [list [expr {($sum_y - $slope * $sum_x) / $count}] $slope]
}

estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
puts "Registers of clk at [format %.1f $register_mean] ps (slow, mean)"

# one buffer for each macro, on the pins it clocks
set macros [dict create]
foreach entry $::htv_macro_clocks {
  lassign $entry iterm root_name
  dict lappend macros [[$iterm getInst] getName] $iterm
  dict set roots [[$iterm getInst] getName] $root_name
}

# Tree nets with their driver's arrival and pin positions. A net that clocks registers is left
# out, because a buffer on it would make it an upper net with sinks (clock_leaves.tcl). The leaves
# are read here, after any change to them in post_cts.tcl.
set tree [dict create]
foreach root_name [lsort -unique [dict values $roots]] {
  set nets {}
  foreach net [htv_tree_nets [$block findNet $root_name]] {
    set sinks 0
    foreach member [$net getITerms] {
      set inst [$member getInst]
      if {[$member isInputSignal] && ![regexp {^(BUF|CLKBUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
          && ![string match clkload* [$inst getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      continue
    }
    set points {}
    set slow ""
    set fast ""
    foreach member [$net getITerms] {
      lassign [$member getAvgXY] ok x y
      lappend points [list $x $y]
      if {[$member isOutputSignal]} {
        set slow [htv_arrival $member slow]
        set fast [htv_arrival $member fast]
      }
    }
    if {$slow ne "" && $fast ne ""} {
      lappend nets [list $net $slow $fast $points]
    }
  }
  dict set tree $root_name $nets
}

# First feeds: 100 ps ahead of the registers' mean, with the buffer taken as 50 ps and 0.5 ps/um
# of input wire at SS (30 ps and 0.45 ps/um at FF). The passes below move each macro from there.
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
  set first [list [list slow [expr {$register_mean - 100.0}] [expr {$register_mean - 100.0}] 1.0]]
  set feed [htv_feed [dict get $tree [dict get $roots $name]] $pin_x $pin_y $first {slow {50.0 0.5} fast {30.0 0.45}} $dbu]
  [$buffer findITerm A] connect $feed
  dict set buffers $name $buffer
  incr index
}

# the buffers go on legal sites beside the macros before the wires are estimated
detailed_placement
estimate_parasitics -placement

# Each pass times every macro on its present feed, turns its slacks into bounds on its clock
# arrival at both corners and moves it to the feed predicted best. A new feed has its own input
# wire, so the buffer's delay is corrected by a slope fitted to wire length over every feed
# measured so far, and each macro ends on the feed where it measured best.
set best [dict create]
set samples [dict create slow {} fast {}]
for {set pass 0} {$pass < 4} {incr pass} {
  set moves {}
  dict for {name buffer} $buffers {
    set pin [lindex [dict get $macros $name] 0]
    set input [$buffer findITerm A]
    set slow [htv_arrival $pin slow]
    set fast [htv_arrival $pin fast]
    set bounds [htv_bounds [htv_macro_timing $name] $slow $fast $hold_margin]
    set cost [htv_cost [list $slow $fast] $bounds]
    set feed [lsearch -inline -index 0 [dict get $tree [dict get $roots $name]] [$input getNet]]
    lassign [$input getAvgXY] ok x y
    set distance [htv_distance [lindex $feed 3] $x $y $dbu]
    puts [format "pass %d %s on %s (%.0f um) at %.1f/%.1f ps (SS/FF), cost %.1f" \
      $pass $name [[$input getNet] getName] $distance $slow $fast $cost]
    if {![dict exists $best $name] || $cost < [lindex [dict get $best $name] 1]} {
      dict set best $name [list [$input getNet] $cost]
    }
    dict lappend samples slow [list $distance [expr {$slow - [lindex $feed 1]}]]
    dict lappend samples fast [list $distance [expr {$fast - [lindex $feed 2]}]]
    lappend moves [list $name $bounds $distance [expr {$slow - [lindex $feed 1]}] [expr {$fast - [lindex $feed 2]}]]
  }
  if {$pass == 3} {
    break
  }

  # Each macro keeps its own measured buffer delay, and only the change in input wire length is
  # taken from the fitted slope.
  set fit [dict create slow [htv_fit [dict get $samples slow]] fast [htv_fit [dict get $samples fast]]]
  puts [format "SRAM clock buffer delay %.1f ps + %.3f ps/um at SS, %.1f ps + %.3f ps/um at FF" \
    {*}[dict get $fit slow] {*}[dict get $fit fast]]
  set moved 0
  foreach move $moves {
    lassign $move name bounds distance slow_delay fast_delay
    set model [dict create]
    foreach corner {slow fast} {
      set slope [lindex [dict get $fit $corner] 1]
      dict set model $corner [list [expr {[set ${corner}_delay] - $slope * $distance}] $slope]
    }
    set input [[dict get $buffers $name] findITerm A]
    lassign [$input getAvgXY] ok x y
    set feed [htv_feed [dict get $tree [dict get $roots $name]] $x $y $bounds $model $dbu]
    if {$feed ne [$input getNet]} {
      $input disconnect
      $input connect $feed
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
dict for {name buffer} $buffers {
  set input [$buffer findITerm A]
  set feed [lindex [dict get $best $name] 0]
  if {[$input getNet] ne $feed} {
    $input disconnect
    $input connect $feed
  }
}
estimate_parasitics -placement

# result
dict for {name pins} $macros {
  set arrival [htv_arrival [lindex $pins 0] slow]
  set buffer [dict get $buffers $name]
  set timing [htv_macro_timing $name]
  set slacks {}
  foreach key {input_hold_slow input_hold_fast read_hold_slow read_hold_fast input_setup read_setup} {
    set value [dict get $timing $key]
    lappend slacks [expr {$value eq "" ? "none" : [format %.1f $value]}]
  }
  puts [format "SRAM clock of %s on %s at %.1f ps (mean %.1f), hold in %s/%s read %s/%s (SS/FF), setup in %s read %s" \
    $name [[[$buffer findITerm A] getNet] getName] $arrival $register_mean {*}$slacks]
}
