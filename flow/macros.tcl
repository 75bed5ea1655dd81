# Macro placement: cache banks, lane FIFOs and pending buffers, found by master

set block [ord::get_db_block]
set margin $::env(HTV_CORE_MARGIN)
set width $::env(HTV_DIE_WIDTH)
set height $::env(HTV_DIE_HEIGHT)
set notch_x $::env(HTV_NOTCH_X)
set notch_y $::env(HTV_NOTCH_Y)

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Cache banks: two rows of two facing pairs in the south of the west leg. Fakeram pins all lie on the
# left edge, so the left bank of each pair is mirrored and both face the shared channel. The lower row
# is also flipped so that every read port faces the channel between the rows.
lassign [master_size fakeram7_256x256] bank_width bank_height
set bank_channel $::env(HTV_BANK_CHANNEL)
set row_gap $::env(HTV_BANK_ROW_GAP)
set columns [list $margin \
  [expr {$margin + $bank_width + $bank_channel}] \
  [expr {$margin + 2 * $bank_width + $bank_channel}] \
  [expr {$margin + 3 * $bank_width + 2 * $bank_channel}]]
set upper_y [expr {$margin + $bank_height + $row_gap}]
set placements {}
foreach column $columns orientation {MY R0 MY R0} {
  lappend placements [list $column $upper_y $orientation]
}
foreach column $columns orientation {R180 MX R180 MX} {
  lappend placements [list $column $margin $orientation]
}
foreach name [instances_of fakeram7_256x256] placement $placements {
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Lane FIFOs: one row in the north of the west leg, pins facing the distributor at the west edge
lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set fifos [instances_of fakeregfile_128x64]
set fifo_pitch [expr {($notch_x - 2 * $::env(HTV_FIFO_INSET)) / [llength $fifos]}]
set fifo_y [expr {$height - $margin - $::env(HTV_FIFO_INSET) - $fifo_height}]
set x [expr {$::env(HTV_FIFO_INSET) + ($fifo_pitch - $fifo_width) / 2}]
foreach name $fifos {
  place_macro -macro_name $name -location [list $x $fifo_y] -orientation R0
  set x [expr {$x + $fifo_pitch}]
}

# Pending buffers: three facing pairs under the notch, backs abutting, channels sharing what is left.
# A corridor is kept between the bank field and the first pair, because every M2 to M4 route between
# the south leg and the north part of the west leg passes the corner where the legs meet.
lassign [master_size fakeram_256x128] buffer_width buffer_height
set buffers [instances_of fakeram_256x128]
set start [expr {[lindex $columns 3] + $bank_width + $::env(HTV_CORNER_GAP)}]
set buffer_channel [expr {($width - $margin - $start - 6 * $buffer_width) / 3}]
set buffer_y [expr {$notch_y - $margin - $::env(HTV_BUFFER_INSET) - $buffer_height}]
set x $start
foreach name $buffers orientation {MY R0 MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $buffer_y] -orientation $orientation
  if {$orientation eq "MY"} {
    set x [expr {$x + $buffer_width + $buffer_channel}]
  } else {
    set x [expr {$x + $buffer_width}]
  }
}

# Density screen over the bank channels, so that the arbiter and its neighbours leave free sites
# for the B0 change
set field_top [expr {$upper_y + $bank_height}]
foreach left {0 2} {
  set x1 [expr {[lindex $columns $left] + $bank_width}]
  set x2 [lindex $columns [expr {$left + 1}]]
  create_blockage -region [list $x1 $margin $x2 $field_top] -max_density $::env(HTV_CHANNEL_DENSITY)
}

# Routing keep-out beside the corner bank
# The last bank's back edge stands 1.1 from the notch, and both block M1 to M4, so the slit between
# them holds no rows and no pins. The global router still dropped via stacks into it, and its first
# M3 track lies 29 nm from the bank edge, too close for the M2 pad of a via (18 nm spacing). The slit
# is closed on those four layers down to one M2 pitch above the south leg's core edge, which keeps
# it clear of the top supply rail there.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set x1 [expr {round(([lindex $columns 3] + $bank_width) * $dbu)}]
set y1 [expr {round(($notch_y - $margin + 0.036) * $dbu)}]
set x2 [expr {round($notch_x * $dbu)}]
set y2 [expr {round($field_top * $dbu)}]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
