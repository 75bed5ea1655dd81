# Connection check of the database after a script that edits nets. Every instance pin that names a
# net must be among that net's pins. A pin left on a net taken out, whose record a new net then
# took over, breaks this, and the routers and writers then disagree about the net: the DEF lists
# the net without the pin, the Verilog netlist with it, and the pin is never routed.
# Run on its own: openroad -exit flow/net_check.tcl with HTV_NET_CHECK_ODB set.
proc htv_check_connections {} {
  set block [ord::get_db_block]
  set listed [dict create]
  foreach net [$block getNets] {
    dict set listed [$net getId] [llength [$net getITerms]]
  }
  set named [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict incr named [$net getId]
      }
    }
  }
  set bad {}
  dict for {id count} $named {
    set listed_count [expr {[dict exists $listed $id] ? [dict get $listed $id] : 0}]
    if {$listed_count != $count} {
      set net [odb::dbNet_getNet $block $id]
      lappend bad "[$net getName] ($count pins name it, it lists $listed_count)"
    }
  }
  dict for {id count} $listed {
    if {![dict exists $named $id] && $count > 0} {
      lappend bad "[[odb::dbNet_getNet $block $id] getName] (no pin names it, it lists $count)"
    }
  }
  if {[llength $bad]} {
    foreach line [lrange $bad 0 19] {
      puts "Net connection broken: $line"
    }
    error "[llength $bad] nets disagree with the pins that name them"
  }
  puts "Net connections: every pin of [dict size $named] nets is listed by its net"
}

if {[info exists ::env(HTV_NET_CHECK_ODB)]} {
  read_db $::env(HTV_NET_CHECK_ODB)
  htv_check_connections
}
