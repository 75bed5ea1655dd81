# Wire geometry of every signal net of a database, for comparing two routes

# Stored wires are merged to centre-line runs on each layer and track, plus the via positions, so a
# route that is stored in another order still compares equal.
read_db $::env(HTV_ROUTE_ODB)
set out [open $::env(HTV_ROUTE_GEOMETRY) w]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "[$net getName]\t[$net getSigType]\tunrouted"
    continue
  }
  set pieces [dict create]
  set vias {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lappend vias "[[$box getTechVia] getName]@[$box xMin],[$box yMin]"
      } elseif {[$box getDX] >= [$box getDY]} {
        dict lappend pieces "[[$shape cget -layer] getName]:h:[$box yMin]:[$box yMax]" [list [$box xMin] [$box xMax]]
      } else {
        dict lappend pieces "[[$shape cget -layer] getName]:v:[$box xMin]:[$box xMax]" [list [$box yMin] [$box yMax]]
      }
    }
  }
  set runs {}
  foreach track [lsort [dict keys $pieces]] {
    set run {}
    foreach piece [lsort -integer -index 0 [dict get $pieces $track]] {
      lassign $piece low high
      if {$run ne {} && $low <= [lindex $run 1]} {
        lset run 1 [expr {max([lindex $run 1], $high)}]
      } else {
        if {$run ne {}} {
          lappend runs "$track:[join $run -]"
        }
        set run [list $low $high]
      }
    }
    lappend runs "$track:[join $run -]"
  }
  puts $out "[$net getName]\t[$net getSigType]\t[join $runs { }]\t[join [lsort -unique $vias] { }]"
}
close $out
