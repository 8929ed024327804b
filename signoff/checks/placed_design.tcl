# Placed design against the constraints, the macro rules and the supplies
set failures 0
set passes 0

proc judge {name problems} {
  if {[llength $problems] == 0} {
    incr ::passes
    puts "check $name passed"
    return
  }
  incr ::failures
  puts "check $name FAILED, [llength $problems] problems:"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

# Design
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Constraints that match nothing
# The timer only warns where a name finds no object, so its messages are
# collected while each constraint file is read.
set unmatched {}
foreach sdc $::env(CHECK_SDC) {
  utl::redirectStringBegin
  set read_error [catch {read_sdc $sdc} message]
  set messages [utl::redirectStringEnd]
  if {$read_error} {
    lappend unmatched "$sdc: $message"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing|is empty|matches no} $line]} {
      lappend unmatched "$sdc: [string trim $line]"
    }
  }
}
judge "constraints_matched" $unmatched

# Unconstrained endpoints
set report [sta::with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock
}]
set unconstrained {}
set listing 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register)} $line]} {
    set listing 1
    lappend unconstrained [string trim $line]
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> name]} {
    lappend unconstrained "  $name"
  } else {
    set listing 0
  }
}
judge "endpoints_constrained" $unconstrained

# Macros
# Each is placed and fixed inside the core, on the manufacturing grid, in a
# legal orientation, and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $instance
  set name [$instance getName]
  set box [$instance getBBox]
  set status [$instance getPlacementStatus]
  if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    lappend illegal "$name is $status, not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$instance getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend illegal "$name origin ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) is off the manufacturing grid"
  }
  if {[$instance getOrient] ni {R0 R180 MX MY}} {
    lappend illegal "$name has orientation [$instance getOrient]"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != $::env(CHECK_MACRO_COUNT)} {
  lappend illegal "the layout has [llength $macros] macros, not $::env(CHECK_MACRO_COUNT)"
}
judge "macros_legal" $illegal

# Supplies
# Every supply pin is on a supply net of its kind. Global placement leaves
# the cells off the rows, so the grid itself is judged as at the floorplan:
# in one piece, with every macro and pad on it.
set unconnected {}
foreach instance [$block getInsts] {
  foreach pin [$instance getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$instance getName]/[[$pin getMTerm] getName] has no net"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$instance getName]/[[$pin getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net [$net getName] -floorplanning} message]
  set messages [utl::redirectStringEnd]
  if {$grid_error} {
    lappend unconnected "[$net getName]: $message"
    foreach line [lrange [split $messages "\n"] 0 9] {
      if {[string trim $line] ne ""} {
        lappend unconnected "  [string trim $line]"
      }
    }
  }
}
judge "supplies_connected" $unconnected

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
