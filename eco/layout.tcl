# Functional ECO on release 1.2's final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set platform $::env(PLATFORM_DIR)
set output $::env(RESULTS_DIR)/6_final
set reports $::env(REPORTS_DIR)
set prefix eco13_

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extraction with the cuts' resistance of the technology LEF, as in the
# base's last repair stage
proc extract_with_lef_cuts {rules spef} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
}

set block [ord::get_db_block]
set db [ord::get_db]

# Cells before the change, with place, master and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The patched cones, from eco/cones.py
source $::env(ECO_CONES)
if {[llength $cone_cells] == 0} {
  utl::error FLW 1300 "The cones bring no new cell; the database already holds the change."
}

global_route -start_incremental

# New nets and cells
#
# Every new object takes the prefix, which the base's repairs never use, so
# that a name points at the change alone.
set new_nets {}
proc cone_net {name} {
  global new_nets block prefix
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block ${prefix}net_[dict size $new_nets]]
  }
  return [dict get $new_nets $name]
}

set tie_count 0
proc reference_net {reference} {
  global block db prefix tie_count
  switch [lindex $reference 0] {
    new {
      return [cone_net [lindex $reference 1]]
    }
    driver {
      lassign $reference kind driver pin
      set inst [$block findInst $driver]
      if {$inst eq "NULL"} {
        utl::error FLW 1301 "The cone reads $driver/$pin, which the database lacks."
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1302 "The cone reads $driver/$pin, which drives no net."
      }
      return $net
    }
    constant {
      set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_$tie_count]
      set net [odb::dbNet_create $block ${prefix}tie_net_$tie_count]
      [$tie findITerm $pin] connect $net
      incr tie_count
      return $net
    }
  }
}

