# Core supply feeds in pieces of at most 30 um
#
# The kit's slit rules (Slt.c.TM1, Slt.c.TM2) allow no TopMetal1 or
# TopMetal2 wider than 30 um without slits, and a feed from pdn_feed.tcl is
# up to 60 um wide. Each feed wider than that is split along its length
# into pieces with a gap between them; each piece keeps the feed's length
# and the cuts of the feed that lie wholly inside it, and is a wire of its
# own.
#
# The gap is 6 um, over the 5 um that TopMetal2 lines wider than 5 um keep
# from lines beside them for over 50 um (TM2.bR); a cut keeps its own
# enclosure from a piece's edge, as in the via arrays of pdn_feed.tcl.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set slit_free [expr {30 * $dbu}]
set feed_gap [expr {6 * $dbu}]
set cut_margin [expr {round(1.2 * $dbu)}]

# A feed is a wire of exactly one TopMetal2 patch and one TopMetal1 stub of
# the same span across, and its vias
proc feed_of {swire top_metal1 top_metal2} {
  set patch {}
  set stub {}
  set vias {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set tech_via [$box getTechVia]
      if {$tech_via eq "NULL"} {
        return {}
      }
      lappend vias [list $tech_via [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      continue
    }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box getTechLayer] eq $top_metal2 && $patch eq {}} {
      set patch $rect
    } elseif {[$box getTechLayer] eq $top_metal1 && $stub eq {}} {
      set stub $rect
    } else {
      return {}
    }
  }
  if {$patch eq {} || $stub eq {} || [lindex $patch 0] != [lindex $stub 0] || [lindex $patch 2] != [lindex $stub 2]} {
    return {}
  }
  return [list $patch $stub $vias]
}

set feeds 0
set split 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set feed [feed_of $swire $top_metal1 $top_metal2]
    if {$feed eq {}} {
      continue
    }
    incr feeds
    lassign $feed patch stub vias
    lassign $patch x0 patch_y0 x1 patch_y1
    set width [expr {$x1 - $x0}]
    if {$width <= $slit_free} {
      utl::info FLW 1330 "Feed of $net_name at [ord::dbu_to_microns $x0] um is [ord::dbu_to_microns $width] um wide and stays whole."
      continue
    }
    set count [expr {int(ceil(double($width + $feed_gap) / ($slit_free + $feed_gap)))}]
    set piece [expr {($width - ($count - 1) * $feed_gap) / $count / 5 * 5}]
    odb::dbSWire_destroy $swire
    set kept 0
    for {set i 0} {$i < $count} {incr i} {
      set new [odb::dbSWire_create $net ROUTED]
      set px0 [expr {$x0 + $i * ($piece + $feed_gap)}]
      set px1 [expr {$i == $count - 1 ? $x1 : $px0 + $piece}]
      if {$px1 - $px0 > $slit_free} {
        utl::error FLW 1331 "A piece of the feed at [ord::dbu_to_microns $x0] um would be [ord::dbu_to_microns [expr {$px1 - $px0}]] um wide."
      }
      odb::dbSBox_create $new $top_metal2 $px0 [lindex $patch 1] $px1 [lindex $patch 3] STRIPE
      odb::dbSBox_create $new $top_metal1 $px0 [lindex $stub 1] $px1 [lindex $stub 3] STRIPE
      foreach via $vias {
        lassign $via tech_via x y vx0 vx1
        if {$x - $cut_margin >= $px0 && $x + $cut_margin <= $px1 && $vx0 >= $px0 && $vx1 <= $px1} {
          set box [odb::dbSBox_create $new $tech_via $x $y STRIPE]
          if {[$box xMin] != $vx0 || [$box xMax] != $vx1} {
            utl::error FLW 1332 "A cut of the feed at [ord::dbu_to_microns $x0] um does not come back at its place."
          }
          incr kept
        }
      }
    }
    utl::info FLW 1333 [format "Feed of %s at %.1f um, %.1f um wide: %d pieces of %.1f um, %d of %d cuts kept." \
      $net_name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $width] $count [ord::dbu_to_microns $piece] \
      $kept [llength $vias]]
    incr split
  }
}
if {$feeds != 8} {
  utl::error FLW 1334 "$feeds core supply feeds found, not 8."
}

# No TopMetal1 or TopMetal2 of a feed may then join other shapes of its net
# into something wider than 30 um: the supply shapes that run beside a
# piece must lie within its span across
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pieces {}
  set others {}
  foreach swire [$net getSWires] {
    set is_feed [expr {[feed_of $swire $top_metal1 $top_metal2] ne {}}]
    foreach box [$swire getWires] {
      if {[$box isVia] || ([$box getTechLayer] ne $top_metal1 && [$box getTechLayer] ne $top_metal2)} {
        continue
      }
      set entry [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$is_feed} {
        lappend pieces $entry
      }
      lappend others $entry
    }
  }
  foreach piece $pieces {
    lassign $piece layer px0 py0 px1 py1
    set low $px0
    set high $px1
    foreach other $others {
      lassign $other other_layer ox0 oy0 ox1 oy1
      if {$other eq $piece || $other_layer ne $layer || $ox0 > $px1 || $ox1 < $px0 || $oy0 > $py1 || $oy1 < $py0} {
        continue
      }
      # A shape that runs beside the piece for 30 um or more widens it; a
      # ring that crosses it, under 30 um wide, holds no 30 um square with it
      if {min($py1, $oy1) - max($py0, $oy0) < $slit_free} {
        continue
      }
      set low [expr {min($low, $ox0)}]
      set high [expr {max($high, $ox1)}]
    }
    if {$high - $low > $slit_free} {
      utl::error FLW 1335 "A feed piece of $net_name at [ord::dbu_to_microns $px0] um joins its net's [$layer getName] into [ord::dbu_to_microns [expr {$high - $low}]] um."
    }
  }
}
utl::info FLW 1336 "$split of $feeds core supply feeds split into pieces of at most 30 um."
