# Band order of placed objects, shared by the scan scripts

# Entries are {x y item} in database units. Bands of the given height are taken from the north,
# alternately west to east and east to west, so consecutive items stay close.
proc htv_band_order {entries band_height} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
  }
  set order {}
  set reverse 0
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {$reverse} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 2]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}
