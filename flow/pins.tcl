# Pins by interface, in the order of the data flow

set block [ord::get_db_block]
set width $::env(HTV_DIE_WIDTH)
set height $::env(HTV_DIE_HEIGHT)
set notch_x $::env(HTV_NOTCH_X)
set notch_y $::env(HTV_NOTCH_Y)
set dbu [$block getDbUnitsPerMicron]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_256x256] getHeight]) / $dbu}]
set bank_field_top [expr {$::env(HTV_CORE_MARGIN) + 2 * $bank_height + $::env(HTV_BANK_ROW_GAP)}]

# Pin shapes are 0.384 um deep and lie inside the die, so a pin's centre sits 0.192 um in from its edge.
set inset 0.192

# Ports of one bus, most significant bit first
proc bus_bits {name} {
  set bits {}
  set pattern [string map [list NAME $name] {^NAME\[([0-9]+)\]$}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Place pins one step apart along an edge, starting at a track (M4 and M5 both have their tracks
# at 0.012 + 0.048k). M4 pins sit on vertical edges, M5 pins on horizontal ones.
proc place_row {names edge fixed start step} {
  if {$edge eq "vertical"} {
    set layer M4
    set size {0.384 0.024}
  } else {
    set layer M5
    set size {0.024 0.384}
  }
  set position [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $position] -pin_size $size
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $fixed] -pin_size $size
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# west edge, north leg: data stream in, then verdicts
set stream [concat s_axis_tvalid s_axis_tready s_axis_tlast [bus_bits s_axis_tuser] [bus_bits s_axis_tdata]]
set verdict [concat verdict_valid verdict_ready [bus_bits verdict_tag] verdict_pass]
place_row [concat $stream $verdict] vertical $inset [expr {$height - 8.0}] -0.48

# notch west edge: page requests just above the bank field, then clock, reset and test controls
set request [concat preq_valid preq_ready [bus_bits preq_buf] [bus_bits preq_page]]
set next [place_row $request vertical [expr {$notch_x - $inset}] [expr {$bank_field_top + 2.0}] 0.48]
place_row {clk rst_n scan_en test_mode} vertical [expr {$notch_x - $inset}] [expr {$next + 2.0}] 0.96

# notch south edge, over the pending buffers: page returns
set return [concat pret_valid pret_ready [bus_bits pret_buf] [bus_bits pret_beat] [lreverse [bus_bits pret_data]]]
set step [expr {0.048 * floor(($width - $notch_x - 6.0) / [llength $return] / 0.048)}]
place_row $return horizontal [expr {$notch_y - $inset}] [expr {$notch_x + 3.0}] $step

# south edge, east of the bank field: register ring and its scan chains
set ring [concat ring_clk ring_rst_n ring_in_valid [lreverse [bus_bits ring_in_data]] \
  ring_out_valid [lreverse [bus_bits ring_out_data]] scan_in\[14\] scan_out\[14\] scan_in\[15\] scan_out\[15\]]
place_row $ring horizontal $inset [expr {$notch_x + 10.0}] 0.96

# north edge, west leg: scan chains of the core clock
set chains {}
for {set chain 0} {$chain < 14} {incr chain} {
  lappend chains scan_in\[$chain\] scan_out\[$chain\]
}
place_row $chains horizontal [expr {$height - $inset}] 10.0 [expr {0.048 * floor(($notch_x - 20.0) / [llength $chains] / 0.048)}]
