# Hold of the registers on the clock leaves that took the B0 age flops, at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_LEAF_ODB)
read_spef $::env(HTV_LEAF_SPEF)
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_cmd_units -time ps

# Each register is checked where it captures (its data and scan inputs) and where it launches (its
# outputs). The scan enable comes from a port and is left out.
set file [open $::env(HTV_LEAF_BRANCHES)]
set leaves [lmap line [split [string trim [read $file]] \n] {lindex [split $line \t] 0}]
close $file
puts [format "%-28s %9s %12s %12s  %s" leaf registers "capture ps" "launch ps" "worst capture pin"]
foreach name $leaves {
  set registers 0
  set capture inf
  set launch inf
  set worst_pin ""
  foreach clock_pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set cell [$clock_pin instance]
    incr registers
    foreach pin [get_pins -of_objects $cell] {
      if {$pin eq $clock_pin || [get_property $pin is_register_clock] || [get_nets -quiet -of_objects $pin] eq ""
          || [get_property $pin lib_pin_name] eq "SE"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack eq "" || [string is alpha $slack]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set launch [expr {min($launch, $slack)}]
      } elseif {$slack < $capture} {
        set capture $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$registers == 0} {
    error "clock leaf $name has no registers in $::env(HTV_LEAF_ODB)"
  }
  puts [format "%-28s %9d %12.2f %12.2f  %s" $name $registers $capture $launch $worst_pin]
}
