# Supply checks once the grid is built

set block [ord::get_db_block]
set faults 0

# Every supply pin on a supply net of its kind
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      utl::warn FLW 401 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net."
      incr faults
    }
  }
}

# Grid in one piece, with every macro and pad on it
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    utl::warn FLW 402 "Grid of $net_name: $message"
    incr faults
  }
}

# TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line that runs
# beside them for over 50 um
set dbu [$block getDbUnitsPerMicron]
set wide [expr {5 * $dbu}]
set spacing [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
  set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
    set b_width [expr {min($bx1 - $bx0, $by1 - $by0)}]
    if {$a_width <= $wide && $b_width <= $wide} {
      continue
    }
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap >= 0 && $y_overlap >= 0} {
      continue
    }
    if {$x_overlap > $run && -$y_overlap < $spacing || $y_overlap > $run && -$x_overlap < $spacing} {
      utl::warn FLW 403 "TopMetal2 of $net_a and $net_b closer than 5 um near ([ord::dbu_to_microns $ax0], [ord::dbu_to_microns $ay0])."
      incr faults
    }
  }
}
utl::info FLW 404 "Checked $count TopMetal2 shapes."

if {$faults > 0} {
  utl::error FLW 405 "$faults supply faults."
}
