# Detailed route of an ECO on a routed database

# The detailed router can stop on a pin without an access point (DRT-1231) on a net that was not
# changed. That net's wires go as well, and the route runs again, at most four times. In run
# grade-900 the clock ECO's route stopped so twice, on two scan enable pins.
#
# A route that ends with violations runs once more on every net from the global route's guides. In
# run grade-900-eco the clock ECO's route stalled at 928 violations in the bank channel, where the
# changed nets found no room between wires that the router would not move, while the flow's full
# detailed route of the same placement had reached 0. With full set, the first route is a full one.
#
# A full route that still ends with violations has the nets of its markers routed again, up to three
# times. If any are left, the report is kept as *_left.rpt and the stage stops, so that no layout
# with markers goes on.
proc eco_detailed_route {drc_report maze_log {full 0}} {
  set block [ord::get_db_block]
  set arguments [list -output_drc $drc_report -output_maze $maze_log -verbose 1]
  if {$full} {
    eco_clear_wires
  }
  set repairs 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set violations [detailed_route_num_drvs]
      if {$violations == 0} {
        return
      }
      if {!$full} {
        puts "ECO route: $violations violations left, so every net is routed again from its guides"
        eco_clear_wires
        set full 1
        continue
      }
      set marked [eco_marker_nets $drc_report]
      if {$repairs == 3 || [llength $marked] == 0 || [llength $marked] > 200} {
        file copy -force $drc_report [file rootname $drc_report]_left.rpt
        error "ECO route: $violations violations left after $repairs rounds on the nets of the markers"
      }
      incr repairs
      puts "ECO route: $violations violations left, so [llength $marked] nets of the markers are routed again"
      foreach net $marked {
        puts "[$net getName] routed again for a marker"
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set retry {}
    foreach line [split $log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
        set split [string last / $word]
        set inst [$block findInst [string range $word 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          continue
        }
        set iterm [$inst findITerm [string range $word [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend retry [$iterm getNet]
        }
      }
    }
    if {[llength $retry] == 0 || $attempt == 4} {
      error $message
    }
    foreach net [lsort -unique $retry] {
      puts "[$net getName] routed again after DRT-1231"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

proc eco_clear_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Signal nets named in the router's violation report, with their wires
proc eco_marker_nets {drc_report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)} $line -> sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets $name $net
      }
    }
  }
  close $file
  dict values $nets
}

# New cells legalized with every other cell LOCKED
proc eco_legalize {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {20 10}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of the changed nets go, and the incremental global route takes the nets up again.
proc eco_reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
}
