# Clock arrival of the register families at one corner, on placement wires or on an extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_FAMILIES_ODB)
if {$::env(HTV_FAMILIES_SPEF) ne ""} {
  read_spef $::env(HTV_FAMILIES_SPEF)
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
source $::env(HTV_FLOW_DIR)/clock_leaves.tcl

set corner $::env(CORNERS)
lassign [::clock_arrival::measure clk] name pins means
set mean [expr {[dict get $means $corner] * 1e12}]

# port registers
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers $inst 1
  }
}
set ports [htv_port_registers $registers]

# families by instance name; a port register counts in its own row and in its unit's
set families {}
dict for {pin corners} $pins {
  set time [expr {[dict get $corners $corner] * 1e12}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[\d\]\.u_data_lane/u_core/} $name]} {
    set family "data lane cores"
  } elseif {[regexp {^g_tree\[\d\]\.u_tree_lane/u_core/} $name]} {
    set family "tree lane cores"
  } elseif {[regexp {^(u_miss_tracker|u_verdict_queue|u_page_cache|u_stream_dist|u_config_shadow|u_pending_array|u_fill_engine|u_counters)[./]} $name -> unit]} {
    set family $unit
  } else {
    set family "other"
  }
  dict lappend families $family $time
  if {[dict exists $ports [$inst getName]]} {
    dict lappend families "port registers" $time
  }
}

set out [open $::env(HTV_FAMILIES_REPORT) w]
puts $out "# clk arrivals at $corner on $wires, $::env(HTV_FAMILIES_ODB)"
puts $out [format "%-18s %6s %8s %8s %8s %8s" family count mean min max "vs mean"]
puts $out [format "%-18s %6d %8.1f" all [dict size $pins] $mean]
foreach family [lsort [dict keys $families]] {
  set times [dict get $families $family]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $out [format "%-18s %6d %8.1f %8.1f %8.1f %+8.1f" $family [llength $times] $average \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$average - $mean}]]
}
close $out
