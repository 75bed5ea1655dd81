# Supply mesh resistance for the final report

# The platform gives M8 and M9 no resistance, and the drop analysis stops on that (PSM-0021).
# The values are the extraction rules' sheet resistance per micron of the straps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The polygon die adds obstructions of its own over the notch. The final report deletes every
# obstruction before it writes the DEF, and stops on those (ODB-1111), so they are skipped.
rename odb::dbObstruction_destroy ::htv_destroy_obstruction
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::htv_destroy_obstruction $obstruction
  }
}

# The final report reads its SPEF once, which annotates one corner only, and its hold at the fast
# corner then came out up to 6 ps away from sign-off's. Each corner of the session reads it here.
if {[info commands ::htv_read_spef] eq ""} {
  rename ::read_spef ::htv_read_spef
  proc ::read_spef {args} {
    if {"-corner" in $args} {
      uplevel 1 [list ::htv_read_spef {*}$args]
      return
    }
    foreach corner $::env(CORNERS) {
      uplevel 1 [list ::htv_read_spef -corner $corner {*}$args]
    }
  }
}
