# Clock cells in LVT
# The specification's budget has every clock buffer in LVT, but the tree builder takes its dummy loads
# and the repairs take their repeaters from every threshold, and release 1.1 carried two SLVT
# repeaters on clock nets. Any SLVT cell with a pin on a clock net becomes its LVT twin, which has
# the same footprint and pins, so placement and wires stay as they are. Sourced after every stage
# that can add or resize cells on the tree.
set clock_lvt_swapped 0
foreach clock_net [[ord::get_db_block] getNets] {
  if {[$clock_net getSigType] ne "CLOCK"} {
    continue
  }
  foreach clock_iterm [$clock_net getITerms] {
    set clock_inst [$clock_iterm getInst]
    set clock_master [[$clock_inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $clock_master]} {
      continue
    }
    set lvt_master [[ord::get_db] findMaster "[string range $clock_master 0 end-2]L"]
    if {$lvt_master eq "NULL"} {
      error "clock cell [$clock_inst getName] ($clock_master) has no LVT twin"
    }
    $clock_inst swapMaster $lvt_master
    incr clock_lvt_swapped
  }
}
puts "Clock cells swapped from SLVT to LVT: $clock_lvt_swapped"
