# Scan chains, scan enable tree and supply check after global placement

set db [ord::get_db]
set block [ord::get_db_block]

# The pad ring fixes every pin, so the flow skips its placement without
# pins, and the chains are stitched after this, the first global placement.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Scan enable tree
#
# Sinks are split by location across the longer side each time, into
# groups of at most eight (the library's fanout limit). Each group gets a
# buffer at its centre, and the buffers are grouped the same way until the
# pad drives eight or fewer.
set fanout 8
set buffer_master [$db findMaster sg13g2_buf_4]

proc split_groups {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]

  # Cut where each side holds a whole number of full groups
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
    [split_groups [lrange $sorted $cut end] $fanout]]
}

set root_pin [pad_net scan_en p2c]
set root_net [$root_pin getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {$iterm eq $root_pin || ![$iterm isInputSignal]} {
    continue
  }
  lassign [center [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
set sink_count [llength $sinks]
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
  set next {}
  set index 0
  foreach group [split_groups $sinks $fanout] {
    set name "scan_enable_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
utl::info FLW 801 "Scan enable drives $sink_count pins through $buffers buffers in $level levels."

# New cells on their supplies
global_connect
set faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {($kind eq "POWER" || $kind eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 802 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 803 "$faults supply pins are not connected."
}
