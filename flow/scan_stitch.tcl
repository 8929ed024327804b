# Four scan chains stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 4
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# First stages of the synchronizer and reset synchronizer wrappers
set first_stage_patterns {*.stage1_reg* */stage1_reg* *.stage1\$* */stage1\$* *.stage1 */stage1}

proc pad_net {name pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {![string match "PAD*" [[$inst getMaster] getType]]} {
      continue
    }
    if {$inst_name eq "u_pad_$name" || [string match "u_pad_$name\[./\]*" $inst_name]} {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 601 "No pad u_pad_$name."
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock root and edge of a flop
#
# The clock pin is traced back through buffers, inverters and clock gates to
# the first other cell, a clock mux or the pad, which roots its own tree.
proc clock_root {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list unclocked rise]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_inv_* $master_name]} {
      set inverted [expr {!$inverted}]
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
      set net [[$driver_inst findITerm A] getNet]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver_inst findITerm CLK] getNet]
    } else {
      return [list [$driver_inst getName] [expr {$inverted ? "fall" : "rise"}]]
    }
  }
}

proc is_first_stage {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops with their trees
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_root $inst] root edge
  if {$root eq "unclocked"} {
    utl::error FLW 608 "Flop [$inst getName] has no clock."
  }
  lassign [center $inst] x y
  lappend flops [list $inst $root $edge $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 602 "Only $flop_count scan flops."
}
set roots {}
foreach flop $flops {
  dict incr roots "[lindex $flop 1] [lindex $flop 2]"
}
dict for {root count} $roots {
  utl::info FLW 603 "Clock tree $root: $count scan flops."
}

# Nearest-neighbour walk through flops, from the first one given
#
# Flops are binned on a square grid, and each step searches rings of bins
# outward until the nearest unvisited flop is certain.
proc nearest_walk {flops bin} {
  set count [llength $flops]
  if {$count < 3} {
    return $flops
  }
  set bins {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange [lindex $flops $index] 3 4] x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $index
  }
  set visited [lrepeat $count 0]
  set current 0
  lset visited 0 1
  set order [list [lindex $flops 0]]
  for {set step 1} {$step < $count} {incr step} {
    lassign [lrange [lindex $flops $current] 3 4] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best -1
    set best_distance 0
    for {set ring 0} {$best < 0 || $ring * $bin <= $best_distance + $bin} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i $j"]} {
            continue
          }
          foreach index [dict get $bins "$i $j"] {
            if {[lindex $visited $index]} {
              continue
            }
            lassign [lrange [lindex $flops $index] 3 4] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
          }
        }
      }
    }
    lset visited $best 1
    lappend order [lindex $flops $best]
    set current $best
  }
  return $order
}

# Order by location
#
# A serpentine through horizontal strips, west to east and back, cuts the
# flops into four compact regions of equal count, one a chain. Within a
# chain the flops are then walked from neighbour to neighbour.
set core [$block getCoreArea]
set strip [expr {int(2 * sqrt(double([$core dx]) * [$core dy] / $flop_count))}]
set keyed {}
foreach flop $flops {
  lassign $flop inst root edge x y
  set band [expr {($y - [$core yMin]) / $strip}]
  set position [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $position $flop]
}
set ordered {}
foreach item [lsort -integer -index 1 $keyed] {
  lappend ordered $item
}
set ordered [lsort -integer -index 0 $ordered]

