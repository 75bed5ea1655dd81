# Clock wires for the tree builder

# The platform estimates clock nets at 51 ohm/um, but the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# The tree is built to the clock-pin slew limit at the slow corner, where slews are largest.
set_max_transition -clock_path 60 [all_clocks]

# Clock gates one size up
# The wrapper holds the kit's smallest gate, which gave 87 to 97 ps of slew behind the ring's word
# gates and the lane cores' gates in run base-route. The tree builder does not size them.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set resized_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr resized_gates
  }
}
puts "Resized $resized_gates clock gates to ICGx3_ASAP7_75t_L"

# SRAM clock pins out of the tree builder
# Left in, they would get a macro tree of their own, balanced apart from the registers. They are
# hung back on the register tree after it is built (post_cts.tcl).
set ::htv_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::htv_macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Took [llength $::htv_macro_clocks] SRAM clock pins off the clock nets"
