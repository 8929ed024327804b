# Clock insertion delay, skew and tree of one corner in one mode
source [file dirname [info script]]/load_layout.tcl

set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set insertion_limit 3.5
set skew_limit 0.6
set parasitics [load_timing $corner $::env(CHECK_SDC)]
set block [ord::get_db_block]

# Clock of each source port
array set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend port_clocks([get_full_name $source]) [get_name $clock]
  }
}

# Active edge of a clock pin
# The edge that launches the cell's output or that its setup check uses,
# and whether the cell is a latch.
proc active_edge {pin} {
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  foreach arc_set [[get_property $cell liberty_cell] timing_arc_sets] {
    if {[get_name [$arc_set from]] ne $port} {
      continue
    }
    set role [$arc_set role]
    if {$role in {"Reg Clk to Q" "Latch En to Q" "setup"}} {
      return [list [[lindex [$arc_set timing_arcs] 0] from_edge_name] [expr {$role eq "Latch En to Q"}]]
    }
  }
  return {}
}

# Functional tree of a clock net
# Walks back from the net to its input pad and names the chip port there.
# A scan clock mux is followed through its functional input A0, so that
# the MAC and SPI trees keep their names in scan_shift too.
array set net_trees {}
proc net_tree {net} {
  global net_trees
  set name [$net getName]
  if {[info exists net_trees($name)]} {
    return $net_trees($name)
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set tree unknown
  if {$driver ne {}} {
    set master [$driver getMaster]
    if {[string match PAD* [$master getType]]} {
      set pad_net [[$driver findITerm pad] getNet]
      if {$pad_net ne "NULL" && [llength [$pad_net getBTerms]] == 1} {
        set tree [[lindex [$pad_net getBTerms] 0] getName]
      }
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      foreach pin_name {A0 CLK} {
        if {[dict exists $inputs $pin_name]} {
          set inputs [dict create $pin_name [dict get $inputs $pin_name]]
        }
      }
      if {[dict size $inputs] == 1} {
        set tree [net_tree [lindex [dict values $inputs] 0]]
      }
    }
  }
  set net_trees($name) $tree
  return $tree
}

# Pad-side and forwarded-clock registers
# Pad-side registers capture the west pads and launch the east ones, with
# only buffers, inverters, delay cells or a gate of that one register's
# output between. The flip-flops behind the gate of a forwarded clock are
# that clock's own group.
proc is_buffer {master} {
  set name [$master getName]
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dly*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc source_cell {net} {
  set driver [net_driver $net]
  while {$driver ne {} && [is_buffer [$driver getMaster]]} {
    set driver [net_driver [[lindex [input_iterms $driver] 0] getNet]]
  }
  return $driver
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc data_loads {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

array set special {}
set core [$block getCoreArea]
foreach pad [$block getInsts] {
  set master [$pad getMaster]
  if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_POWER"} {
    continue
  }
  set box [$pad getBBox]
  set side ""
  if {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  }
  set to_pad [$pad findITerm c2p]
  set from_pad [$pad findITerm p2c]
  if {$to_pad ne "NULL" && [$to_pad getNet] ne "NULL"} {
    set driver [source_cell [$to_pad getNet]]
    if {$driver eq {}} {
      continue
    }
    if {$side eq ""} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      set special([$driver getName]) "pad-side $side"
      continue
    }

    # A gate that joins two or more flip-flops makes a forwarded clock
    set flops {}
    foreach iterm [input_iterms $driver] {
      set flop [source_cell [$iterm getNet]]
      if {$flop ne {} && [[$flop getMaster] isSequential]} {
        dict set flops [$flop getName] 1
      }
    }
    set group "pad-side $side"
    if {[dict size $flops] > 1} {
      set port [lindex [[[$pad findITerm pad] getNet] getBTerms] 0]
      set group "forwarded [$port getName]"
    }
    foreach name [dict keys $flops] {
      set special($name) $group
    }
  } elseif {$from_pad ne "NULL" && [$from_pad getNet] ne "NULL" && $side ne ""} {
    foreach flop [data_loads [$from_pad getNet]] {
      set special([$flop getName]) "pad-side $side"
    }
  }
}

# Group of a sink
# Flops go by their unit under the core, unless they are pad-side or
# forwarded-clock registers. The scan chains' lockup latches form a group
# of their own.
proc sink_group {instance_name master latch} {
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {$latch} {
    return "lockup latches"
  }
  if {[info exists ::special($instance_name)]} {
    return $::special($instance_name)
  }
  if {[regexp {^u_core\.u_([a-z_0-9]+)\.} $instance_name -> unit]} {
    return $unit
  }
  return top
}

# Latency of every sink
# Measured from the clock's edge at the chip port, so the input pad is
# included, on the late arrivals of the corner with the SDC's derates. The
# cells on the way make the tree's figures.
set rows {}
set unclocked {}
array set tree_cells {}
array set tree_levels {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set master [get_property $instance ref_name]
  lassign [active_edge $pin] edge latch
  if {$edge eq ""} {
    lappend unclocked "$name ($master has no clocked arc)"
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || $path eq ""} {
    lappend unclocked "$name (no clock arrives)"
    continue
  }
  set start [$path start_path]
  set source [get_full_name [$start pin]]
  if {![info exists port_clocks($source)]} {
    lappend unclocked "$name (its clock starts at $source, not at a clock port)"
    continue
  }
  set domain [lindex $port_clocks($source) 0]
  set db_pin [sta::sta_to_db_pin $pin]
  set tree [net_tree [$db_pin getNet]]
  set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
  set group [sink_group [[sta::sta_to_db_inst $instance] getName] $master $latch]
  lappend rows [list $name $group $domain $tree $latency]

  set levels 0
  foreach path_pin [$path pins] {
    if {[$path_pin is_top_level_port] || ![$path_pin is_driver]} {
      continue
    }
    set cell [sta::sta_to_db_inst [$path_pin instance]]
    if {[string match PAD* [[$cell getMaster] getType]]} {
      continue
    }
    set tree_cells($tree,[$cell getName]) [[$cell getMaster] getName]
    incr levels
  }
  lappend tree_levels($tree) $levels
}

# Figures by domain, group and SRAM pin
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

# The scan chains' lockup latches are listed with the groups, but the
# targets bind flops and SRAM clock pins only.
array set by_domain {}
array set by_group {}
set sram_rows {}
foreach row $rows {
  lassign $row name group domain tree latency
  if {$group ne "lockup latches"} {
    lappend by_domain($domain) $latency
    if {$tree ne $domain} {
      lappend by_domain($domain,$tree) $latency
    }
  }
  if {$group eq "sram"} {
    lappend sram_rows [list $name $domain [ns $latency]]
  } else {
    lappend by_group($domain,$tree,$group) $latency
  }
}

set passed 1
set title "$corner, mode $mode"
set lines [list $title [string repeat - [string length $title]] ""]
lappend lines "Parasitics $parasitics." \
  "Latency runs from the clock's edge at the chip port to the clock pin," \
  "on late arrivals with the constraints' derates, in ns." ""

# Domains, and in scan_shift each functional tree within the scan clock
# too. The limits bind each domain as a whole.
set domain_rows {}
foreach key [lsort [array names by_domain]] {
  lassign [split $key ,] domain tree
  lassign [summary $by_domain($key)] count least most mean
  set skew [expr {$most - $least}]
  set verdict ""
  if {$tree eq ""} {
    set verdict pass
    if {$most > $insertion_limit || $skew > $skew_limit} {
      set verdict FAIL
      set passed 0
    }
    set label $domain
  } else {
    set label "$domain, $tree tree"
  }
  lappend domain_rows [list $label $count [ns $least] [ns $mean] [ns $most] [ns $skew] $verdict]
}
lappend lines {*}[rst_table {domain "flops and SRAM pins" min mean max skew result} $domain_rows] ""

set group_rows {}
foreach key [lsort [array names by_group]] {
  lassign [split $key ,] domain tree group
  lassign [summary $by_group($key)] count least most mean
  lappend group_rows [list $group $domain $tree $count [ns $least] [ns $mean] [ns $most] [ns [expr {$most - $least}]]]
}
lappend lines {*}[rst_table {"flop group" domain tree registers min mean max skew} $group_rows] ""
lappend lines {*}[rst_table {"SRAM clock pin" domain latency} [lsort -index 0 $sram_rows]] ""

# Tree structure
# Levels count the cells from the input pad to a sink's clock pin.
set kinds {buffers {sg13g2_buf_* sg13g2_dly*} inverters sg13g2_inv_* gates sg13g2_slgcp_* muxes sg13g2_mux*}
set structure_rows {}
foreach tree [lsort [array names tree_levels]] {
  set counts [dict create buffers 0 inverters 0 gates 0 muxes 0 other 0]
  array unset masters
  foreach key [array names tree_cells $tree,*] {
    set master $tree_cells($key)
    set kind other
    dict for {name patterns} $kinds {
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          set kind $name
        }
      }
    }
    dict incr counts $kind
    if {$kind eq "buffers"} {
      incr masters($master)
    }
  }
  set sizes {}
  foreach master [lsort -dictionary [array names masters]] {
    lappend sizes "$masters($master) [string map {sg13g2_ {}} $master]"
  }
  set levels [lsort -integer $tree_levels($tree)]
  lappend structure_rows [list $tree "[lindex $levels 0] to [lindex $levels end]" \
    [dict get $counts buffers] [dict get $counts inverters] [dict get $counts gates] \
    [dict get $counts muxes] [dict get $counts other] [join $sizes ", "]]
}
lappend lines {*}[rst_table {tree levels buffers inverters "clock gates" muxes other "buffer cells"} $structure_rows] ""

# Problems
if {[llength $rows] == 0} {
  lappend unclocked "no clock pin of a register or SRAM was found"
}
if {[llength $sram_rows] == 0} {
  lappend unclocked "no SRAM clock pin was found"
}
foreach row $rows {
  if {[lindex $row 3] eq "unknown"} {
    lappend unclocked "[lindex $row 0] (no input pad found behind its clock net)"
  }
}
if {[llength $unclocked] > 0} {
  set passed 0
  lappend lines "Clock pins that could not be measured ([llength $unclocked]):" ""
  foreach problem [lrange $unclocked 0 19] {
    lappend lines "* $problem"
  }
  if {[llength $unclocked] > 20} {
    lappend lines "* and [expr {[llength $unclocked] - 20}] more"
  }
  lappend lines ""
}
lappend lines "Limits: insertion at most $insertion_limit ns, skew within $skew_limit ns per domain."

# Every latency, for the hand-off
set file [open $check_dir/$mode.$corner.latency.tsv w]
puts $file "pin\tgroup\tdomain\ttree\tlatency_ns"
foreach row $rows {
  lassign $row name group domain tree latency
  puts $file "$name\t$group\t$domain\t$tree\t[ns $latency]"
}
close $file

write_part $check_dir/$mode.$corner.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
