# Slew at every pin of the clock trees against the constraints' clock-path limit
source [file dirname [info script]]/load_layout.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Clock-path limits
# The constraints are read through a wrapper that notes each
# set_max_transition -clock_path with its value and clocks.
set limits {}
set limit_problems {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  set value ""
  set objects {}
  set clock_path 0
  foreach word $args {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path - -rise - -fall {}
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set objects $word
        }
      }
    }
  }
  if {$clock_path} {
    set clocks {}
    foreach object $objects {
      if {[catch {lappend clocks [get_name $object]}] || [get_clocks -quiet [lindex $clocks end]] eq ""} {
        lappend ::limit_problems "set_max_transition -clock_path names something other than a clock: $args"
      }
    }
    lappend ::limits [list $value $clocks]
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
set parasitics [load_timing $corner $::env(CHECK_SDC)]

# Clock of each source port
array set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend port_clocks([get_full_name $source]) [get_name $clock]
  }
}

# Pins of the clock trees
# Every pin that carries a clock in this mode: input pads, buffers,
# inverters, gates, muxes and the clock pins of flops, latches and SRAMs.
# Pins on a net with a chip port are left out, since the board sets their
# slew.
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0} {
    continue
  }
  lappend tree_pins $pin
}

proc pin_clocks {pin} {
  set clocks {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set source [get_full_name [[$path start_path] pin]]
    if {[info exists ::port_clocks($source)]} {
      lappend clocks {*}$::port_clocks($source)
    }
  }
  return [lsort -unique $clocks]
}

# Worst slew per clock and limit
set passed 1
set problems $limit_problems
array set worst {}
array set worst_pin {}
array set over {}
array set counted {}
foreach pin $tree_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clocks [pin_clocks $pin]
  if {[llength $clocks] == 0} {
    lappend problems "no clock could be traced to [get_full_name $pin]"
    continue
  }
  foreach clock $clocks {
    incr counted($clock)
    if {![info exists worst($clock)] || $slew > $worst($clock)} {
      set worst($clock) $slew
      set worst_pin($clock) [get_full_name $pin]
    }
    foreach limit $limits {
      lassign $limit value limited
      if {$clock in $limited && $slew > $value} {
        lappend over($clock) [list [get_full_name $pin] $slew $value]
      }
    }
  }
}

# Report
set rows {}
foreach clock [lsort [array names worst]] {
  set limit ""
  foreach entry $limits {
    lassign $entry value limited
    if {$clock in $limited && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  set misses [expr {[info exists over($clock)] ? [llength $over($clock)] : 0}]
  set verdict [expr {$limit eq "" ? "no limit" : ($misses > 0 ? "FAIL" : "pass")}]
  if {$misses > 0} {
    set passed 0
  }
  set shown_limit -
  if {$limit ne ""} {
    set shown_limit [ns $limit]
  }
  lappend rows [list $clock $counted($clock) [ns $worst($clock)] $worst_pin($clock) $shown_limit $misses $verdict]
}

set title "$mode, $corner"
set lines [list $title [string repeat - [string length $title]] ""]
lappend lines "Parasitics $parasitics. Slew is the larger of rise and fall at each pin, in ns."
if {[llength $limits] == 0} {
  lappend lines "The constraints of this mode set no slew limit on clock paths, so nothing" \
    "is judged here, and the figures are for information."
}
lappend lines ""
lappend lines {*}[rst_table {clock pins "worst slew" "at pin" limit over result} $rows] ""
foreach clock [lsort [array names over]] {
  lappend lines "Over the limit on $clock:" ""
  foreach miss [lrange [lsort -real -decreasing -index 1 $over($clock)] 0 19] {
    lassign $miss name slew value
    lappend lines "* $name [ns $slew] ns"
  }
  lappend lines ""
}
if {[llength $tree_pins] == 0} {
  lappend problems "no pin carries a clock"
}
if {[llength $problems] > 0} {
  set passed 0
  foreach problem [lrange $problems 0 19] {
    lappend lines "* $problem"
  }
  lappend lines ""
}

write_part $check_dir/$mode.$corner.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
