# Scan chains, stitched by location after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The nets kept for the B0 ECO (arbiter_nets.tcl) refuse any change of their pins, and a flop's
# SI can sit on one. A scan pin is no resizer change, so they are opened here and kept again at
# the end.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}

# Clock port behind a clock pin, through clock gates and buffers
proc htv_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan flops of each clock
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [htv_clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked by '$root'"
  }
  set location [$inst getLocation]
  dict lappend flops $root [list [lindex $location 0] [lindex $location 1] $inst]
}

# Serpentine order in bands 5.4 um tall, so consecutive flops are about a micron apart and each
# chain is a compact strip
source $::env(HTV_FLOW_DIR)/scan_order.tcl

# Output net of a flop, made if the flop's QN is unused
proc htv_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

set chain_file [open $::env(RESULTS_DIR)/linnet_htv.scan_chains w]
puts $chain_file "# Scan chains of linnet_htv, written by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"

set chain 0
foreach {clock count} {clk 14 ring_clk 2} {
  set order [htv_band_order [dict get $flops $clock] [expr {round(5.4 * $dbu)}]]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $order $first $last]

    # A synchronizer's first stage must not drive the scan output, so it never ends a chain.
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    # The scan input gets a buffer at its pin, as the floorplan gave every port that had loads.
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect [$input_port getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $previous
    set pin_box [$input_port getBBox]
    set core [$block getCoreArea]
    set buffer_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set buffer_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
    $input_buffer setLocation $buffer_x $buffer_y
    $input_buffer setPlacementStatus PLACED

    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [htv_output_net $block $inst]
    }

    # The RTL ties each scan output low until the chains are stitched. The port then gets a buffer
    # of its own, because the last flop's output also feeds functional logic.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $port_buffer setLocation {*}[[lindex $members end] getLocation]
    $port_buffer setPlacementStatus PLACED

    set names {}
    foreach inst $members {
      lappend names [$inst getName]
    }
    puts $chain_file "$chain $clock [llength $members] [join $names { }]"
    puts "Scan chain $chain on $clock: [llength $members] flops"
    incr chain
  }
}
close $chain_file

foreach net $kept_nets {
  $net setDoNotTouch 1
}
