# Pad-side registers placed at the core edge, facing their pads

set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_gap [expr {2 * [$block getDbUnitsPerMicron]}]
set taken {}

proc is_buffer {master_name} {
  return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# First cell behind a net that is not a buffer or an inverter
proc source_cell {net} {
  set driver [net_driver $net]
  while {$driver ne {} && [is_buffer [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# The flop behind an output pad, or the gate and both flops of a forwarded
# clock
proc pad_drivers {pin} {
  set driver [source_cell [$pin getNet]]
  if {$driver eq {} || [[$driver getMaster] isSequential]} {
    return $driver
  }
  set cells [list $driver]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set source [source_cell [$iterm getNet]]
      if {$source eq {} || ![[$source getMaster] isSequential]} {
        return {}
      }
      lappend cells $source
    }
  }
  return $cells
}

# The flops whose data an input pad feeds, through buffers and inverters
proc pad_loads {pin} {
  set flops {}
  set nets [list [$pin getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [[$inst getMaster] getName]]} {
        lappend nets [driven_net $inst]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Free rows nearest the pad, one cell each, against the core edge
proc place_by_pad {cells pad side core edge_gap taken_name} {
  upvar $taken_name taken
  set pad_box [$pad getBBox]
  set target [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target)}] $row]
  }
  foreach item [lsort -integer -index 0 $rows] {
    if {[llength $cells] == 0} {
      break
    }
    set row [lindex $item 1]
    if {[dict exists $taken $row]} {
      continue
    }
    set cells [lassign $cells cell]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {$side eq "west"} {
      set x [expr {[$box xMin] + $edge_gap}]
    } else {
      set x [expr {[$box xMax] - $edge_gap - [[$cell getMaster] getWidth]}]
    }
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus FIRM
    dict set taken $row 1
  }
}

# The MAC inputs are captured and the AFE outputs launched by flops whose
# paths to the pins must be short and alike, and each forwarded clock must
# leave from the same place as its data. Fixed here, these flops stay by
# their pads whatever the timing weights of the placer, and the scan
# stitching knows them by their fixed status and chains them among
# themselves.
set placed 0
foreach pad [$block getInsts] {
  set master [$pad getMaster]
  set box [$pad getBBox]
  if {[$master getType] eq "PAD POWER" || ![string match "PAD*" [$master getType]]} {
    continue
  }
  if {[$box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    continue
  }
  set cells {}
  if {[$master findMTerm c2p] ne "NULL"} {
    set cells [pad_drivers [$pad findITerm c2p]]
  } elseif {[$master findMTerm p2c] ne "NULL"} {
    set cells [pad_loads [$pad findITerm p2c]]
  }
  if {[llength $cells] == 0} {
    continue
  }
  place_by_pad $cells $pad $side $core $edge_gap taken
  incr placed [llength $cells]
}
utl::info FLW 901 "Placed $placed pad-side cells at the core's west and east edges."
