# B0 bank arbiter patched into the routed A0 database

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

set prefix "u_page_cache.u_bank_arbiter/"

# A0 database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_START)
read_sdc $::env(HTV_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires as the tree stage estimated them (flow/pre_cts.tcl)
set_wire_rc -clock -layer M5
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global router keeps the A0 routes and takes up the changed nets at the end. Trials can
# stop after placement or global routing (HTV_ECO_STOP=place or global_route).
set stop [expr {[info exists ::env(HTV_ECO_STOP)] ? $::env(HTV_ECO_STOP) : ""}]
set route [expr {$stop ne "place"}]
# HTV_ECO_ROUTE=open routes here as release 1.1 did, where the router may move clock wires. The
# make target takes it only when the held route fails.
set open_route [expr {[info exists ::env(HTV_ECO_ROUTE)] && $::env(HTV_ECO_ROUTE) eq "open"}]
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# Synthesized A0 and B0 netlists, each in a database of its own
proc read_netlist_db {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}
set a0_block [read_netlist_db $::env(HTV_ECO_A0_ODB)]
set b0_block [read_netlist_db $::env(HTV_ECO_B0_ODB)]

# Port bits of the arbiter instance and the top-level nets on them, read from the Verilog
# netlist because the linked database is flat
proc arbiter_ports {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set first [string first "\\u_page_cache.u_bank_arbiter  (" $text]
  if {$first < 0} {
    error "$netlist has no instance u_page_cache.u_bank_arbiter"
  }
  set body [string range $text $first [string first "\n  );" $text $first]]
  set ports [dict create]
  foreach {-> port expression} [regexp -all -inline {\.(\w+)\(([^\n]*)\)} $body] {
    set bits [split [string trim $expression "{} "] ,]
    set index [llength $bits]
    foreach bit $bits {
      incr index -1
      set name [string trim $bit]
      if {[string index $name 0] eq "\\"} {
        set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
      }
      if {[llength $bits] == 1} {
        dict set ports $port $name
      } else {
        dict set ports "$port\[$index\]" $name
      }
    }
  }
  return $ports
}
set a0_ports [arbiter_ports $::env(HTV_ECO_A0_NETLIST)]
set b0_ports [arbiter_ports $::env(HTV_ECO_B0_NETLIST)]
if {[lsort [dict keys $a0_ports]] ne [lsort [dict keys $b0_ports]]} {
  error "the A0 and B0 arbiters have different ports"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets below a net through buffers, the net first
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [[buffer_output $inst] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_nets $output]
      }
    }
  }
  return $found
}

