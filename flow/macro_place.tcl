# SRAM placement in three mirrored two-row groups

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Spacing
set column_gap 40.0
set halo 10.0
set min_channel 40.0
set min_macro_gap 20.0

# Groups from north to south
#
# Each group is a north row with its pins down and a south row with its pins
# up, mirrored about the group's channel. A row lists its macros west to
# east, the first against the west band and the second against the east
# band. The weights share the free height among the channels and bands in
# proportion to the cell area of the units that live in each:
#
#   north channel    mac_if, unpacker, feed, precoder
#   north band       rotator, flip-flop IFFT stages 1 to 6
#   middle channel   SRAM IFFT stages 7 to 10
#   south band       twiddle read
#   south channel    IFFT stages 11 and 12, tx_out, spi_regs
set layout {
  {row north_north down {u_carrier_buf0 u_carrier_buf1}}
  {gap north_channel 0.26}
  {row north_south up {u_carrier_table u_codebook}}
  {gap north_band 0.34}
  {row middle_north down {u_delay_64 u_delay_128}}
  {gap middle_channel 0.17}
  {row middle_south up {u_delay_512 u_delay_256}}
  {gap south_band 0.06}
  {row south_north down {u_twiddle u_guard_buf}}
  {gap south_channel 0.17}
  {row south_south up {u_delay_1024 u_delay_2048}}
}

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set inst_name [$inst getName]
    if {[string match "*$name\[./\]*" $inst_name] || [string match "*$name" $inst_name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 301 "Macro $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Edge of the master that holds every signal pin
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      dict set edges bottom 1
    } elseif {[$box yMax] == [$master getHeight]} {
      dict set edges top 1
    } else {
      dict set edges other 1
    }
  }
  if {[dict size $edges] != 1} {
    utl::error FLW 302 "[$master getName] has signal pins on [dict keys $edges]."
  }
  return [dict keys $edges]
}

proc snap_down {value grid origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $grid)) * $grid}]
}

# Free height for channels and bands, free width for the west and east bands
set weight_sum 0.0
set macro_height 0
set row_width 0
foreach item $layout {
  if {[lindex $item 0] eq "gap"} {
    set weight_sum [expr {$weight_sum + [lindex $item 2]}]
    continue
  }
  set height 0
  set width 0
  foreach macro_name [lindex $item 3] {
    set master [[find_macro $macro_name] getMaster]
    set height [expr {max($height, [$master getHeight])}]
    incr width [$master getWidth]
  }
  dict set row_height_of [lindex $item 1] $height
  incr macro_height $height
  set row_width [expr {max($row_width, $width)}]
}
set band_width [expr {([$core dx] - $row_width - round($column_gap * $dbu)) / 2}]
if {$band_width < 0} {
  utl::error FLW 311 "The core is too narrow for two macros and the column gap."
}
set free_height [expr {[$core dy] - $macro_height}]
utl::info FLW 303 "Macro rows take [ord::dbu_to_microns $macro_height] um of the core's [ord::dbu_to_microns [$core dy]] um, bands [ord::dbu_to_microns $band_width] um."

# Rows from the north edge down
#
# A north row is aligned on its pin edge at the bottom, a south row on its
# pin edge at the top, so that the pins of a row meet the channel on one line.
# The last row stands on the core's south edge and takes any rounding.
set west_x [expr {[$core xMin] + $band_width}]
set east_x [expr {[$core xMax] - $band_width}]
set top [$core yMax]
set placed {}
foreach item $layout {
  if {[lindex $item 0] eq "gap"} {
    set top [expr {$top - int($free_height * [lindex $item 2] / $weight_sum)}]
    continue
  }
  lassign $item kind name direction macros

  set height [dict get $row_height_of $name]
  if {$item eq [lindex $layout end]} {
    set top [expr {[$core yMin] + $height}]
  }
  foreach macro_name $macros side {west east} {
    set inst [find_macro $macro_name]
    set master [$inst getMaster]
    set edge [pin_edge $master]
    if {$direction eq "down"} {
      set orient [expr {$edge eq "bottom" ? "R0" : "MX"}]
      set y [expr {$top - $height}]
    } else {
      set orient [expr {$edge eq "top" ? "R0" : "MX"}]
      set y [expr {$top - [$master getHeight]}]
    }
    if {$side eq "west"} {
      set x $west_x
    } else {
      set x [expr {$east_x - [$master getWidth]}]
    }
    set x [snap_down $x $site_width [$core xMin]]
    set y [snap_down $y $row_height [$core yMin]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $direction $name]
  }
  set top [expr {$top - $height}]
}

# Checks
#
# An illegal macro stops the flow here, one outside the core, off the
# manufacturing grid, closer than the minimum gap to another macro, or with
# its pins turned away from its channel.
set grid [[ord::get_db_tech] getManufacturingGrid]
set gap [expr {round($min_macro_gap * $dbu)}]
set faults 0
foreach entry $placed {
  lassign $entry inst direction row
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 304 "$name lies outside the core."
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::warn FLW 305 "$name is off the manufacturing grid."
    incr faults
  }
  set pins [[$inst findITerm A_CLK] getBBox]
  if {$direction eq "down" && [$pins yMin] != [$box yMin]
      || $direction eq "up" && [$pins yMax] != [$box yMax]} {
    utl::warn FLW 306 "$name in row $row has its pins away from its channel."
    incr faults
  }
  foreach other $placed {
    set other_inst [lindex $other 0]
    if {$other_inst eq $inst} {
      continue
    }
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
        && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
      utl::warn FLW 307 "$name is within $min_macro_gap um of [$other_inst getName]."
      incr faults
    }
  }
}
foreach {upper lower} {north_north north_south middle_north middle_south south_north south_south} {
  set channel_bottom 0
  set channel_top [$core yMax]
  foreach entry $placed {
    lassign $entry inst direction row
    if {$row eq $upper} {
      set channel_top [expr {min($channel_top, [[$inst getBBox] yMin])}]
    } elseif {$row eq $lower} {
      set channel_bottom [expr {max($channel_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set width [ord::dbu_to_microns [expr {$channel_top - $channel_bottom}]]
  utl::info FLW 308 "Channel between $upper and $lower is $width um."
  if {$width < $min_channel} {
    utl::warn FLW 309 "That channel is narrower than $min_channel um."
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 310 "$faults macro placement faults."
}

# Halos and blockages
#
# Each macro gets a hard halo. A narrow gap between the macros of one row
# takes a soft blockage. It is a routing channel, and logic placed there
# would crowd its mouths, but repair buffers may still go in. Wider gaps hold
# logic like the channels.
set halo_dbu [expr {round($halo * $dbu)}]
foreach entry $placed {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
set narrow [expr {round(2 * $min_channel * $dbu)}]
foreach {first second} $placed {
  set west_box [[lindex $first 0] getBBox]
  set east_box [[lindex $second 0] getBBox]
  if {[$east_box xMin] - [$west_box xMax] > $narrow} {
    continue
  }
  set low [expr {max([$west_box yMin], [$east_box yMin])}]
  set high [expr {min([$west_box yMax], [$east_box yMax])}]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] $low [$east_box xMin] $high]
  $blockage setSoft
}
