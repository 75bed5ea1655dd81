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