# Loads of a net past buffers, as INSTANCE/PIN names
proc tree_loads {net} {
  set loads {}
  foreach member [tree_nets $net] {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

proc find_iterm {block name} {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Bounding box {x_min y_min x_max y_max} grown to take an instance
proc grow_box {box inst} {
  set bbox [$inst getBBox]
  if {$box eq ""} {
    return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  lassign $box x_min y_min x_max y_max
  return [list [expr {min($x_min, [$bbox xMin])}] [expr {min($y_min, [$bbox yMin])}] \
    [expr {max($x_max, [$bbox xMax])}] [expr {max($y_max, [$bbox yMax])}]]
}

proc is_arbiter {inst} {
  return [string match $::prefix* [$inst getName]]
}

# Direction of each port, from the B0 arbiter's cells
set outputs {}
set inputs {}
dict for {port name} $b0_ports {
  set net [$b0_block findNet $name]
  if {$net eq "NULL"} {
    error "B0 netlist has no net $name on port $port"
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_arbiter [$driver getInst]]} {
    lappend outputs $port
  } else {
    lappend inputs $port
  }
}
puts "Arbiter ports: [llength $inputs] input bits, [llength $outputs] output bits"

# Hook nets. The floorplan marks the arbiter's request and grant nets dont_touch, so they keep
# their A0 names and stay unbuffered through placement, the tree and repair.
set hooks [dict create]
foreach port [dict keys $a0_ports] {
  if {![regexp {^(fill_request|fill_grant|lookup_request|lookup_grant|lookup_bank\[\d+\]|lookup_row\[\d+\])$} $port]} {
    continue
  }
  set name [dict get $a0_ports $port]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "hook net $name of arbiter port $port is missing from the A0 database"
  }
  if {![$net isDoNotTouch]} {
    error "hook net $name of arbiter port $port is not dont_touch, so the flow may have buffered it"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "hook net $name of arbiter port $port has no driver"
  }
  if {([lsearch -exact $outputs $port] >= 0) != [is_arbiter [$driver getInst]]} {
    error "hook net $name of arbiter port $port is driven by [[$driver getInst] getName]"
  }
  dict set hooks $port $net
}
if {[dict size $hooks] != 15} {
  error "found [dict size $hooks] of the 15 hook nets: [dict keys $hooks]"
}
puts "Found the 15 hook nets of the arbiter"

# A dont_touch net refuses any change of its pins, so the hooks are opened for the edit and kept
# again before the repair.
dict for {port net} $hooks {
  $net setDoNotTouch 0
}

# Source net of each other input (clock, reset, fill bank and row): the driver of the port's A0
# net, found by its name and followed back through synthesis buffers that the flow has removed
set sources [dict create]
foreach port $inputs {
  if {[dict exists $hooks $port]} {
    dict set sources $port [dict get $hooks $port]
    continue
  }
  set net [$a0_block findNet [dict get $a0_ports $port]]
  set source NULL
  while {$source eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[$block findBTerm [[lindex $bterms 0] getName]] getNet]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "A0 net [$net getName] on port $port has no driver"
    }
    set iterm [find_iterm $block "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set source [$iterm getNet]
    } elseif {[is_buffer [$driver getInst]]} {
      set net [[buffer_input [$driver getInst]] getNet]
    } else {
      error "driver [[$driver getInst] getName] of port $port is missing"
    }
  }
  dict set sources $port $source
}

# Net of each output. The grants are hook nets. The bank controls go to the SRAMs, so each SRAM pin
# is found by its A0 name and followed back through repair and hold buffers to the net that the
# A0 arbiter drives. The new driver takes that net over.
set old_cells {}
foreach inst [$block getInsts] {
  if {[is_arbiter $inst]} {
    lappend old_cells $inst
  }
}
set port_nets [dict create]
foreach port $outputs {
  if {[dict exists $hooks $port]} {
    dict set port_nets $port [dict get $hooks $port]
    continue
  }
  set nets {}
  foreach load [tree_loads [$a0_block findNet [dict get $a0_ports $port]]] {
    if {[string match $prefix* $load]} {
      continue
    }
    set iterm [find_iterm $block $load]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "load $load of arbiter port $port is missing from the A0 database"
    }
    set net [$iterm getNet]
    while {1} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [is_arbiter [$driver getInst]]} {
        break
      }
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        error "load $load of arbiter port $port is not driven by the A0 arbiter"
      }
      set net [[buffer_input [$driver getInst]] getNet]
    }
    lappend nets $net
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != 1} {
    error "arbiter port $port reaches [llength $nets] nets driven by the A0 arbiter"
  }
  dict set port_nets $port [lindex $nets 0]
}
set port_net_names [lmap net [dict values $port_nets] {$net getName}]
if {[llength [lsort -unique $port_net_names]] != [llength $outputs]} {
  error "two arbiter outputs share a net in the A0 database"
}

# Anchors for the placement of the new cells: where the A0 arbiter read its inputs, and where
# its outputs go
set anchors [dict create]
foreach port $inputs {
  set points {}
  foreach net [tree_nets [dict get $sources $port]] {
    foreach iterm [$net getITerms] {
      if {[is_arbiter [$iterm getInst]] && [$iterm isInputSignal]} {
        lappend points [location $iterm]
      }
    }
  }
  if {[llength $points] > 0} {
    dict set anchors $port $points
  }
}
foreach port $outputs {
  set points {}
  foreach iterm [[dict get $port_nets $port] getITerms] {
    if {![is_arbiter [$iterm getInst]]} {
      lappend points [location $iterm]
    }
  }
  dict set anchors $port $points
}

