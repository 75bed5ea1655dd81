# B0 hold on the extraction of the ECO's route

# The ECO repairs hold on estimated wires, where the skew between a new flop's clock leaf and the
# leaf of the register that it feeds does not show. On the A0 of run grade-900-eco the age flop
# fill_age[5] joined a leaf 83 ps ahead of bank_write[2], three gates on, and the extraction read
# -7.0 ps at FF. So every input that a session of the fast corner alone reads under the list margin
# gets a chain of the smallest buffers at its cell, as the A0 clock ECO's hold pass gives them: a
# scan input, or a data input with setup to spare for the buffers.

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_ECO_ODB)
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HTV_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HTV_ECO_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps
source $::env(HTV_FLOW_DIR)/net_check.tcl

# endpoints under the margin at FF alone (flow/hold_ends.tcl)
set target 5.0
set ends {}
set file [open $::env(HTV_HOLD_ENDS)]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line]} {
    lassign [split $line \t] name alone
    dict set ends $name $alone
  }
}
close $file

set added {}
set touched {}
source $::env(HTV_FLOW_DIR)/input_delay.tcl
set count 0
dict for {name alone} $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "B0 hold: $name at [format %.2f $alone] ps is a port, left"
    continue
  }
  set needed [expr {$target - $alone}]
  if {$needed <= 0.0} {
    continue
  }
  set spare [get_property $pin slack_max]
  set loss [expr {25.0 * ceil($needed / 10.0)}]
  if {![string match */SI $name] && ($spare eq "" || [string is alpha $spare] || $spare - $loss < $target)} {
    puts "B0 hold: $name at [format %.2f $alone] ps at FF alone, left with $spare ps of setup"
    continue
  }
  set buffers [delay_scan_input $pin $needed]
  incr count $buffers
  puts "B0 hold: $name at [format %.2f $alone] ps at FF alone, $buffers buffers at its input"
}
if {$count == 0} {
  puts "B0 hold: no input to delay, the database stays as it is"
  exit
}

# Legalize the new buffers with every other cell LOCKED, and route the changed nets again
source $::env(FASTROUTE_TCL)
source $::env(HTV_FLOW_DIR)/eco_route.tcl
global_route -start_incremental
remove_fillers
eco_legalize $added
global_connect
eco_reroute [dict keys $touched]
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_hold_drc.rpt $::env(RESULTS_DIR)/6_0_eco_hold_maze.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
htv_check_connections
puts "B0 hold: $count buffers"
write_db $::env(HTV_ECO_OUTPUT)
