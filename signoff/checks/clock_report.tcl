# Clock insertion delay and skew of one corner in the functional mode
source [file dirname [info script]]/load_layout.tcl

set corner $::env(CHECK_CORNER)
set insertion_limit 3.5
set skew_limit 0.6
set parasitics [load_timing $corner $::env(CHECK_SDC)]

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

# Group of a sink
# Flops go by their unit under the core, the AFE output registers by port.
# The scan chains' lockup latches form a group of their own.
proc sink_group {instance_name master latch} {
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {$latch} {
    return lockup_latches
  }
  if {[regexp {^u_core\.u_tx_out\.u_port_([ab])\.} $instance_name -> port]} {
    return afe_$port
  }
  if {[regexp {^u_core\.u_([a-z_0-9]+)\.} $instance_name -> unit]} {
    return $unit
  }
  return top
}

# Latency of every sink
# Measured from the clock's edge at the chip port, so the input pad is
# included, on the late arrivals of the corner with the SDC's derates.
set rows {}
set unclocked {}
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
  set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
  lappend rows [list $name [sink_group [get_full_name $instance] $master $latch] $source $latency]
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
  lassign $row name group source latency
  if {$group ne "lockup_latches"} {
    lappend by_domain($source) $latency
  }
  if {$group eq "sram"} {
    lappend sram_rows [list $name $source [ns $latency]]
  } else {
    lappend by_group($source,$group) $latency
  }
}

set passed 1
set lines [list "$corner" [string repeat - [string length $corner]] ""]
lappend lines "Mode func, parasitics $parasitics. Latency runs from the clock's edge at the" \
  "chip port to the clock pin, late arrivals with the constraints' derates, in ns." ""

set domain_rows {}
foreach source [lsort [array names by_domain]] {
  lassign [summary $by_domain($source)] count least most mean
  set skew [expr {$most - $least}]
  set verdict pass
  if {$most > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set passed 0
  }
  lappend domain_rows [list $source $count [ns $least] [ns $most] [ns $mean] [ns $skew] $verdict]
}
lappend lines {*}[rst_table {domain "flops and SRAM pins" min max mean skew result} $domain_rows] ""

set group_rows {}
foreach key [lsort [array names by_group]] {
  lassign [split $key ,] source group
  lassign [summary $by_group($key)] count least most mean
  lappend group_rows [list $group $source $count [ns $least] [ns $most] [ns $mean]]
}
lappend lines {*}[rst_table {"flop group" domain registers min max mean} $group_rows] ""
lappend lines {*}[rst_table {"SRAM clock pin" domain latency} [lsort -index 0 $sram_rows]] ""

# Problems
if {[llength $rows] == 0} {
  lappend unclocked "no clock pin of a register or SRAM was found"
}
if {[llength $sram_rows] == 0} {
  lappend unclocked "no SRAM clock pin was found"
}
if {[llength $unclocked] > 0} {
  set passed 0
  lappend lines "Clock pins without a clock ([llength $unclocked]):" ""
  foreach problem [lrange $unclocked 0 19] {
    lappend lines "* $problem"
  }
  if {[llength $unclocked] > 20} {
    lappend lines "* and [expr {[llength $unclocked] - 20}] more"
  }
}
lappend lines "Limits: insertion at most $insertion_limit ns, skew within $skew_limit ns per domain."

# Every latency, for the hand-off
set file [open $check_dir/$corner.latency.tsv w]
puts $file "pin\tgroup\tdomain\tlatency_ns"
foreach row $rows {
  lassign $row name group source latency
  puts $file "$name\t$group\t$source\t[ns $latency]"
}
close $file

write_part $check_dir/$corner.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