# The arbiter's A0 flops (grants, bank choices and rows) are B0 registers too. Each stays where it
# is, on its clock leaf and in its scan chain, and only its D pin and the loads of its QN change.
set kept [dict create]
set removed {}
foreach inst $old_cells {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend removed $inst
    continue
  }
  set b0_inst [$b0_block findInst [$inst getName]]
  if {$b0_inst eq "NULL" || ![regexp {^DFF} [[$b0_inst getMaster] getName]]} {
    error "A0 arbiter flop [$inst getName] has no B0 twin, and its scan chain would break"
  }
  dict set kept [$inst getName] $inst
}
set old_cells $removed
puts "Keeping [dict size $kept] flops of the A0 arbiter"

# Timing of the arbiter's flops: at the slow corner the choice into them, and from them the
# grants into the fill engine and page cache and the bank controls into the SRAMs, and at the
# fast corner hold at both ends
proc report_arbiter_timing {flop_count} {
  global prefix
  estimate_parasitics -placement
  set arbiter_flops [get_cells -filter "ref_name =~ SDFH*" $prefix*]
  if {[llength $arbiter_flops] != $flop_count} {
    error "found [llength $arbiter_flops] arbiter flops in the timer, not $flop_count"
  }
  set data_pins [get_pins -of_objects $arbiter_flops -filter "lib_pin_name == D"]
  set scan_pins [get_pins -of_objects $arbiter_flops -filter "lib_pin_name == SI"]
  set grant_flops [get_cells $prefix*_grant\$*]
  if {[llength $grant_flops] != 2} {
    error "found [llength $grant_flops] grant flops in the arbiter, not 2"
  }
  report_checks -path_delay max -corner slow -to $data_pins -digits 1
  report_checks -path_delay max -corner slow -to $data_pins -group_path_count 60 \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -corner slow -from $grant_flops -digits 1
  report_checks -path_delay max -corner slow -from $grant_flops -group_path_count 20 \
    -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -corner slow -from $arbiter_flops -digits 1
  report_checks -path_delay min -corner fast -to $data_pins -digits 1
  report_checks -path_delay min -corner fast -from $arbiter_flops -digits 1
  report_checks -path_delay min -corner fast -through [get_cells $prefix*] -digits 1
  report_checks -path_delay min -corner fast -to $scan_pins -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# A0 timing, placement parasitics
set_propagated_clock [all_clocks]
puts "A0 arbiter timing"
report_arbiter_timing [dict size $kept]

# A0 arbiter out
set old_box ""
set old_names {}
foreach inst $old_cells {
  set old_box [grow_box $old_box $inst]
  lappend old_names [$inst getName]
}
set touched [dict create]
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
puts "Removed [llength $old_cells] cells of the A0 arbiter"

# Nets left without pins
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# B0 arbiter in
set b0_nets [dict create]
dict for {port name} $b0_ports {
  dict lappend b0_nets $name $port
}
dict for {name ports} $b0_nets {
  foreach port $ports {
    if {[llength $ports] > 1 && [lsearch -exact $outputs $port] >= 0} {
      error "B0 net $name carries the arbiter ports $ports"
    }
  }
}
set internal_nets [dict create]
set late_pins {}

# Pin of a B0 cell on the net that B0 gives it: an output's A0 net, a new net inside the arbiter,
# or for an input, later the nearest copy of its signal
proc connect_b0 {iterm b0_name} {
  global b0_nets port_nets late_pins internal_nets block prefix
  if {[dict exists $b0_nets $b0_name]} {
    set port [lindex [dict get $b0_nets $b0_name] 0]
    if {[dict exists $port_nets $port]} {
      $iterm connect [dict get $port_nets $port]
    } else {
      lappend late_pins [list $iterm $port]
    }
    return
  }
  if {![string match $prefix* $b0_name]} {
    error "B0 net $b0_name is neither a port nor inside the arbiter"
  }
  if {![dict exists $internal_nets $b0_name]} {
    # an A0 net of the same name may still be in use outside the arbiter
    set net_name $b0_name
    while {[$block findNet $net_name] ne "NULL"} {
      append net_name _b0
    }
    dict set internal_nets $b0_name [odb::dbNet_create $block $net_name]
  }
  $iterm connect [dict get $internal_nets $b0_name]
}

# Each kept flop's QN net stays and takes the B0 loads. The QN nets are mapped before any new
# cell is connected, so that no cell gets a new net in their place.
dict for {name inst} $kept {
  set b0_net [[[$b0_block findInst $name] findITerm QN] getNet]
  set net [[$inst findITerm QN] getNet]
  if {$b0_net eq "NULL" || $net eq "NULL"} {
    error "flop $name has no QN net in A0 or B0"
  }
  set b0_name [$b0_net getName]
  if {[dict exists $b0_nets $b0_name]} {
    if {$net ne [dict get $port_nets [lindex [dict get $b0_nets $b0_name] 0]]} {
      error "B0 flop $name drives an arbiter output from QN, and its A0 twin does not"
    }
  } elseif {[lsearch -exact [dict values $port_nets] $net] >= 0} {
    error "A0 flop $name drives an arbiter output from QN, and its B0 twin does not"
  } else {
    dict set internal_nets $b0_name $net
  }
}

# Placement buffers that the A0 flow put between the old logic and a kept flop's D stay where they
# are, so the new D net goes on the input of the first one. Removing them would move A0 cells
# outside the arbiter.
dict for {name inst} $kept {
  set iterm [$inst findITerm D]
  while {[$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_arbiter [$driver getInst]] || ![is_buffer [$driver getInst]]
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
    set iterm [buffer_input [$driver getInst]]
    puts "Keeping buffer [[$driver getInst] getName] in front of $name/D"
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    dict unset touched [$old_net getName]
    odb::dbNet_destroy $old_net
  }
  connect_b0 $iterm [[[[$b0_block findInst $name] findITerm D] getNet] getName]
}

# New cells. The A0 flow swaps every flop for its scan twin, so the age flops are made as SDFH
# directly.
set new_cells {}
set flops {}
foreach b0_inst [$b0_block getInsts] {
  if {![is_arbiter $b0_inst] || [dict exists $kept [$b0_inst getName]]} {
    continue
  }
  set master_name [[$b0_inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_} $master_name -> drive]} {
    set master_name SDFHx${drive}_ASAP7_75t_L
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [$b0_inst getName]]
  lappend new_cells $inst
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  }
  foreach b0_iterm [$b0_inst getITerms] {
    set b0_net [$b0_iterm getNet]
    if {$b0_net eq "NULL" || [$b0_net getSigType] in {POWER GROUND}} {
      continue
    }
    connect_b0 [$inst findITerm [[$b0_iterm getMTerm] getName]] [$b0_net getName]
  }
}
if {[llength $flops] != 16} {
  error "B0 adds [llength $flops] flops to the arbiter, not the 16 age flops"
}
puts "Added [llength $new_cells] cells of the B0 arbiter, [llength $flops] of them flops"

