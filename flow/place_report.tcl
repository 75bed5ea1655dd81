# Placed timing in functional mode at the slow corner, and the cell mix

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(HTV_REPORT_ODB)] ? $::env(HTV_REPORT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
# timed as the functional mode, with the test pins held
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE)
read_sdc $::env(HTV_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Worst paths, one for each pair of start and end registers with the bit indices dropped, so that
# a wide bus shows once
proc register_of {pin} {
  regsub -all {\[[0-9]+\]} [file dirname [get_full_name $pin]] {[*]} name
  return [regsub {\$_[A-Z0-9_]+$} $name {}]
}

set groups {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set end_pin [get_property [lindex $points end] pin]
  if {[get_property $end_pin name] eq "SI"} {
    continue
  }
  set key "[register_of [get_property [lindex $points 0] pin]] [register_of $end_pin]"
  if {[dict exists $groups $key]} {
    dict incr groups $key
    continue
  }
  if {[dict size $groups] == 10} {
    continue
  }
  set launch [file dirname [get_full_name [get_property [lindex $points 0] pin]]]
  set cells 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [file dirname [get_full_name $pin]] ne $launch} {
      incr cells
    }
  }
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  dict set groups $key 1
  dict set worst $key [list [get_property $path_end slack] $delay $cells]
}
puts [format "%-8s %-8s %-6s %-9s %-55s %s" slack delay cells endpoints startpoint endpoint]
dict for {key count} $groups {
  lassign [dict get $worst $key] slack delay cells
  puts [format "%-8.1f %-8.1f %-6d %-9d %-55s %s" $slack $delay $cells $count {*}$key]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# cell mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set scan 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match SDFH* $name]} { incr scan }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
puts "placed cells $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%, flops $flops, scan flops $scan, clock gates $gates"
