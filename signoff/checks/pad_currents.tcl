# DC current of each core supply pad against the limit of the metal that feeds it
source [file dirname [info script]]/load_layout.tcl

# The core runs at 1.2 V, the corner at which the sign-off run gives power
set supply_volts 1.2
set supply_masters {sg13g2_IOPadVdd {VDD vdd} sg13g2_IOPadVss {VSS vss}}
read_physical
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Power
# A number in mW, or the sign-off run's report with its power_mw figure.
set power_source $::env(CHECK_POWER)
if {[string is double -strict $power_source]} {
  set power_mw $power_source
  set power_from "as given"
} else {
  require_file $power_source "power report"
  package require json
  set file [open $power_source]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]]} {
    fail_setup "$power_source has no power_mw figure"
  }
  set power_mw [dict get $report figures power_mw]
  set power_from "from the sign-off run"
}

# Current densities of the technology LEF
# DCCURRENTDENSITY AVERAGE of each routing layer, in mA per um of width.
set lef_file $platform_dir/lef/sg13g2_tech.lef
set file [open $lef_file]
set layer ""
set densities {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    set layer_type($layer) $type
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    if {$layer_type($layer) eq "ROUTING"} {
      dict set densities $layer $value
    }
  }
}
close $file
if {[dict size $densities] == 0} {
  fail_setup "no DCCURRENTDENSITY in the technology LEF"
}

# Feed metal of each pad
# Every supply wire of the pad's net that crosses the pad's outline. Its
# width is its extent along the edge that it crosses, and its limit that
# width times the layer's density. Vias and the pad's own rails are not
# judged here.
proc crossing_width {wire pad} {
  set x_overlap [expr {min([$wire xMax], [$pad xMax]) - max([$wire xMin], [$pad xMin])}]
  set y_overlap [expr {min([$wire yMax], [$pad yMax]) - max([$wire yMin], [$pad yMin])}]
  if {$x_overlap <= 0 || $y_overlap <= 0} {
    return 0
  }
  set crosses_y [expr {[$wire yMin] < [$pad yMin] || [$wire yMax] > [$pad yMax]}]
  set crosses_x [expr {[$wire xMin] < [$pad xMin] || [$wire xMax] > [$pad xMax]}]
  if {$crosses_y && !$crosses_x} {
    return $x_overlap
  }
  if {$crosses_x && !$crosses_y} {
    return $y_overlap
  }
  return 0
}

set pads {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![dict exists $supply_masters $master]} {
    continue
  }
  lassign [dict get $supply_masters $master] net_name pin_name
  set net [[$instance findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    lappend pads [list [$instance getName] $net_name {} 0.0]
    continue
  }
  set pad [$instance getBBox]
  set widths {}
  set limit 0.0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set width [expr {double([crossing_width $wire $pad]) / $micron}]
      if {$width <= 0 || ![dict exists $densities $layer]} {
        continue
      }
      if {![dict exists $widths $layer]} {
        dict set widths $layer 0.0
      }
      dict set widths $layer [expr {[dict get $widths $layer] + $width}]
      set limit [expr {$limit + $width * [dict get $densities $layer]}]
    }
  }
  lappend pads [list [$instance getName] [$net getName] $widths $limit]
}

# Currents
# The power is shared evenly over the pads of each net, and the same
# current returns through the ground pads.
set passed 1
set problems {}
set rows {}
foreach net_name {VDD VSS} {
  set count 0
  foreach pad $pads {
    if {[lindex $pad 1] eq $net_name} {
      incr count
    }
  }
  if {$count == 0} {
    lappend problems "no core supply pad on $net_name"
    continue
  }
  set current [expr {$power_mw / $supply_volts / $count}]
  foreach pad $pads {
    lassign $pad name net widths limit
    if {$net ne $net_name} {
      continue
    }
    set feed {}
    dict for {layer width} $widths {
      lappend feed "$layer [format %.1f $width]"
    }
    set verdict [expr {$limit > 0 && $current <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      set passed 0
    }
    lappend rows [list $name $net [expr {$feed eq {} ? "none" : [join $feed ", "]}] [format %.1f $current] [format %.0f $limit] $verdict]
  }
}

set lines [list "Power $power_mw mW $power_from, at $supply_volts V, shared evenly over the pads of each net." \
  "The whole figure counts as core current, the pads' own share included, which overstates it." \
  "The limit is the DCCURRENTDENSITY AVERAGE of the technology LEF times the width of" \
  "the supply wires that cross each pad's outline (feed, in um). The kit gives no" \
  "current limit for the pad cells themselves." ""]
lappend lines {*}[rst_table {pad net feed "current (mA)" "limit (mA)" result} $rows] ""
foreach problem $problems {
  lappend lines "* $problem"
  set passed 0
}
if {[llength $rows] == 0} {
  lappend lines "* no core supply pad was found"
  set passed 0
}

write_part $check_dir/pad_currents.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
