# Delay on a scan or data input: a chain of the smallest buffers at the input's cell. Each counts
# for 10 ps, about its delay into one input at FF, and for about 25 ps at SS. The caller keeps the
# new buffers in added and the changed nets in touched.
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_count 0
proc delay_scan_input {sta_pin needed} {
  global block hop_master hop_count added touched
  set inst [sta::sta_to_db_inst [$sta_pin instance]]
  set name [get_full_name $sta_pin]
  set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
  set net [$iterm getNet]
  dict set touched [$net getName] 1
  lassign [$inst getLocation] x y
  set buffers [expr {int(ceil($needed / 10.0))}]
  # A dont_touch net (the B0 arbiter's hooks) is opened for the edit and kept again after it.
  set source $net
  set kept [$source isDoNotTouch]
  $source setDoNotTouch 0
  $iterm disconnect
  for {set index 0} {$index < $buffers} {incr index} {
    # names stay free for a later pass on the same database
    incr hop_count
    set number $hop_count
    while {[$block findInst scan_hold_$number] ne "NULL" || [$block findNet scan_hold_net_$number] ne "NULL"} {
      incr number 1000
    }
    set buffer [odb::dbInst_create $block $hop_master scan_hold_$number]
    set output [odb::dbNet_create $block scan_hold_net_$number]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set touched [$output getName] 1
    lappend added $buffer
    set net $output
  }
  $iterm connect $net
  $source setDoNotTouch $kept
  return $buffers
}
