# Arbiter boundary and registered grants in the A0 and B0 netlists, and the size of the B0 change
yosys -import

set flops {t:DFF* t:SDF* t:ASYNC_DFF*}
set cells {t:*_ASAP7_75t_*}
set arbiter {htv_bank_arbiter*}
set report [file join [file dirname $::env(B0_NETLIST)] b0_synth_check.txt]

proc count {selection} {
  tee -q -o $::report select -count {*}$selection
  set file [open $::report]
  regexp {(\d+) objects} [read $file] -> number
  close $file
  return $number
}

proc flop_names {} {
  tee -q -o $::report select -list {*}[lmap f $::flops {string cat "$::arbiter/" $f}]
  set file [open $::report]
  set names [lsort [lmap line [split [string trim [read $file]] \n] {lindex [split $line /] end}]]
  close $file
  return $names
}

proc read_netlist {netlist} {
  design -reset
  set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach library [glob $libraries/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_2*] {
    read_liberty -lib $library
  }
  foreach macro {fakeram7_256x256 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -lib $libraries/$macro.lib
  }
  read_verilog $netlist
  hierarchy -top linnet_htv
}

# A grant leaves a flop when the arbiter drives it from a flop directly or through one inverter
# or buffer. The fill engine's and page cache's stall logic then starts at a register.
proc registered {port} {
  set wire "$::arbiter/w:$port"
  if {[count "$wire %ci1 $::arbiter/t:DFF* %i"] == 1} {
    return 1
  }
  set buffers [count "$wire %ci1 $::arbiter/t:INV* $::arbiter/t:BUF* %u %i"]
  set flops [count "$wire %ci3 $::arbiter/t:DFF* %i"]
  set cells [count "$wire %ci3 $::arbiter/$::cells %i"]
  return [expr {$buffers == 1 && $flops == 1 && $cells == 2}]
}

proc measure {netlist} {
  read_netlist $netlist
  select -assert-mod-count 1 $::arbiter
  return [dict create \
    "arbiter cells" [count "$::arbiter/$::cells"] \
    "arbiter flops" [count [lmap f $::flops {string cat "$::arbiter/" $f}]] \
    "cells outside the arbiter" [count "linnet_htv/$::cells"] \
    "fill_grant loads outside" [count "linnet_htv/w:fill_grant %co1 linnet_htv/$::cells %i"] \
    "lookup_grant loads outside" [count "linnet_htv/w:u_page_cache.lookup_grant %co1 linnet_htv/$::cells %i"] \
    "registered fill_grant" [registered fill_grant] \
    "registered lookup_grant" [registered lookup_grant] \
    "flops in the design" [count $::flops] \
    flop_names [flop_names]]
}

set a0 [measure $::env(A0_NETLIST)]
set b0 [measure $::env(B0_NETLIST)]

set lines [list [format "%-28s %8s %8s %8s" "" A0 B0 change]]
foreach name [lrange [dict keys $a0] 0 end-1] {
  set old [dict get $a0 $name]
  set new [dict get $b0 $name]
  lappend lines [format "%-28s %8d %8d %+8d" $name $old $new [expr {$new - $old}]]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# The ECO keeps the A0 arbiter's flops where they are and adds the 16 age flops, so every A0
# flop must have a B0 twin of the same name.
foreach name {"fill_grant loads outside" "lookup_grant loads outside"} {
  if {[dict get $a0 $name] == 0 || [dict get $b0 $name] == 0} {
    error "no $name in A0 or B0"
  }
}
foreach name {"registered fill_grant" "registered lookup_grant"} {
  if {[dict get $a0 $name] != 1 || [dict get $b0 $name] != 1} {
    error "[lindex $name 1] does not leave a flop of the arbiter in A0 and B0"
  }
}
set missing {}
foreach name [dict get $a0 flop_names] {
  if {[lsearch -exact [dict get $b0 flop_names] $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "A0 arbiter flops without a B0 twin: $missing"
}
set added_flops [expr {[dict get $b0 "arbiter flops"] - [dict get $a0 "arbiter flops"]}]
set all_flops [expr {[dict get $b0 "flops in the design"] - [dict get $a0 "flops in the design"]}]
if {$added_flops != 16 || $all_flops != 16} {
  error "B0 adds $all_flops flops, $added_flops of them in the arbiter, not 16"
}
set added_cells [expr {[dict get $b0 "arbiter cells"] - [dict get $a0 "arbiter cells"]}]
if {$added_cells > 400} {
  error "the B0 arbiter adds $added_cells cells, more than 400"
}
