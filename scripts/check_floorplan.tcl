# Floorplan and scan targets of the placed design, run through the flow's 'make run'

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    lappend points [$vector get $i]
  }
  return $points
}

proc polygon_area {polygon} {
  set points [polygon_points $polygon]
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set this [lindex $points $i]
    set next [lindex $points [expr {($i + 1) % $count}]]
    set area [expr {$area + [um [$this getX]] * [um [$next getY]] - [um [$next getX]] * [um [$this getY]]}]
  }
  return [expr {abs($area) / 2.0}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[um [$box xMax]] > $x1 + 0.001 && [um [$box xMin]] < $x2 - 0.001 &&
                [um [$box yMax]] > $y1 + 0.001 && [um [$box yMin]] < $y2 - 0.001}]
}

set mode [expr {[info exists ::env(HTV_CHECK_MODE)] ? $::env(HTV_CHECK_MODE) : "func"}]
set odb_file [expr {[info exists ::env(HTV_CHECK_ODB)] ? $::env(HTV_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
set width $::env(HTV_DIE_WIDTH)
set height $::env(HTV_DIE_HEIGHT)
set notch_x $::env(HTV_NOTCH_X)
set notch_y $::env(HTV_NOTCH_Y)
puts "checking $odb_file in mode $mode"

# Constraints: every name matches, and every endpoint is constrained.
# Each pattern of an object query is looked up on its own, so one bad name among good ones shows.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {[llength $args] && [lsearch -glob $args -of_objects] < 0} {
      set flags [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [checked_COMMAND -quiet {*}$flags $pattern]]} {
          fail "COMMAND $pattern matches nothing"
        }
      }
    }
    return [checked_COMMAND {*}$args]
  }]
}

# the constraints as sign-off reads them, with the test pins held
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE)
set sdc [expr {$mode eq "shift" ? $::env(HTV_SHIFT_SDC) : $::env(HTV_SDC)}]
if {[catch {read_sdc $sdc} message]} {
  fail "$mode: reading [file tail $sdc] stopped: $message"
}
set clean [check_setup -verbose -multiple_clock -no_output_delay -loops -generated_clocks]
check {$clean} "$mode: no output without a delay, no loop and no register on two clocks"

# OpenSTA passes no clock edge through a clock gate whose test enable is held high, so in shift the
# registers behind the gates show as unclocked. Those are left to sign-off, which times them.
proc behind_clock_gate {pin_name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [file dirname $pin_name]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# An endpoint also counts as behind a clock gate when every register that launches it is.
proc launched_behind_clock_gate {pins} {
  set registers 0
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[sta::Pin_is_top_level_port $start]} {
      continue
    }
    if {![behind_clock_gate [get_full_name $start]]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

set open {}
set gated 0
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  foreach pin [lrange $error 1 end] {
    if {[string first / $pin] < 0} {
      set pins [get_ports $pin]
    } else {
      set pins [sta::find_pin [string map {[ \\[ ] \\]} $pin]]
    }
    if {$mode eq "shift" && ([behind_clock_gate $pin] || [launched_behind_clock_gate $pins])} {
      incr gated
    } else {
      lappend open $pin
    }
  }
}
check {[llength $open] == 0} "$mode: no unconstrained endpoint or unclocked register ([llength $open]: [lrange $open 0 4])"
if {$gated} {
  puts "note $gated endpoints and clock pins behind clock gates are untimed here in shift"
}

# Only the asynchronous resets may lack an input delay, and only where a maximum delay bounds them
set undelayed {}
foreach error [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $error 1 end] {
    lappend undelayed $port
  }
}
set allowed [expr {$mode eq "func" ? {ring_rst_n rst_n} : {}}]
check {[lsort $undelayed] eq $allowed} \
  "$mode: inputs without a delay are exactly the asynchronous resets ([llength $undelayed]: [lrange [lsort $undelayed] 0 4])"

if {$mode eq "shift"} {
  puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] ($failures failed)"
  exit [expr {$failures ? 1 : 0}]
}

# Outline: the L, with the page DMA's notch at the north-east corner
set outline {}
foreach point [polygon_points [$block getDieAreaPolygon]] {
  lappend outline [list [um [$point getX]] [um [$point getY]]]
}
set outline [lsort -unique $outline]
set expected [list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] \
  [list $notch_x $height] [list 0 $height]]
set same [expr {[llength $outline] == 6}]
foreach point $expected {
  set found 0
  foreach corner $outline {
    if {abs([lindex $corner 0] - [lindex $point 0]) < 0.001 && abs([lindex $corner 1] - [lindex $point 1]) < 0.001} {
      set found 1
    }
  }
  set same [expr {$same && $found}]
}
check {$same} "die is the L outline $width x $height with the notch from ($notch_x, $notch_y)"
set core_area [polygon_area [$block getCoreAreaPolygon]]

