# Detailed route of the B0 ECO with every clock net held

# The router rips up and moves the wires of nets that the ECO never touched, the clock tree's
# among them, even when they are FIXED or dont_touch. So this scratch session, read from the DEF
# (the database crashes the router here), turns every clock net into a special net with its wires
# as special wires, which the router keeps as they are. The signal nets are routed as in any ECO,
# and eco/splice_routes.py moves their wires and the branches of the clock leaves back.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco_global_route.def
set block [ord::get_db_block]

# Branch nets. Each leaf that took age flops lends the A0 sink nearest to them to a net of its
# own, with their clock pins. The leaf itself is held with every A0 wire, and those still reach
# that sink's pin, so the branch joins the leaf there.
set branches {}
set file [open $::env(RESULTS_DIR)/6_0_eco_branches.txt]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  set leaf [$block findNet [lindex $fields 0]]
  set pins {}
  set x 0.0
  set y 0.0
  foreach pin [lrange $fields 1 end] {
    set split [string last " " $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    lappend pins $iterm
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set sink NULL
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || $iterm in $pins} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$sink eq "NULL" || $distance < $best} {
      set sink $iterm
      set best $distance
    }
  }
  set branch [odb::dbNet_create $block "[$leaf getName]__branch"]
  $branch setSigType CLOCK
  foreach iterm [concat $pins [list $sink]] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "[$branch getName]: [llength $pins] new clock pins join at [[$sink getInst] getName]"
  lappend branches $branch
}
close $file

# Held nets
proc hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        odb::dbSBox_create $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        continue
      }
      set point [$shape cget -point]
      if {[$box getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$box getTechVia] [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$box getVia] [$point getX] [$point getY] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

proc routable {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Clock nets are held. Signal nets keep their wires as a start, and the router may move them.
set held 0
set routed 0
foreach net [$block getNets] {
  if {![routable $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    hold $net
    incr held
  } elseif {[$net getWire] eq "NULL"} {
    incr routed
  }
}
puts "held clock nets $held, unrouted nets $routed ([llength $branches] branches)"

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
# The unheld ECO route is clean by the 7th pass, and the held one stalled from the 12th pass on in
# run b0-route-lock, so 14 passes bound it. The report of each pass shows what is left in one.
set report $::env(REPORTS_DIR)/6_0_eco_held_drc.rpt
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/6_0_eco_held_maze.log -verbose 1 \
  -droute_end_iter 14 -drc_report_iter_step 1

# The router's report lists each violation that is left.
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
  error "held-net route left $violations violations ($report)"
}
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    error "held-net route left [$net getName] unrouted"
  }
}
write_def $::env(RESULTS_DIR)/6_0_eco_held.def
