# Area of the cells that hold repair added, in all and on the nets into each SRAM
source [file dirname [info script]]/load_layout.tcl

set limit_pct 10.0
read_physical
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Instances of the layout before hold repair
# The components of a DEF written just before the repair, if one is given.
set before {}
set pre_repair $::env(CHECK_PRE_REPAIR)
if {$pre_repair ne ""} {
  require_file $pre_repair "layout from before hold repair"
  set file [open $pre_repair]
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
      dict set before [string map {\\ {}} $name] 1
    }
  }
  close $file
  if {[dict size $before] == 0} {
    fail_setup "no components in $pre_repair"
  }
}

# Hold cells
# The repair names its cells hold1, hold2 and so on. Delay cells serve no
# other purpose, so any of them counts too, whatever its name, which covers
# delay cells put in by hand. With a layout from before the repair, only
# cells that are new since then count.
proc is_hold_cell {instance} {
  set name [$instance getName]
  if {![regexp {^hold[0-9]+$} $name] && ![string match sg13g2_dlygate* [[$instance getMaster] getName]]} {
    return 0
  }
  if {[dict size $::before] > 0 && [dict exists $::before $name]} {
    return 0
  }
  return 1
}

proc area {instance} {
  set master [$instance getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::micron * $::micron)}]
}

# Standard-cell area
# Core cells without fill and decap, as the sign-off run counts them.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_cells {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [area $instance]}]
  if {[is_hold_cell $instance]} {
    set hold_area [expr {$hold_area + [area $instance]}]
    incr hold_count
    dict set hold_cells [$instance getName] 1
  }
}
if {$cell_area == 0.0} {
  fail_setup "the layout has no standard cells"
}

# Hold cells on the nets into each SRAM
# Each SRAM input is followed back through any chain of hold cells.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

set sram_rows {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  set found {}
  set pins 0
  foreach pin [$instance getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    incr pins
    set driver [driver_of [$pin getNet]]
    while {$driver ne "NULL" && [dict exists $hold_cells [$driver getName]] && ![dict exists $found [$driver getName]]} {
      dict set found [$driver getName] [area $driver]
      set input ""
      foreach driver_pin [$driver getITerms] {
        if {[$driver_pin isInputSignal]} {
          set input $driver_pin
        }
      }
      set driver [expr {$input eq "" ? "NULL" : [driver_of [$input getNet]]}]
    }
  }
  set sram_area 0.0
  foreach value [dict values $found] {
    set sram_area [expr {$sram_area + $value}]
  }
  lappend sram_rows [list [$instance getName] $pins [dict size $found] [format %.1f $sram_area]]
}

# Report
set share [expr {100.0 * $hold_area / $cell_area}]
set passed [expr {$share < $limit_pct}]
set lines [list "Hold cells are the cells that the repair named hold<n>, and delay cells of any name."]
if {[dict size $before] > 0} {
  lappend lines "Only cells that are new since [file tail $pre_repair] count."
} else {
  lappend lines "No layout from before the repair was given, so names and cell types alone decide."
}
lappend lines "Areas in um2, standard cells without fill and decap." ""
lappend lines {*}[rst_table {"hold cells" "hold area" "cell area" share limit result} \
  [list [list $hold_count [format %.1f $hold_area] [format %.1f $cell_area] [format %.2f%% $share] "below $limit_pct%" \
  [expr {$passed ? "pass" : "FAIL"}]]]] ""
lappend lines {*}[rst_table {SRAM "input pins" "hold cells" "hold area"} [lsort -index 0 $sram_rows]] ""
if {[llength $sram_rows] == 0} {
  set passed 0
  lappend lines "* the layout has no SRAM" ""
}

write_part $check_dir/hold_buffers.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
