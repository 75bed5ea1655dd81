# Clock sinks of the routed database at one corner, for the clock ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
read_spef $::env(HTV_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]

# register latencies as the port budgets count them: midway between early and late, macros left out
set corner $::env(CORNERS)
set latency {}
set mean {}
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set mean $clock [expr {[dict get $means $corner] * 1e12}]
  dict for {pin corners} $pins {
    dict set latency $pin [list $clock [expr {[dict get $corners $corner] * 1e12}]]
  }
}

# port registers
source $::env(HTV_FLOW_DIR)/clock_leaves.tcl
set registers {}
dict for {pin entry} $latency {
  dict set registers [sta::sta_to_db_inst [$pin instance]] 1
}
set block [ord::get_db_block]
set port_registers [htv_port_registers $registers]

# Leaves that the ECO may change: those with a port register more than 35 ps from the mean (20 at
# FF, where the tree is faster), and those with a clock pin slew over 45 ps (30 at FF). Without the
# lower offset at FF, a leaf flagged at SS had no paths listed at FF and could not move.
set slew_limit [expr {$corner eq "fast" ? 30 : 45}]
set offset_limit [expr {$corner eq "fast" ? 20 : 35}]
set flagged {}
dict for {pin entry} $latency {
  lassign $entry clock time
  set db_instance [sta::sta_to_db_inst [$pin instance]]
  set far [expr {abs($time - [dict get $mean $clock]) > $offset_limit && [dict exists $port_registers [$db_instance getName]]}]
  if {$far || [get_property $pin slew_max] > $slew_limit} {
    dict set flagged [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# One line a register clock pin
set out [open $::env(HTV_ECO_SINKS) w]
puts $out "# corner $corner mean_clk [format %.2f [dict get $mean clk]] mean_ring_clk [format %.2f [dict get $mean ring_clk]]"
puts $out "# pin instance net clock latency slew x y port"
set counted 0
set changeable {}
dict for {pin entry} $latency {
  lassign $entry clock time
  set sta_net [get_nets -of_objects $pin]
  set db_instance [sta::sta_to_db_inst [$pin instance]]
  set net [[sta::sta_to_db_net $sta_net] getName]
  set slew [expr {[get_property $pin slew_max] * 1.0}]
  set location [$db_instance getLocation]
  set port [dict exists $port_registers [$db_instance getName]]
  if {$port && $clock eq "clk"} {
    incr counted
  }
  if {[dict exists $flagged [get_full_name $sta_net]]} {
    lappend changeable [$pin instance]
  }
  puts $out [join [list [get_full_name $pin] [$db_instance getName] $net $clock [format %.2f $time] [format %.2f $slew] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}] $port] \t]
}
close $out

# The worst paths into and out of every register on those leaves, so that the ECO can shift their
# clocks and recompute each slack. One line a path: check, start, end and slack, with an empty name
# for a port or a macro.
proc register_name {pin} {
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return [$inst getName]
}
set out [open $::env(HTV_ECO_PATHS) w]
puts $out "# corner $corner: check start end slack"
set seen {}
foreach instance $changeable {
  foreach direction {-to -from} {
    foreach delay {max min} {
      set paths [find_timing_paths $direction $instance -path_delay $delay -group_path_count 8 \
        -endpoint_path_count 8 -unique_paths_to_endpoint]
      foreach path $paths {
        set start [register_name [get_property $path startpoint]]
        set end [register_name [get_property $path endpoint]]
        set key "$delay $start $end"
        if {[dict exists $seen $key]} {
          continue
        }
        dict set seen $key 1
        puts $out [join [list [expr {$delay eq "max" ? "setup" : "hold"}] $start $end \
          [format %.2f [get_property $path slack]]] \t]
      }
    }
  }
}
close $out
puts "Clock ECO sinks at $corner: [dict size $latency] register clock pins, $counted port registers on clk,\
  [llength $changeable] registers on [dict size $flagged] leaves that the ECO may change"
