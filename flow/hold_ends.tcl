# Hold endpoints under a margin, in a session of one corner alone

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
read_spef $::env(HTV_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HTV_ECO_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# one line an endpoint: pin and its worst hold slack in ps
set corner $::env(CORNERS)
set margin $::env(HTV_HOLD_LIST_MARGIN)
set out [open $::env(HTV_HOLD_ENDS) w]
puts $out "# corner $corner margin $margin worst [format %.2f [sta::worst_slack -min]]"
set listed 0
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  puts $out [join [list [get_full_name [$end pin]] [format %.2f [get_property $end slack]]] \t]
  incr listed
}
close $out
puts "Hold ends: $listed endpoints under $margin ps at the $corner corner alone, worst [format %.2f [sta::worst_slack -min]] ps"