# Utilization at the start: cells and macros of the floorplan over the L core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set start_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $start_area / $core_area}]
check {abs($start_utilization - 52.0) <= 1.0} \
  "starting utilization [format %.1f $start_utilization]% of the L core ([format %.0f $core_area] um2), target 52%"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "note placed utilization [format %.1f [expr {100.0 * $placed_area / $core_area}]]% with taps and buffers, without fillers"

# Notch keep-out on every layer: blockage, obstructions, no rows, cells or grid
set die [$block getDieArea]
set die_x [um [$die xMax]]
set die_y [um [$die yMax]]
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
      [um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y &&
      [um [$box xMax]] >= $die_x && [um [$box yMax]] >= $die_y} {
    set blocked 1
  }
}
check {$blocked} "notch has a hard placement blockage"
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y &&
      [um [$box xMax]] >= $die_x && [um [$box yMax]] >= $die_y} {
    lappend layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $layers [$layer getName]] < 0} {
    lappend open_layers [$layer getName]
  }
}
check {[llength $open_layers] == 0} "notch is obstructed on every metal (open: $open_layers)"
set intruders 0
foreach row [$block getRows] {
  incr intruders [overlaps [$row getBBox] $notch_x $notch_y $die_x $die_y]
}
check {$intruders == 0} "no row reaches into the notch ($intruders)"
set intruders 0
foreach inst [$block getInsts] {
  incr intruders [overlaps [$inst getBBox] $notch_x $notch_y $die_x $die_y]
}
check {$intruders == 0} "no cell or macro in the notch ($intruders)"
set intruders 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr intruders [overlaps $box $notch_x $notch_y $die_x $die_y]
    }
  }
}
check {$intruders == 0} "no power grid shape in the notch ($intruders)"

# Rows beside macros: at least 14 um or none
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
    incr short
  }
}
check {$short == 0} "every row is at least 14 um long ($short shorter)"

# Macros: count, legality and the planned arrangement
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set banks [macros_of fakeram7_256x256]
set buffers [macros_of fakeram_256x128]
set fifos [macros_of fakeregfile_128x64]
check {[llength $banks] == 8 && [llength $buffers] == 6 && [llength $fifos] == $::env(DATA_LANES)} \
  "macros: [llength $banks] cache banks, [llength $buffers] pending buffers, [llength $fifos] lane FIFOs"

set macros [concat $banks $buffers $fifos]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {![$inst isFixed] || !$inside || [overlaps $box $notch_x $notch_y $die_x $die_y] ||
      [$box xMin] % 1 || [$box yMin] % 1} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [um [[$other getBBox] xMin]] [um [[$other getBBox] yMin]] \
        [um [[$other getBBox] xMax]] [um [[$other getBBox] yMax]]]} {
      lappend illegal [$inst getName]
    }
  }
}
check {[llength $illegal] == 0} "every macro is fixed, inside the L and clear of the others ([lsort -unique $illegal])"

# Cache banks: pins of each pair face an 18 um channel, 15 um between the rows, lower row flipped
set expected_orientation {MY R0 MY R0 R180 MX R180 MX}
set arranged 1
foreach bank $banks orientation $expected_orientation {
  if {[$bank getOrient] ne $orientation} {
    fail "bank [$bank getName] is [$bank getOrient], expected $orientation"
    set arranged 0
  }
}
foreach row {0 4} {
  foreach pair {0 2} {
    set left [[lindex $banks [expr {$row + $pair}]] getBBox]
    set right [[lindex $banks [expr {$row + $pair + 1}]] getBBox]
    set channel [um [expr {[$right xMin] - [$left xMax]}]]
    if {abs($channel - $::env(HTV_BANK_CHANNEL)) > 0.1 || [$right yMin] != [$left yMin]} {
      fail "bank channel [format %.2f $channel] um between [[lindex $banks [expr {$row + $pair}]] getName] and its pair"
      set arranged 0
    }
  }
}
set gap [um [expr {[[[lindex $banks 0] getBBox] yMin] - [[[lindex $banks 4] getBBox] yMax]}]]
set field_top [um [[[lindex $banks 0] getBBox] yMax]]
set field_right [um [[[lindex $banks 3] getBBox] xMax]]
if {abs($gap - $::env(HTV_BANK_ROW_GAP)) > 0.1} {
  fail "gap between bank rows is [format %.2f $gap] um"
  set arranged 0
}
foreach bank $banks {
  if {[um [[$bank getBBox] xMax]] > $notch_x} {
    fail "bank [$bank getName] is not in the west leg"
    set arranged 0
  }
}
check {$arranged} "cache banks in two rows of facing pairs, channels $::env(HTV_BANK_CHANNEL) um, rows $::env(HTV_BANK_ROW_GAP) um apart"