# Within each chain, falling-edge flops lead, since a falling-edge flop
# after a rising one would take its new value in the same cycle. The flops
# of one tree stay together, so that the chain crosses between trees as
# seldom as it can.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set groups {}
  set group_order {}
  foreach item [lrange $ordered $first $last] {
    set flop [lindex $item 2]
    set key "[lindex $flop 2] [lindex $flop 1]"
    if {![dict exists $groups $key]} {
      lappend group_order $key
    }
    dict lappend groups $key $flop
  }
  set falling [lsearch -all -inline -glob $group_order "fall *"]
  set rising [lsearch -all -inline -glob $group_order "rise *"]

  # The largest rising group goes last, so that the chain can end away from
  # the synchronizers
  set largest {}
  foreach key $rising {
    if {$largest eq {} || [llength [dict get $groups $key]] > [llength [dict get $groups $largest]]} {
      set largest $key
    }
  }
  if {$largest ne {}} {
    set rising [concat [lsearch -all -inline -exact -not $rising $largest] [list $largest]]
  }
  # Walk within each group
  #
  # The pad-side registers, fixed at the core edge, are walked first and
  # among themselves, so that no long scan wire loads an AFE output or ends
  # a chain there. The walk then goes on from the last of them to the
  # nearest flop inside.
  set members {}
  foreach key [concat $falling $rising] {
    set pad_side {}
    set inside {}
    foreach flop [dict get $groups $key] {
      if {[[lindex $flop 0] getPlacementStatus] eq "FIRM"} {
        lappend pad_side $flop
      } else {
        lappend inside $flop
      }
    }
    set walk [nearest_walk $pad_side $strip]
    if {[llength $walk] > 0 && [llength $inside] > 0} {
      lassign [lrange [lindex $walk end] 3 4] last_x last_y
      set start 0
      set start_distance -1
      for {set index 0} {$index < [llength $inside]} {incr index} {
        lassign [lrange [lindex $inside $index] 3 4] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$start_distance < 0 || $distance < $start_distance} {
          set start $index
          set start_distance $distance
        }
      }
      set inside [concat [list [lindex $inside $start]] [lreplace $inside $start $start]]
    }
    set members [concat $members $walk [nearest_walk $inside $strip]]
  }

  # A chain never ends on a synchronizer's first stage
  set end [expr {[llength $members] - 1}]
  if {[is_first_stage [lindex $members $end 0] $first_stage_patterns]} {
    set end_key [lrange [lindex $members $end] 1 2]
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[lrange $candidate 1 2] eq $end_key && ![is_first_stage [lindex $candidate 0] $first_stage_patterns]
          && [[lindex $candidate 0] getPlacementStatus] ne "FIRM"} {
        set members [lreplace $members $index $index]
        lappend members $candidate
        break
      }
    }
    if {[is_first_stage [lindex $members end 0] $first_stage_patterns]} {
      utl::error FLW 604 "Chain $chain can only end on a synchronizer's first stage."
    }
  }
  lappend chains $members
}

# Synchronizer pairs
#
# A synchronizer's first stage may feed only its second stage, so the
# second stage follows the first directly in the chain, taken from wherever
# the walk put it.
set position {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] {
    dict set position [[lindex $flop 0] getName] $chain
  }
}
set pairs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] {
    set first [lindex $flop 0]
    if {![is_first_stage $first $first_stage_patterns]} {
      continue
    }
    set q_net [[$first findITerm Q] getNet]
    set second {}
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $first} {
        set second [$iterm getInst]
      }
    }
    if {$second eq {} || ![dict exists $position [$second getName]]} {
      utl::error FLW 607 "No second stage found after [$first getName]."
    }

    # Take the second stage out of its chain
    set from [dict get $position [$second getName]]
    set members [lindex $chains $from]
    set index [lsearch -exact -index 0 $members $second]
    set entry [lindex $members $index]
    lset chains $from [lreplace $members $index $index]

    # and put it right after the first
    set members [lindex $chains $chain]
    set index [lsearch -exact -index 0 $members $first]
    lset chains $chain [linsert $members [expr {$index + 1}] $entry]
    dict set position [$second getName] $chain
    incr pairs
  }
}
utl::info FLW 608 "$pairs synchronizer pairs kept together."

# Stitching
#
# A lockup latch goes wherever the chain passes to another tree on the same
# edge. It is transparent while the launching flop's clock is low, so it
# holds the launched bit for half a cycle against the skew between trees.
set enable_pin [pad_net scan_en p2c]
set scan_enable [output_net [$enable_pin getInst] [[$enable_pin getMTerm] getName]]
set lockups 0
set wire_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_pin [pad_net scan_in_$chain p2c]
  set previous_net [output_net [$in_pin getInst] [[$in_pin getMTerm] getName]]
  set previous {}
  foreach flop $members {
    lassign $flop inst root edge x y
    if {$previous ne {}} {
      lassign $previous previous_inst previous_root previous_edge previous_x previous_y
      incr wire_length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$previous_root ne $root && $previous_edge eq $edge} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high [odb::dbNet_create $block "${name}_reset"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set latch_x [expr {($x + $previous_x) / 2}]
        set latch_y [expr {($y + $previous_y) / 2}]
        $latch setLocation $latch_x $latch_y
        $latch setPlacementStatus PLACED
        $tie setLocation $latch_x $latch_y
        $tie setPlacementStatus PLACED
        set previous_net [output_net $latch Q]
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [output_net $inst Q]
    set previous $flop
  }

  # The scan output pad leaves its tie-off for the last flop
  set out_pin [pad_net scan_out_$chain c2p]
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set old_driver [lindex [$old_net getITerms] 0]
    set old_inst [$old_driver getInst]
    odb::dbNet_destroy $old_net
    if {[string match sg13g2_tie* [[$old_inst getMaster] getName]]} {
      odb::dbInst_destroy $old_inst
    }
  }
  utl::info FLW 605 "Chain $chain: [llength $members] flops, from [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]."
}
utl::info FLW 606 "$lockups lockup latches, [ord::dbu_to_microns $wire_length] um between flops."

# No scan pin left open
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      utl::error FLW 607 "[$inst getName]/$pin is not connected."
    }
  }
}

# Chain order for the shift simulation
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] {
    puts $report "$chain [[lindex $flop 0] getName]"
  }
}
close $report
