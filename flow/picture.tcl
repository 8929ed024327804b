# Pictures of a placed layout, its supply grid and its congestion
# (make picture draws them without a display)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set stem $::env(PICTURE_STEM)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]

# Display settings stay from one picture to the next, so each picture sets
# all that it needs
proc view {supply cells} {
  set options {}
  foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control $supply]
  }
  foreach control {Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
  }
  lappend options -display_option [list Instances/StdCells/* $cells]
  return $options
}

# Placement
save_image {*}[view false true] -width $width $stem.png

# Supply grid
save_image {*}[view true false] -width $width $stem.grid.png

# Congestion
#
# The router's report marks each overflowing gcell edge. Those are a few
# microns wide and vanish at this scale, so each 40 um tile that holds one
# is drawn as a hatched box in place of the design's own blockages.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  set tile 40.0
  set tiles {}
  set report [open $::env(PICTURE_CONGESTION)]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      dict incr tiles "[expr {int(($x0 + $x1) / 2 / $tile)}] [expr {int(($y0 + $y1) / 2 / $tile)}]"
    }
  }
  close $report
  dict for {key count} $tiles {
    lassign $key column row
    odb::dbBlockage_create $block \
      [ord::microns_to_dbu [expr {$column * $tile}]] [ord::microns_to_dbu [expr {$row * $tile}]] \
      [ord::microns_to_dbu [expr {($column + 1) * $tile}]] [ord::microns_to_dbu [expr {($row + 1) * $tile}]]
  }
  save_image {*}[view false false] -width $width $stem.congestion.png
  puts "Congestion: [dict size $tiles] tiles of $tile um hold overflow."
}
