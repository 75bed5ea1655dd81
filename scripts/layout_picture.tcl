# Layout picture of the block for the README, run through the flow's 'make run'

set odb_file [expr {[info exists ::env(HTV_PICTURE_ODB)] ? $::env(HTV_PICTURE_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set png_file $::env(HTV_PICTURE_PNG)
read_db $odb_file
set block [ord::get_db_block]

# The viewer cannot colour single instances, so the macros are drawn as shapes that it can colour,
# added to the database in memory only. The notch keep-out is removed first to leave the notch empty.
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Each macro becomes a grey region with its pin edge as an M9 obstruction, inset a little to keep
# abutting macros apart. M9 carries only power, which is hidden.
set micron [$block getDbUnitsPerMicron]
set inset [expr {$micron / 2}]
set edge_depth [expr {3 * $micron}]
set edge_layer [[ord::get_db_tech] findLayer M9]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] + $inset}]
  set y1 [expr {[$box yMin] + $inset}]
  set x2 [expr {[$box xMax] - $inset}]
  set y2 [expr {[$box yMax] - $inset}]
  set pin_boxes [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm getBBox
  }]
  set pins_x1 [tcl::mathfunc::min {*}[lmap pin $pin_boxes {$pin xMin}]]
  set pins_y1 [tcl::mathfunc::min {*}[lmap pin $pin_boxes {$pin yMin}]]
  set pins_x2 [tcl::mathfunc::max {*}[lmap pin $pin_boxes {$pin xMax}]]
  set pins_y2 [tcl::mathfunc::max {*}[lmap pin $pin_boxes {$pin yMax}]]

  # the pin edge is the side of the macro nearest to its signal pins
  set gaps [list [expr {$pins_x1 - [$box xMin]}] [expr {$pins_y1 - [$box yMin]}] \
    [expr {[$box xMax] - $pins_x2}] [expr {[$box yMax] - $pins_y2}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { set edge [list $x1 $y1 [expr {$x1 + $edge_depth}] $y2]; set x1 [expr {$x1 + $edge_depth}] }
    1 { set edge [list $x1 $y1 $x2 [expr {$y1 + $edge_depth}]]; set y1 [expr {$y1 + $edge_depth}] }
    2 { set edge [list [expr {$x2 - $edge_depth}] $y1 $x2 $y2]; set x2 [expr {$x2 - $edge_depth}] }
    3 { set edge [list $x1 [expr {$y2 - $edge_depth}] $x2 $y2]; set y2 [expr {$y2 - $edge_depth}] }
  }
  odb::dbObstruction_create $block $edge_layer {*}$edge
  odb::dbBox_create [odb::dbRegion_create $block [$inst getName]] $x1 $y1 $x2 $y2
}

# The picture is drawn without a display, so Qt must not look for one.
set ::env(QT_QPA_PLATFORM) offscreen

file mkdir [file dirname $png_file]
file delete $png_file
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Routing" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Opaque colours, and one colour for each pair of lower layers, keep the PNG small.
  # The viewer darkens obstructions, so the pin edges on M9 come out dark red.
  gui::set_display_controls "Misc/Regions" color #b8b8b8
  foreach {layer color} {M2 #305830ff M3 #305830ff M4 #3858a8ff M5 #3858a8ff M6 #20a0c0ff M7 #c040c0ff M9 #ff3000} {
    gui::set_display_controls "Layers/$layer" color $color
  }

  gui::fit
  save_image -width 800 $png_file
} false
if {![file exists $png_file]} {
  error "no picture written to $png_file"
}