# Starting places: each new cell goes to the mean of its neighbours, which are the other new
# cells on its nets and the A0 pins at the ports, repeated until the places settle
lassign $old_box x_min y_min x_max y_max
set center [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set places [dict create]
set neighbours [dict create]
set late_ports [dict create]
foreach entry $late_pins {
  lassign $entry iterm port
  dict lappend late_ports [[$iterm getInst] getName] $port
}
foreach inst $new_cells {
  set name [$inst getName]
  dict set places $name $center
  set cells {}
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $is_new $other_name]} {
        lappend cells $other_name
      } else {
        lappend points [location $other]
      }
    }
  }
  if {[dict exists $late_ports $name]} {
    foreach port [dict get $late_ports $name] {
      if {[dict exists $anchors $port]} {
        lappend points {*}[dict get $anchors $port]
      }
    }
  }
  dict set neighbours $name [list [lsort -unique $cells] $points]
}
for {set round 0} {$round < 50} {incr round} {
  dict for {name entry} $neighbours {
    lassign $entry cells points
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $cells {
      lassign [dict get $places $cell] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Fillers go until routing is done. Their names follow their rows and sites, so the gaps away
# from the change are filled again with the same cells.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
}
remove_fillers
puts "Removed $fillers fillers"

# Legalize with every A0 cell LOCKED
set locked {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  dict set start_places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The new cells sit in the bank channel under A0's clock wires, which the ECO route keeps. Three
# free sites each side keep their pins from crowding the few tracks left there.
set padded {}
foreach inst $new_cells {
  lappend padded [sta::find_instance [$inst getName]]
}
set_placement_padding -instances $padded -left 3 -right 3
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Net of a tree whose nearest pin is closest to a pin of a new cell
proc nearest_net {nets iterm} {
  lassign [location $iterm] x y
  set best NULL
  set best_distance 0
  foreach net $nets {
    foreach other [$net getITerms] {
      lassign [location $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Inputs on the nearest copy of their signal
set clock_pins {}
foreach entry $late_pins {
  lassign $entry iterm port
  if {$port eq "clk"} {
    lappend clock_pins $iterm
    continue
  }
  set net [nearest_net [tree_nets [dict get $sources $port]] $iterm]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Scan enable
set scan_enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach inst $flops {
  set iterm [$inst findITerm SE]
  set net [nearest_net $scan_enable_nets $iterm]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Each new flop joins the nearest leaf of the clk tree, at most four to a leaf so that no leaf
# gains much load. The tree itself is not rebuilt. Nets that clock SRAMs are left out, because
# they are tapped about 100 ps early for the macros' hold.
set leaves {}
foreach net [tree_nets [dict get $sources clk]] {
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_buffer $inst] || [$inst isBlock])} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}
set joined [dict create]
set branches [dict create]
set a0_wires [dict create]
foreach iterm $clock_pins {
  set open_leaves {}
  foreach net $leaves {
    if {![dict exists $joined [$net getName]] || [dict get $joined [$net getName]] < 4} {
      lappend open_leaves $net
    }
  }
  if {[llength $open_leaves] == 0} {
    set open_leaves $leaves
  }
  set net [nearest_net $open_leaves $iterm]
  if {![dict exists $branches [$net getName]]} {
    set wire [$net getWire]
    $wire detach
    dict set a0_wires [$net getName] $wire
  }
  $iterm connect $net
  dict incr joined [$net getName]
  dict set touched [$net getName] 1
  dict lappend branches [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  puts "[[$iterm getInst] getName] joins clock leaf [$net getName] ([llength [$net getITerms]] pins)"
}

# Scan chain. A0 orders each chain by clock leaf, because a shift hop between two leaves carries
# their skew into its hold check. The new flops go into a clk chain after a flop that shares a
# leaf with some of them, nearest first, and they change leaf as seldom as they can.
set chains {}
set file [open $::env(HTV_ECO_A0_CHAINS)]
foreach line [split [read $file] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend chains [split $line " "]
  }
}
close $file

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

set leaf_points [dict create]
foreach inst $flops {
  dict lappend leaf_points [leaf_of $inst] [location [$inst findITerm CLK]]
}
set best ""
set best_distance 0
foreach chain $chains {
  if {[lindex $chain 1] ne "clk"} {
    continue
  }
  set members [lrange $chain 3 end]
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set inst [$block findInst [lindex $members $position]]
    set leaf [leaf_of $inst]
    lassign [location [$inst findITerm CLK]] x y
    if {[dict exists $leaf_points $leaf]} {
      set points [dict get $leaf_points $leaf]
      set distance 0
    } else {
      set points [concat {*}[dict values $leaf_points]]
      set distance 1e9
    }
    set nearest 1e12
    foreach point $points {
      lassign $point other_x other_y
      set nearest [expr {min($nearest, abs($x - $other_x) + abs($y - $other_y))}]
    }
    set distance [expr {$distance + $nearest}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list [lindex $chain 0] $position]
      set best_distance $distance
    }
  }
}
lassign $best chain_number position
set chain [lindex $chains $chain_number]
set members [lrange $chain 3 end]
set previous [$block findInst [lindex $members $position]]
set following [$block findInst [lindex $members $position+1]]

set order {}
set left $flops
set here [location [$previous findITerm CLK]]
set leaf [leaf_of $previous]
while {[llength $left] > 0} {
  set pick 0
  set pick_cost 0
  for {set index 0} {$index < [llength $left]} {incr index} {
    set inst [lindex $left $index]
    lassign [location [$inst findITerm CLK]] x y
    set cost [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {[leaf_of $inst] ne $leaf} {
      set cost [expr {$cost + 1e9}]
    }
    if {$index == 0 || $cost < $pick_cost} {
      set pick $index
      set pick_cost $cost
    }
  }
  set inst [lindex $left $pick]
  lappend order $inst
  set here [location [$inst findITerm CLK]]
  set leaf [leaf_of $inst]
  set left [lreplace $left $pick $pick]
}

# The A0 link may run through buffers. Those that serve the scan path alone (hold buffers) stay
# between the last new flop and the following flop, and the first one that also serves
# functional loads is where the link is cut.
set chain_net [[$previous findITerm QN] getNet]
set scan_load "[$following getName]/SI"
set link [$following findITerm SI]
set pin $link
set scan_only 1
while {[$pin getNet] ne $chain_net} {
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    error "scan chain $chain_number does not run from [$previous getName] to [$following getName]"
  }
  if {[tree_loads [$pin getNet]] ne [list $scan_load]} {
    set scan_only 0
  }
  set pin [buffer_input [$driver getInst]]
  if {$scan_only} {
    set link $pin
  }
}
dict set touched [$chain_net getName] 1
foreach inst $order {
  [$inst findITerm SI] connect $chain_net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_qn"]
  }
  set chain_net [$output getNet]
}
dict set touched [[$link getNet] getName] 1
$link disconnect
$link connect $chain_net
dict set touched [$chain_net getName] 1
puts "Scan chain $chain_number takes the new flops after [$previous getName]"

set names [concat [lrange $members 0 $position] [lmap inst $order {$inst getName}] [lrange $members $position+1 end]]
lset chains $chain_number [concat [lrange $chain 0 1] [llength $names] $names]
set file [open $::env(RESULTS_DIR)/linnet_htv.scan_chains w]
puts $file "# Scan chains of linnet_htv B0, written by eco/b0_eco.tcl: chain, clock, length, then the flops from scan_in to scan_out"
foreach chain $chains {
  puts $file [join $chain " "]
}
close $file

dict for {port net} $hooks {
  $net setDoNotTouch 1
}
global_connect

# Every new pin is connected, and every changed net has a driver and a load
foreach inst [concat $new_cells [dict values $kept]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  if {[driver_of $net] eq "NULL"} {
    error "changed net $name has $loads loads and no driver"
  }
  if {$loads == 0} {
    puts "Warning: changed net $name has a driver and no load"
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# Repair of the new logic. The B0 netlist was mapped without places, so its drive strengths
# and buffering are those of synthesis. Every net that no new cell drives is dont_touch here, and
# so is every A0 cell on those nets, which the resizer must be free to buffer. An A0 cell that
# it swaps for another threshold voltage keeps the swap, because its place and footprint stay,
# and one that it sizes is set back.
# Stronger sizes of each new combinational cell, smallest first, outside the flow's dont_use list
proc stronger_masters {master} {
  if {![regexp {^([A-Z0-9]+x)(p?[0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> base size flavor library]} {
    return {}
  }
  set drive [expr {[string map {p .} [string trimleft $size p]] * ([string index $size 0] eq "p" ? 0.1 : 1.0)}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $base](p?\[0-9\]+(?:p\[0-9\]+)?)f?$library\$" $name -> other]} {
        continue
      }
      set other_drive [expr {[string map {p .} [string trimleft $other p]] * ([string index $other 0] eq "p" ? 0.1 : 1.0)}]
      set usable 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {$usable && $other_drive > $drive} {
        lappend found [list $other_drive $candidate]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A new gate with a slow output net is sized up before the resizer buffers it, because a size
# costs no cell of the ECO's 400 and a buffer does. The limit is the Liberty's 320 ps less the
# flow's slew margin.
proc size_new_drivers {} {
  global block is_new
  set limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set sized 0
  foreach name [dict keys $is_new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[load_slew $net] <= $limit} {
        continue
      }
      set start [[$inst getMaster] getName]
      foreach master [stronger_masters $start] {
        $inst swapMaster $master
        if {[load_slew $net] <= $limit} {
          break
        }
      }
      puts "Sized [$inst getName] from $start to [[$inst getMaster] getName], [format %.0f [load_slew $net]] ps at its loads"
      incr sized
    }
  }
  puts "Sized up $sized new cells"
}

proc repair_new_logic {parasitics} {
  global block is_new new_cells start_places locked touched
  set held {}
  set free_loads [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set free 0
    foreach iterm [$net getITerms] {
      if {[dict exists $is_new [[$iterm getInst] getName]]} {
        set free 1
      }
    }
    if {!$free || [$net getSigType] eq "CLOCK" || [string match scan_en* [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    } else {
      foreach iterm [$net getITerms] {
        dict set free_loads [[$iterm getInst] getName] 1
      }
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} {
      continue
    }
    dict set masters [$inst getName] [$inst getMaster]
    if {![dict exists $free_loads [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  estimate_parasitics $parasitics
  size_new_drivers
  estimate_parasitics $parasitics
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  foreach object $held {
    $object setDoNotTouch 0
  }
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getWidth] != [$master getWidth]} {
      puts "Setting [$inst getName] back from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
  }

  # Repair buffers are placed with the other new cells
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
      dict set is_new [$inst getName] 1
      lappend new_cells $inst
      puts "Repair added [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_new_logic -placement

# Cells added and moved. The frozen check pairs cells by name, so a new cell that takes the name
# of a removed A0 cell counts there as moved, not added.
proc report_eco_cells {} {
  global block start_places old_names
  set added 0
  set renamed 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
      incr added
      if {[lsearch -exact $old_names [$inst getName]] >= 0} {
        incr renamed
      }
    }
  }
  set moved 0
  dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      incr moved
    }
  }
  puts "ECO cells: [expr {$added - $renamed}] added, [expr {$moved + $renamed}] moved\
    ($moved A0 cells moved, $renamed new cells under A0 names), [llength $old_names] removed"
}
report_eco_cells

puts "B0 arbiter timing"
report_arbiter_timing [expr {[dict size $kept] + [llength $flops]}]

if {!$route} {
  write_db $::env(RESULTS_DIR)/6_0_eco_place.odb
  write_verilog $::env(RESULTS_DIR)/6_0_eco_place.v
  exit
}

# Changed nets routed again. The clock leaves that took the age flops keep their A0 wires, and the
# held-net route only adds their branches.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[dict exists $branches $name] && !$open_route} {
    continue
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Congestion is allowed here as in the A0 flow, and left to the detailed router.
global_route -end_incremental -allow_congestion

# The repair on placement alone left 92 pins over the 320 ps slew limit at SS once extracted (first
# routed B0 run), on new nets whose routes came out longer than their estimate. New gates are sized
# again on the global routes. A second repair there added 47 buffers and took the ECO over its 400
# cells, so this pass only sizes. A global route that ends with congestion keeps no routes to
# estimate from (EST-0005 on the A0 of run priced-moves), and the pass then reads the placement
# estimates again.
global_route -start_incremental
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "B0: $message, so the new gates are sized on placement estimates"
  estimate_parasitics -placement
}
size_new_drivers
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
report_eco_cells

set file [open $::env(RESULTS_DIR)/6_0_eco_branches.txt w]
dict for {name pins} $branches {
  puts $file "$name\t[join $pins \t]"
}
close $file

if {$open_route} {
  dict for {name wire} $a0_wires {
    odb::dbWire_destroy $wire
  }
  source $::env(HTV_FLOW_DIR)/eco_route.tcl
  eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_drc.rpt $::env(RESULTS_DIR)/6_0_eco_maze.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  report_eco_cells
  write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
  exit
}

# The detailed route runs in a scratch session of its own (eco/b0_route_held.tcl), because the
# router here moves the wires of untouched nets, the clock tree's among them. The incremental global
# route drops the wires of every net whose pins changed, so the leaves' A0 wires were detached
# before the age flops joined and go back now.
dict for {name wire} $a0_wires {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}
write_db $::env(RESULTS_DIR)/6_0_eco_global_route.odb
write_def $::env(RESULTS_DIR)/6_0_eco_global_route.def
write_verilog $::env(RESULTS_DIR)/6_0_eco_global_route.v
