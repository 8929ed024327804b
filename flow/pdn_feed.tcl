# Core ring fed from the core supply pads

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]

# Feed geometry
#
# The pad's own supply rail on TopMetal1 lies under the other net's rail at
# the pad's inner edge, so the feed enters the pad on TopMetal2, drops to
# TopMetal1 just outside it, and crosses the outer ring on TopMetal1 to its
# own ring. The TopMetal2 part stays under 50 um long and 10 um clear of the
# ring (TM2.bR). The widest feed that fits between the other net's straps
# is taken. Where a strap crosses the middle of the pad only 25 um are
# free, and a 20 um feed still carries each pad's current many times over.
set feed_widths [list [expr {60 * $dbu}] [expr {50 * $dbu}] [expr {40 * $dbu}] [expr {30 * $dbu}] [expr {20 * $dbu}]]
set edge_margin [expr {8 * $dbu}]
set spacing [expr {2 * $dbu}]
set overhang [expr {15 * $dbu}]
set clearance [expr {3 * $dbu}]
set via_pitch [expr {round(2.2 * $dbu)}]
set via_margin [expr {round(1.2 * $dbu)}]

# Cuts of the grid's own vias are kept out of, with a pitch to spare, where
# a strap of the same net already joins the ring under the feed.
proc via_array {swire via box pitch margin keepouts} {
  set count 0
  for {set x [expr {[lindex $box 0] + $margin}]} {$x <= [lindex $box 2] - $margin} {incr x $pitch} {
    for {set y [expr {[lindex $box 1] + $margin}]} {$y <= [lindex $box 3] - $margin} {incr y $pitch} {
      set free 1
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 - $pitch && $x < $x1 + $pitch && $y > $y0 - $pitch && $y < $y1 + $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

proc top_vias {net via_layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set tech_via [$box getTechVia]
      set block_via [$box getBlockVia]
      if {$tech_via ne "NULL"} {
        set layers [list [[$tech_via getBottomLayer] getName] [[$tech_via getTopLayer] getName]]
      } elseif {$block_via ne "NULL"} {
        set layers [list [[$block_via getBottomLayer] getName] [[$block_via getTopLayer] getName]]
      } else {
        continue
      }
      if {$layers eq $via_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc shapes_on {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set feeds 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD; set pin vdd }
    sg13g2_IOPadVss { set net_name VSS; set pin vss }
    default { continue }
  }
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  if {[$pad yMin] >= [$core yMax]} {
    set side north
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
  } else {
    utl::error FLW 701 "Core supply pad [$inst getName] is not on the north or south side."
  }

  # The pad's rail on TopMetal1 nearest its inner edge
  set rail {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {$layer ne $top_metal1} {
      continue
    }
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {$rail eq {} || ($side eq "north" ? [lindex $box 1] < [lindex $rail 1] : [lindex $box 3] > [lindex $rail 3])} {
      set rail $box
    }
  }

  # The pad's own ring segment
  set ring {}
  foreach box [shapes_on $net $top_metal2] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 > [$pad xMin] || $bx1 < [$pad xMax]} {
      continue
    }
    if {$side eq "north" && $by0 >= [$core yMax] && ($ring eq {} || $by0 < [lindex $ring 1])
        || $side eq "south" && $by1 <= [$core yMin] && ($ring eq {} || $by1 > [lindex $ring 3])} {
      set ring $box
    }
  }
  if {$rail eq {} || $ring eq {}} {
    utl::error FLW 702 "No rail or ring for the feed from [$inst getName]."
  }
  if {$side eq "north"} {
    set low [lindex $ring 1]
    set high [expr {[$pad yMin] - $clearance}]
  } else {
    set low [expr {[$pad yMax] + $clearance}]
    set high [lindex $ring 3]
  }

  # Other nets' TopMetal1 in the stub's way: the straps of the other net
  # cross the whole ring, so the stub takes the widest window between them
  # within the pad's width
  set blocked {}
  foreach other [$block getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach box [shapes_on $other $top_metal1] {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $high && $by1 > $low} {
        lappend blocked [list [expr {$bx0 - $spacing}] [expr {$bx1 + $spacing}]]
      }
    }
  }
  set x0 {}
  foreach width $feed_widths {
    for {set start [expr {[lindex $rail 0] + $edge_margin}]} {$start + $width <= [lindex $rail 2] - $edge_margin} {incr start $dbu} {
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
          set free 0
          break
        }
      }
      if {$free} {
        set x0 $start
        set x1 [expr {$start + $width}]
        break
      }
    }
    if {$x0 ne {}} {
      break
    }
  }
  if {$x0 eq {}} {
    utl::error FLW 703 "No room for the feed from [$inst getName] between the other net's straps."
  }

  # The patch reaches over the rail, but no further than the pad's own
  # TopMetal2 pin where one lies over the rail, and never onto the pad's
  # TopMetal2 obstruction outside that pin
  set far [expr {$side eq "north" ? [lindex $rail 3] : [lindex $rail 1]}]
  set near_pin {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    if {$layer eq $top_metal2 && [$rect yMin] < [lindex $rail 3] && [$rect yMax] > [lindex $rail 1]} {
      set far [expr {$side eq "north" ? min($far, [$rect yMax]) : max($far, [$rect yMin])}]
      set near_pin [list [$rect yMin] [$rect yMax]]
    }
  }
  if {$side eq "north"} {
    set patch [list $x0 [expr {[$pad yMin] - $overhang}] $x1 $far]
    set stub [list $x0 $low $x1 $high]
    set drop_vias [list $x0 [lindex $patch 1] $x1 $high]
    set rail_vias [list $x0 [lindex $rail 1] $x1 $far]
  } else {
    set patch [list $x0 $far $x1 [expr {[$pad yMax] + $overhang}]]
    set stub [list $x0 $low $x1 $high]
    set drop_vias [list $x0 $low $x1 [lindex $patch 3]]
    set rail_vias [list $x0 $far $x1 [lindex $rail 3]]
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] ne $top_metal2} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    set y0 [$rect yMin]
    set y1 [$rect yMax]
    if {$near_pin ne {}} {
      set y0 [expr {max($y0, [lindex $near_pin 1])}]
      if {$side eq "south"} {
        set y0 [$rect yMin]
        set y1 [expr {min($y1, [lindex $near_pin 0])}]
      }
    }
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && $y0 < [lindex $patch 3] && $y1 > [lindex $patch 1]} {
      utl::error FLW 706 "The feed from [$inst getName] would cross the pad's TopMetal2 obstruction."
    }
  }
  set ring_vias [list $x0 [lindex $ring 1] $x1 [lindex $ring 3]]

  set keepouts [top_vias $net {TopMetal1 TopMetal2}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $top_metal2 {*}$patch STRIPE
  odb::dbSBox_create $swire $top_metal1 {*}$stub STRIPE

  # Where the pad has its own TopMetal2 pin over the rail, its own cuts
  # already join the two, and cuts of ours on another pitch would overlap
  # them (TV2.a, TV2.b); the patch then joins the pin on TopMetal2 alone.
  set cuts 0
  if {$near_pin eq {}} {
    set cuts [via_array $swire $via $rail_vias $via_pitch $via_margin $keepouts]
  }
  incr cuts [via_array $swire $via $drop_vias $via_pitch $via_margin $keepouts]
  incr cuts [via_array $swire $via $ring_vias $via_pitch $via_margin $keepouts]
  utl::info FLW 704 "[$inst getName] feeds $net_name on the $side, [ord::dbu_to_microns [expr {$x1 - $x0}]] um wide with $cuts vias."
  incr feeds
}
if {$feeds != 8} {
  utl::error FLW 705 "$feeds core supply feeds, not 8."
}

source $::env(FLOW_SCRIPTS)/feed_pieces.tcl

source $::env(FLOW_SCRIPTS)/supply_check.tcl
