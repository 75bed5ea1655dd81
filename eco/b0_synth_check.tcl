# Arbiter boundary in the A0 netlist and the size of the B0 change
yosys -import

set flops {t:DFF* t:SDF* t:ASYNC_DFF*}
set cells {t:*_ASAP7_75t_*}
set report [file join [file dirname $::env(B0_NETLIST)] b0_synth_check.txt]

proc count {selection} {
  tee -q -o $::report select -count {*}$selection
  set file [open $::report]
  regexp {(\d+) objects} [read $file] -> number
  close $file
  return $number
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

# Flat synthesis would fold the A0 grant, which equals the fill request,
# into the fill engine and remove its stall logic. The arbiter must stay a
# module of its own, and its grant must reach cells outside it.
proc measure {netlist} {
  read_netlist $netlist
  select -assert-mod-count 1 htv_bank_arbiter*
  set arbiter_cells [count "htv_bank_arbiter*/$::cells"]
  set arbiter_flops [count [lmap f $::flops {string cat "htv_bank_arbiter*/" $f}]]
  set outside_cells [count "linnet_htv/$::cells"]
  set grant_loads [count "linnet_htv/w:fill_grant %co1 linnet_htv/$::cells %i"]
  set all_flops [count $::flops]
  return [list $arbiter_cells $arbiter_flops $outside_cells $grant_loads $all_flops]
}

set a0 [measure $::env(A0_NETLIST)]
set b0 [measure $::env(B0_NETLIST)]

set lines [list [format "%-26s %8s %8s %8s" "" A0 B0 change]]
foreach name {"arbiter cells" "arbiter flops" "cells outside the arbiter" "fill_grant loads outside" "flops in the design"} old $a0 new $b0 {
  lappend lines [format "%-26s %8d %8d %+8d" $name $old $new [expr {$new - $old}]]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# B0 adds 16 age flops and about 100 gates. ABC maps the rest of the design
# afresh whenever the arbiter changes, so only the arbiter's own cells
# measure the ECO, which copies that module alone into the A0 database.
lassign $a0 a0_cells a0_flops a0_outside a0_loads a0_all
lassign $b0 b0_cells b0_flops b0_outside b0_loads b0_all
if {$a0_loads == 0} {
  error "fill_grant drives no cell outside the A0 arbiter"
}
if {$b0_flops - $a0_flops != 16 || $b0_all - $a0_all != 16} {
  error "B0 adds [expr {$b0_all - $a0_all}] flops, not 16"
}
if {$b0_cells - $a0_cells > 400} {
  error "the B0 arbiter adds [expr {$b0_cells - $a0_cells}] cells, more than 400"
}
