# Placed design against the floorplan and scan targets of the specification
set failures 0
set passes 0

proc judge {name problems {figure ""}} {
  if {[llength $problems] == 0} {
    incr ::passes
    puts "check $name passed $figure"
    return
  }
  incr ::failures
  puts "check $name FAILED $figure, [llength $problems] problems:"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::micron)}]]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Utilization
# Cells and macros over the core, as the specification counts it. The
# outline was sized for 52% with the tree and repair in, which add about one
# point after placement, so the placed design must lie within 2 points of
# 52%.
set cell_area 0.0
set macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros $instance
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set problems {}
set target 52.0
set tolerance 2.0
if {abs($utilization - $target) > $tolerance} {
  lappend problems "utilization [format %.1f $utilization]% lies outside $target% +/- $tolerance"
}
judge "utilization" $problems "([format %.1f $utilization]%)"

# Macro keep-outs
# Macros stand at least 20 um apart. The edge that holds a macro's pins
# faces a channel of at least 40 um, and across it either another macro
# that faces back or no macro at all within 400 um.
proc pin_side {instance} {
  set box [$instance getBBox]
  set top 0
  set bottom 0
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$middle - [$box yMin] < [$box yMax] - $middle} {
      incr bottom
    } else {
      incr top
    }
  }
  if {$top > 0 && $bottom > 0} {
    return mixed
  }
  return [expr {$top > 0 ? "north" : "south"}]
}

proc overlap_x {a b} {
  return [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
}

proc overlap_y {a b} {
  return [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
}

set spacing [expr {20 * $micron}]
set channel [expr {40 * $micron}]
set reach [expr {400 * $micron}]
set problems {}
foreach instance $macros {
  set pin_edge([$instance getName]) [pin_side $instance]
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    set gap_x [expr {-[overlap_x $a $b]}]
    set gap_y [expr {-[overlap_y $a $b]}]
    if {max($gap_x, $gap_y) < $spacing} {
      lappend problems "[$first getName] and [$second getName] are [microns [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
foreach instance $macros {
  set name [$instance getName]
  set box [$instance getBBox]
  if {$pin_edge($name) eq "mixed"} {
    lappend problems "$name has pins on its north and south edges"
    continue
  }
  set nearest ""
  set distance $reach
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $instance || [overlap_x $box $other_box] <= 0} {
      continue
    }
    if {$pin_edge($name) eq "north"} {
      set gap [expr {[$other_box yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$other_box yMax]}]
    }
    if {$gap >= 0 && $gap < $distance} {
      set nearest $other
      set distance $gap
    }
  }
  if {$pin_edge($name) eq "north"} {
    set room [expr {[$core yMax] - [$box yMax]}]
  } else {
    set room [expr {[$box yMin] - [$core yMin]}]
  }
  if {$room < $channel} {
    lappend problems "$name faces the core edge with its pins, [microns $room] um away"
  } elseif {$nearest ne "" && $distance < $channel} {
    lappend problems "$name faces [$nearest getName] across a channel of [microns $distance] um"
  } elseif {$nearest ne "" && $pin_edge([$nearest getName]) eq $pin_edge($name)} {
    lappend problems "$name faces the back of [$nearest getName]"
  }
}
judge "macro_keepouts" $problems "([llength $macros] macros)"

# Macro orientation
# The row of each group that lies to the north has its pins down, the other
# its pins up, so each group is mirrored about its channel.
set problems {}
set pins_down 0
set pins_up 0
foreach instance $macros {
  if {$pin_edge([$instance getName]) eq "south"} {
    incr pins_down
  } elseif {$pin_edge([$instance getName]) eq "north"} {
    incr pins_up
  }
}
if {$pins_down != 6 || $pins_up != 6} {
  lappend problems "$pins_down macros have their pins down and $pins_up up, against 6 and 6"
}
judge "macro_orientation" $problems

# Pad sides
# Each signal pad is found by its port; supply pads by their cells.
proc die_side {instance} {
  set box [$instance getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set best $side
      set least $distance
    }
  }
  return $best
}

set expected_sides {
  mac_* west
  afe_* east
  core_clk south rst_n south spi_* south irq south tx_en_* south
  scan_* north
}
set supply_sides {
  sg13g2_IOPadVdd {north 2 south 2}
  sg13g2_IOPadVss {north 2 south 2}
  sg13g2_IOPadIOVdd {west 1 east 2}
  sg13g2_IOPadIOVss {west 1 east 2}
}
set problems {}
set signal_pads 0
array set supply_count {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isPad]} {
    continue
  }
  set cell [$master getName]
  set side [die_side $instance]
  if {[dict exists $supply_sides $cell]} {
    incr supply_count($cell,$side)
    continue
  }
  set port ""
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
      foreach terminal [$net getBTerms] {
        set port [$terminal getName]
      }
    }
  }
  if {$port eq ""} {
    continue
  }
  incr signal_pads
  set wanted ""
  foreach {pattern pad_side} $expected_sides {
    if {[string match $pattern $port]} {
      set wanted $pad_side
      break
    }
  }
  if {$wanted ne $side} {
    lappend problems "$port is on the $side side, not the $wanted"
  }
  set pad_y($port) [expr {([[$instance getBBox] yMin] + [[$instance getBBox] yMax]) / 2}]
}
if {$signal_pads != 65} {
  lappend problems "$signal_pads signal pads, not 65"
}
dict for {cell sides} $supply_sides {
  dict for {side count} $sides {
    set found [expr {[info exists supply_count($cell,$side)] ? $supply_count($cell,$side) : 0}]
    if {$found != $count} {
      lappend problems "$found $cell pads on the $side side, not $count"
    }
  }
}

