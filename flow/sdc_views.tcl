# Reference pins of one mode, grade and corner, for the stand-alone SDC views
# The committed SDC is read as sign-off reads it, one corner a session with the extracted layout,
# so the register that the budgets count from is the one sign-off chooses. The constraints as read
# are written out too, for the view check to compare against.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_VIEWS_DB)
read_spef $::env(HTV_VIEWS_SPEF)

# sign-off's reading: scan pins held, driving cell on every input
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE) ::env(HTV_VIEW)
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC_SOURCE)

set name $::env(HTV_SDC_VIEW)
set references [open $::env(HTV_VIEWS_DIR)/$name.references w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts $references "$clock $label"
}
close $references
write_sdc -no_timestamp $::env(HTV_VIEWS_CHECK)/$name.expected.sdc

# the corner's Liberty files, for the view check's own OpenSTA session
set corner $::env(CORNERS)
set libraries [open $::env(HTV_VIEWS_CHECK)/$corner.libraries w]
puts $libraries [join $::env([string toupper $corner]_LIB_FILES) \n]
close $libraries
