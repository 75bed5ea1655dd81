# One stand-alone SDC view read in OpenSTA with the hand-off netlist, for scripts/check_views.py

set libraries [open $::env(HTV_SDC_LIBRARIES)]
foreach library [split [string trim [read $libraries]] \n] {
  read_liberty $library
}
close $libraries
read_verilog $::env(HTV_SDC_NETLIST)
link_design linnet_htv

puts "check_sdc_view: reading $::env(HTV_SDC_VIEW_FILE)"
read_sdc $::env(HTV_SDC_VIEW_FILE)
write_sdc -no_timestamp $::env(HTV_SDC_READ)
puts "check_sdc_view: written $::env(HTV_SDC_READ)"
