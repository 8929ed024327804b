# Rows clear of the macros

# The row cutter leaves some whole rows across the macros, whose rails
# would then short to the macros' Metal1. Each row that still crosses a
# macro or its halo is cut here into the pieces beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend spans [list $x0 $x1]
    }
  }
  if {[llength $spans] == 0} {
    continue
  }

  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set y [$box yMin]
  set start $origin_x
  set pieces {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  odb::dbRow_destroy $row

  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut
}
utl::info FLW 312 "Cut $cut rows that crossed a macro."