set new_cells {}
foreach cell $cone_cells {
  lassign $cell synthesis_name master pins
  set name ${prefix}cell_[llength $new_cells]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $pins {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_cells $inst
  utl::info FLW 1303 "$name ($master) is $synthesis_name of the patched netlist."
}

# Changed endpoints, and the base's cones behind them
set old_nets {}
foreach endpoint $cone_endpoints {
  lassign $endpoint inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  utl::info FLW 1304 "$inst_name/$pin takes the patched cone."
}

# Dead gates
#
# A combinational cell (or a buffer or delay cell of the repairs) whose
# outputs no longer reach any load goes, and so, in turn, do the cells
# that only it read. Nets are followed by name, since a swept cell's
# output net goes with it.
proc dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dead_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set swept {}
set swept_inputs {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![dead_net $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![sweepable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [$pin_net getName]
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach name $outputs {
      set output_net [$block findNet $name]
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
    lappend pending {*}$inputs
    lappend swept_inputs {*}$inputs
  }
}
foreach entry $swept {
  utl::info FLW 1305 "Swept [lindex $entry 0] ([lindex $entry 1])."
}
utl::info FLW 1306 "[llength $new_cells] cells added by the cones, [llength $swept] dead cells swept."

# Fanout of the base nets that the cones read
#
# The library allows each output 8 loads. Where a base net that the cones
# read now has more, a buffer takes the new loads and the base loads
# nearest to the net's driver that bring the net back to the limit.
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set max_fanout 8
set fanout_moved {}
set fanout_buffers 0
set read_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match ${prefix}* [$net getName]]} {
      dict set read_nets [$net getName] $net
    }
  }
}
dict for {name net} $read_nets {
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count <= $max_fanout || $driver eq "NULL"} {
    continue
  }
  lassign [iterm_center $driver] driver_x driver_y
  set new_loads {}
  set base_loads {}
  foreach iterm $loads {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } else {
      lassign [iterm_center $iterm] x y
      lappend base_loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  set moved_count [expr {max(0, $count - [llength $new_loads] - ($max_fanout - 1))}]
  set moved [lmap entry [lrange [lsort -real -index 0 $base_loads] 0 [expr {$moved_count - 1}]] {lindex $entry 1}]
  set buffer_name ${prefix}fanout_buffer_$fanout_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  foreach iterm [concat $new_loads $moved] {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  lappend new_cells $buffer
  lappend fanout_moved {*}[lmap iterm $moved {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  utl::info FLW 1318 "$name: $count loads; $buffer_name takes [llength $new_loads] new and [llength $moved] base loads."
  incr fanout_buffers
}

# Places of the new cells
#
# Each new cell starts at the mean of the pins that it joins in the base,
# and a few rounds of averaging over its new neighbours settle the chain
# in between.
set targets {}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_cells $other_inst] >= 0} {
          if {[dict exists $targets [$other_inst getName]]} {
            lassign [dict get $targets [$other_inst getName]] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [iterm_center $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
    }
  }
}
# Each new cell takes the nearest free stretch of a row that is wide enough,
# counting fill and decoupling cells as free, and only the cells under it
# go. The decoupling cells fill most gaps of the routed rows, and each one
# that goes counts as 5 um of distance, so that gaps of plain fill come
# first. Cells go largest first.
set fill_masters $::env(FILL_CELLS)
set decap_master sg13g2_decap_8
set removable_masters [concat $fill_masters $decap_master]
set decap_cost [ord::microns_to_dbu 5]
set reach [ord::microns_to_dbu 30]
set target_xs [lmap {name target} $targets {lindex $target 0}]
set target_ys [lmap {name target} $targets {lindex $target 1}]
set region_x_min [expr {[tcl::mathfunc::min {*}$target_xs] - 2 * $reach}]
set region_x_max [expr {[tcl::mathfunc::max {*}$target_xs] + 2 * $reach}]
set region_y_min [expr {[tcl::mathfunc::min {*}$target_ys] - 2 * $reach}]
set region_y_max [expr {[tcl::mathfunc::max {*}$target_ys] + 2 * $reach}]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $region_y_min || [$box yMin] > $region_y_max || [$box xMax] < $region_x_min || [$box xMin] > $region_x_max} {
    continue
  }
  lappend row_list [list [$box yMin] [expr {max([$box xMin], $region_x_min)}] [expr {min([$box xMax], $region_x_max)}] \
    [$row getOrient] [[$row getSite] getWidth] [$box yMax] [$box xMin]]
}
set occupied {}
set fills {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $region_y_min || [$box yMin] > $region_y_max || [$box xMax] < $region_x_min || [$box xMin] > $region_x_max} {
    continue
  }
  set fill [expr {[lsearch -exact $removable_masters [[$inst getMaster] getName]] >= 0}]
  foreach row $row_list {
    lassign $row row_y row_x_min row_x_max orient site row_y_max
    if {[$box yMin] < $row_y_max && [$box yMax] > $row_y} {
      if {$fill} {
        dict lappend fills $row_y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set removed_fill 0
set removed_decaps 0
set order [lsort -command {apply {{a b} {
  expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}}} $new_cells]
foreach inst $order {
  lassign [dict get $targets [$inst getName]] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row $row_list {
    lassign $row row_y row_x_min row_x_max orient site row_y_max row_origin
    set dy [expr {abs($row_y + $height / 2 - $target_y)}]
    if {$dy > $reach || $target_x < $row_x_min - $reach || $target_x > $row_x_max + $reach} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
    set start $row_x_min
    foreach interval [concat $taken [list [list $row_x_max $row_x_max]]] {
      lassign $interval low high
      if {$low - $start >= $width} {
        set x [expr {max($start, min($low - $width, $target_x - $width / 2))}]
        set x [expr {$row_origin + int(ceil(double($x - $row_origin) / $site)) * $site}]
        if {$x + $width <= $low} {
          set decaps 0
          foreach fill [expr {[dict exists $fills $row_y] ? [dict get $fills $row_y] : {}}] {
            lassign $fill fill_low fill_high fill_inst
            if {$fill_low < $x + $width && $fill_high > $x && [[$fill_inst getMaster] getName] eq $decap_master} {
              incr decaps
            }
          }
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy + $decaps * $decap_cost}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $high)}]
    }
  }
  if {$best eq {}} {
    utl::error FLW 1317 "No room in the rows within 30 um of [$inst getName]."
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  set kept {}
  foreach fill [expr {[dict exists $fills $y] ? [dict get $fills $y] : {}}] {
    lassign $fill low high fill_inst
    if {$low < $x + $width && $high > $x} {
      utl::info FLW 1319 "Removed [$fill_inst getName] ([[$fill_inst getMaster] getName]) under [$inst getName]."
      if {[[$fill_inst getMaster] getName] eq $decap_master} {
        incr removed_decaps
      } else {
        incr removed_fill
      }
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fills $y $kept
}
utl::info FLW 1307 "$removed_fill fill cells and $removed_decaps decoupling cells removed under the new cells."

# Placement of the new cells alone: every other cell is locked while the
# placer runs and gets its own status back after it
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 1308 [format "%s placed at (%.2f, %.2f), %.2f um from its target." [$inst getName] \
    [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] \
    [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}

# Nets to route again: every net on a new or moved cell, the endpoints'
# old nets, and the nets that lost loads to the sweep, whose wires would
# otherwise end at nothing
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach name $swept_inputs {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1309 "The change touches [dict size $touched] nets."
set report [open $reports/7_change_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report

global_route -end_incremental
detailed_route -output_drc $reports/7_change_route_drc.rpt -verbose 1

# Antennas on the new wires
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $reports/7_change_route_drc.rpt -verbose 1
  incr antenna_rounds
}
if {[check_antennas]} {
  utl::error FLW 1310 "Antenna violations remain after $antenna_rounds rounds of repair."
}

# Timing and slew where the change reaches
#
# The new cells drive only their own nets, and their loads are the cone's
# register and the base nets that they read. Those are checked on extracted
# wires; a violation there stops the stage for a repair of its own.
extract_with_lef_cuts $platform/rcx_patterns.rules $output.spef
read_spef $output.spef
set violations 0
set checks $reports/7_change_checks.txt
file delete $checks
dict for {name net} $touched {
  if {[get_nets -quiet $name] ne ""} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name] >> $checks
  }
}
set file [open $checks]
foreach line [split [read $file] "\n"] {
  if {[string match *VIOLATED* $line]} {
    utl::warn FLW 1311 "Limit violated where the change reaches: [string trim $line]"
    incr violations
  }
}
close $file
foreach endpoint $cone_endpoints {
  set pin [get_pins [lindex $endpoint 0]/[lindex $endpoint 1]]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  utl::info FLW 1312 [format "%s: setup slack %.3f ns, hold slack %.3f ns." [get_full_name $pin] $setup $hold]
  if {$setup < 0 || $hold < 0.05} {
    incr violations
  }
}
if {$violations > 0} {
  utl::error FLW 1313 "$violations timing or slew violations where the change reaches."
}
utl::info FLW 1314 "No repair needed where the change reaches."

# Fill and supplies
filler_placement -prefix ${prefix}FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Supply feeds within the kit's slit rules
source [file join [file dirname [info script]] .. flow feed_pieces.tcl]

# Changes against the base
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
utl::info FLW 1315 "Cells added $added, removed $removed, moved $moved, resized $resized; nets routed again [dict size $touched]."

report_tns
report_wns
report_worst_slack -min

write_db $output.odb
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v
write_sdc -no_timestamp $output.sdc