# Port A lies north of port B, and each forwarded clock has six data pads
# on either side.
if {[info exists pad_y(afe_a_clk)] && [info exists pad_y(afe_b_clk)]} {
  foreach port {a b} {
    set above 0
    for {set bit 0} {$bit < 12} {incr bit} {
      if {[info exists pad_y(afe_${port}_data\[$bit\])] && $pad_y(afe_${port}_data\[$bit\]) > $pad_y(afe_${port}_clk)} {
        incr above
      }
    }
    if {$above != 6} {
      lappend problems "afe_${port}_clk has $above of its data pads to the north, not 6"
    }
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    if {[info exists pad_y(afe_a_data\[$bit\])] && [info exists pad_y(afe_b_data\[$bit\])] \
        && $pad_y(afe_a_data\[$bit\]) < $pad_y(afe_b_data\[$bit\])} {
      lappend problems "afe_a_data\[$bit\] lies south of afe_b_data\[$bit\]"
    }
  }
}
judge "pad_sides" $problems "($signal_pads signal pads)"

# Scan chains
# Each chain is traced back from its scan_out pad through the scan data
# inputs, across buffers, inverters and lockup latches, to a scan_in pad.
proc driver_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc input_named {instance names} {
  foreach name $names {
    set pin [$instance findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return ""
}

set problems {}
set scan_limit [llength [$block getInsts]]
set chain_lengths {}
set on_chain {}
set starts {}
for {set chain 0} {$chain < 4} {incr chain} {
  set terminal [$block findBTerm "scan_out\[$chain\]"]
  if {$terminal eq "NULL"} {
    lappend problems "no port scan_out\[$chain\]"
    continue
  }
  set pad_pin ""
  foreach pin [[$terminal getNet] getITerms] {
    if {$pad_pin eq ""} {
      set pad_pin [input_named [$pin getInst] {c2p}]
    }
  }
  set current [expr {$pad_pin eq "" ? "" : [driver_of $pad_pin]}]
  set length 0
  set start ""
  while {$current ne ""} {
    if {$length > $scan_limit} {
      lappend problems "chain $chain runs through more than $scan_limit flip-flops, so it has a loop"
      break
    }
    set instance [$current getInst]
    set master [$instance getMaster]
    if {[$master isPad]} {
      set start [[lindex [[[$instance findITerm pad] getNet] getBTerms] 0] getName]
      break
    }
    set scan_input [input_named $instance {SCD}]
    if {$scan_input ne ""} {
      incr length
      lappend on_chain [$instance getName]
      set current [driver_of $scan_input]
      continue
    }
    set through [input_named $instance {D A}]
    if {$through eq "" || [llength [$instance getITerms]] > 8} {
      lappend problems "chain $chain stops at [$instance getName] ([$master getName])"
      break
    }
    set current [driver_of $through]
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain from scan_out\[$chain\] starts at '$start', not scan_in\[$chain\]"
  }
  lappend chain_lengths $length
}
set scan_cells 0
foreach instance [$block getInsts] {
  if {[$instance findITerm SCD] ne "NULL"} {
    incr scan_cells
  }
}
set traced [llength [lsort -unique $on_chain]]
if {$traced != $scan_cells || $traced != [llength $on_chain]} {
  lappend problems "the chains hold $traced scan flip-flops once each ([llength $on_chain] in all) of $scan_cells"
}
if {[llength $chain_lengths] == 4 && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1 + [tcl::mathfunc::max {*}$chain_lengths] / 100} {
  lappend problems "the chains are not balanced: $chain_lengths"
}
judge "scan_chains" $problems "(lengths $chain_lengths)"

# Routing layers
# Signals stay on Metal1 to Metal5, and the flow routes up to Metal5.
set problems {}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[lsearch $layers $::env(MIN_ROUTING_LAYER)] < 0} {
  lappend problems "the lowest routing layer is $::env(MIN_ROUTING_LAYER)"
}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  lappend problems "the highest routing layer is $::env(MAX_ROUTING_LAYER), not Metal5"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
      lappend problems "[$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
judge "routing_layers" $problems "($::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER))"

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
