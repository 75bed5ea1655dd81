# Supply feed points for the drop analysis: the M9 straps under each bump pad.
# Each rail has 16 um pads on a 50 um lattice, VDD centred at (25 + 50i, 25 + 50j) and VSS
# at (50 + 50i, 50 + 50j). Only pads that lie wholly over the L are kept.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieAreaPolygon]
set width $::env(HTV_DIE_WIDTH)
set height $::env(HTV_DIE_HEIGHT)
set notch_x $::env(HTV_NOTCH_X)
set notch_y $::env(HTV_NOTCH_Y)
set half_pad 8.0

proc pad_inside {x y half_pad width height notch_x notch_y} {
  set x1 [expr {$x - $half_pad}]
  set y1 [expr {$y - $half_pad}]
  set x2 [expr {$x + $half_pad}]
  set y2 [expr {$y + $half_pad}]
  if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
    return 0
  }
  return [expr {!($x2 > $notch_x && $y2 > $notch_y)}]
}

set lines {}
lappend lines "# Supply feed points: M9 straps under the bump pads, in um. Written by flow/bumps.tcl."
lappend lines "\[power.sources\]"
foreach net {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set points {}
  for {set x $start} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $start} {$y < $height} {set y [expr {$y + 50.0}]} {
      if {![pad_inside $x $y $half_pad $width $height $notch_x $notch_y]} {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $x) > $half_pad - 1.0} {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > $strap_bottom && $point_y < $strap_top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  lappend lines "$net = \["
  foreach point $points {
    lappend lines "  $point,"
  }
  lappend lines "\]"
  puts "$net: [llength $points] feed points"
}

set file [open $::env(RESULTS_DIR)/linnet_htv_power_sources.toml w]
puts $file [join $lines "\n"]
close $file
