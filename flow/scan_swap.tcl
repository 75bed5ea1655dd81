# Scan flop swap, by master

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# SDFH has only QN, as DFFHQN has, so the function is unchanged and the chains invert at every stage.
# Every scan flop is LVT whatever the flop it replaces.
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  [$scan findITerm D] connect $data
  # SI shares the D net until the chains are stitched, so its hold check is the same as D's
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

puts "Swapped $swapped flops to scan flops"