set arranged 1
foreach buffer $buffers orientation {MY R0 MY R0 MY R0} {
  set box [$buffer getBBox]
  if {[$buffer getOrient] ne $orientation || [um [$box xMin]] < $field_right - 0.1 || [um [$box yMax]] > $notch_y} {
    fail "pending buffer [$buffer getName] at ([format %.1f [um [$box xMin]]], [format %.1f [um [$box yMin]]]) [$buffer getOrient]"
    set arranged 0
  }
}
check {$arranged} "pending buffers in facing pairs under the notch"
set arranged 1
foreach fifo $fifos {
  if {[$fifo getOrient] ne "R0" || [um [[$fifo getBBox] yMin]] < $field_top || [um [[$fifo getBBox] xMax]] > $notch_x} {
    fail "lane FIFO [$fifo getName] is not in the north of the west leg facing west"
    set arranged 0
  }
}
check {$arranged} "lane FIFOs north of the bank field, pins facing the west edge"

# Free sites for the B0 change in the vertical bank channels
set channel_area 0.0
set channel_cells 0.0
foreach left {0 2} {
  set x1 [um [[[lindex $banks $left] getBBox] xMax]]
  set x2 [um [[[lindex $banks [expr {$left + 1}]] getBBox] xMin]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] >= $x1 && [um [$box xMax]] <= $x2 && [um [$box yMax]] <= $field_top} {
      set channel_area [expr {$channel_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ni {BLOCK CORE_SPACER} && [um [$box xMin]] >= $x1 && [um [$box xMax]] <= $x2 && [um [$box yMax]] <= $field_top} {
      set channel_cells [expr {$channel_cells + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
  }
}
set channel_free [expr {$channel_area - $channel_cells}]
check {$channel_area > 0 && $channel_cells <= 0.6 * $channel_area} \
  "bank channels [format %.0f [expr {100.0 * $channel_cells / max($channel_area, 1.0)}]]% used, [format %.0f $channel_free] um2 free for the B0 change"

# Pins: each interface on its planned edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc on_edge {name edge} {
  global width height notch_x notch_y field_top
  set box [pin_box $name]
  if {$box eq ""} {
    return 0
  }
  lassign $box x1 y1 x2 y2 layer
  if {[lsearch {M4 M5 M6 M7} $layer] < 0} {
    return 0
  }
  switch $edge {
    west { return [expr {$x1 < 0.001 && $y1 > $field_top}] }
    north { return [expr {abs($y2 - $height) < 0.001 && $x2 < $notch_x}] }
    south { return [expr {$y1 < 0.001 && $x1 > $notch_x - 1.0}] }
    notch_west { return [expr {abs($x2 - $notch_x) < 0.001 && $y1 > $field_top}] }
    notch_south { return [expr {abs($y2 - $notch_y) < 0.001 && $x1 > $notch_x}] }
  }
  return 0
}

set sides {
  {{^s_axis_} west} {{^verdict_} west} {{^preq_} notch_west} {{^pret_} notch_south} {{^ring_} south}
  {{^(clk|rst_n|scan_en|test_mode)$} notch_west}
  {{^scan_(in|out)\[1[45]\]$} south} {{^scan_(in|out)\[([0-9]|1[0-3])\]$} north}
}
set misplaced {}
set counted 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  foreach side $sides {
    lassign $side pattern edge
    if {[regexp $pattern $name]} {
      incr counted
      if {![on_edge $name $edge]} {
        lappend misplaced $name
      }
      break
    }
  }
}
check {$counted == $signal_ports} "every signal port has a planned edge ($counted of $signal_ports)"
check {[llength $misplaced] == 0} "every port on its edge, M4 to M7 ([lrange $misplaced 0 9])"

# Read data path order on the west edge, north to south
proc bits {name high} {
  set names {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set order [concat s_axis_tvalid s_axis_tready s_axis_tlast [bits s_axis_tuser 40] [bits s_axis_tdata 127] \
  verdict_valid verdict_ready [bits verdict_tag 7] verdict_pass]
set previous 1e9
set ordered 1
foreach name $order {
  set y [lindex [pin_box $name] 1]
  if {$y eq "" || $y >= $previous} {
    set ordered 0
  }
  set previous $y
}
check {$ordered} "west edge in the read data path's order, north to south"

# Routing layers: signals on M1 to M7, M8 and M9 for power only
check {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"} \
  "signal routing from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  # A routed wire has no shape access from Tcl, so its global route guides stand for its layers.
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M8 M9}} {
      incr high_signal
    }
  }
  foreach swire [$net getSWires] {
    incr high_signal
  }
}
check {$high_signal == 0} "no signal shape or route guide on M8 or M9 ($high_signal)"
set top_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend top_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set top_layers [lsort -unique $top_layers]
check {[lsearch $top_layers M8] >= 0 && [lsearch $top_layers M9] >= 0} "power grid reaches M8 and M9 ($top_layers)"

# Feed points for the drop analysis: the committed list is the one the grid gives
proc read_file {path} {
  if {![file exists $path]} {
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set fresh [read_file $::env(RESULTS_DIR)/linnet_htv_power_sources.toml]
set kept [read_file $::env(HTV_FLOW_DIR)/linnet_htv_power_sources.toml]
check {$fresh ne "" && $fresh eq $kept} "flow/linnet_htv_power_sources.toml matches the M9 straps of this grid"

# Supplies: every cell and macro on VDD and VSS
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose [$inst getName]
      }
    }
  }
}
check {[llength $loose] == 0} "every supply pin on its net ([llength $loose] loose: [lrange $loose 0 4])"
foreach net {VDD VSS} {
  set result [catch {check_power_grid -net $net} message]
  check {$result == 0} "grid of $net reaches every cell and macro"
}

# Scan: every plain flop swapped, enables on scan_en, flops in LVT
set plain {}
set scan 0
set high_vt {}
set loose_enable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF(HQN|HQ|LQN|LQ)x} $name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $name]} {
    incr scan
    if {![string match *_L $name]} {
      lappend high_vt [$inst getName]
    }
  }
}
check {[llength $plain] == 0} "every flop without a set or reset is a scan flop ($scan, plain: [lrange $plain 0 4])"
check {[llength $high_vt] == 0} "scan flops are LVT ([llength $high_vt] are not)"

# Port behind a net, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $driver_master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $driver_master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend loose_enable [$inst getName]
  }
  if {[string match ICG* $name] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend loose_enable [$inst getName]
  }
}
check {[llength $loose_enable] == 0} "every scan enable and clock gate test enable comes from scan_en ([lrange $loose_enable 0 4])"

# Chains, once stitched: scan_in[i] through SI pins to scan_out[i], one clock each.
# A chain counts as stitched once its scan_out is driven, through buffers or delay cells, by a scan flop.
proc driving_master {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Next stage of a chain behind a net, through buffers or delay cells: a scan flop, a port name or nothing
proc chain_next {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  # a repair buffer tree may split the net, so every branch is searched
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set next [chain_next [[[$iterm getInst] findITerm Y] getNet]]
      if {$next ne {}} {
        return $next
      }
    }
  }
  return {}
}

set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {[string match SDFH* [driving_master [[$block findBTerm "scan_out\[$chain\]"] getNet]]]} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "note scan chains are not stitched yet: scan_out is tied low"
} else {
  set members 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 14 ? "clk" : "ring_clk"}]
    set next [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set foreign 0
    set last ""
    while {[lindex $next 0] eq "flop" && $length <= $scan} {
      set flop [lindex $next 1]
      set last [$flop getName]
      incr length
      if {[source_port [$flop findITerm CLK]] ne $clock} {
        incr foreign
      }
      set next [chain_next [[$flop findITerm QN] getNet]]
    }
    incr members $length
    check {$length > 0 && $next eq [list port "scan_out\[$chain\]"] && $foreign == 0} \
      "chain $chain: $length flops on $clock from scan_in\[$chain\] to scan_out\[$chain\] ($foreign on another clock)"
    # a synchronizer's first stage may go metastable, so it must not drive a scan output
    check {![string match *first_stage* $last]} "chain $chain does not end on a synchronizer's first stage ($last)"
  }
  check {$members == $scan} "every scan flop is in a chain ($members of $scan)"
}

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / $cells}]
check {$share <= 32.0} "SLVT [format %.1f $share]% of $cells cells, limit 32%"

# Cells on the flow's dont-use list
# The scan flops and the clock gates on the list are placed on purpose, by the scan swap and the
# clock gate wrapper, so only the other patterns count.
set barred {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni {SDF* ICG*} && [string match $pattern [$master getName]]} {
      lappend barred "[$inst getName] ([$master getName])"
      break
    }
  }
}
check {[llength $barred] == 0} "no cell from the dont-use list ([llength $barred]: [lrange $barred 0 2])"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
