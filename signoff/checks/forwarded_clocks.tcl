# Forwarded AFE clocks against their data pads at one corner
source [file dirname [info script]]/load_layout.tcl

set corner $::env(CHECK_CORNER)
set match_limit 0.5
set board_lag 0.7
set board_lead 3.95
set parasitics [load_timing $corner $::env(CHECK_SDC)]

# Arrival at a port
# Absolute time of the given transition, early or late, in ns, and the
# time of the clock edge at the chip port that starts its path. A data path
# starts at its register's output, and the path to the register's clock
# pin, on the flip-flop's rising clock edge, starts at the clock port.
proc port_arrival {port transition min_max} {
  set pin [sta::get_port_pin_error pin [get_ports $port]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set edge ""
  set start [$path start_path]
  if {$start ne "NULL" && $start ne ""} {
    set instance [[$start pin] instance]
    set clock_pin [expr {$instance eq "NULL" ? "" : [get_pins -quiet [get_full_name $instance]/CLK]}]
    if {$clock_pin ne ""} {
      set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $min_max]
      if {$clock_path ne "NULL" && $clock_path ne ""} {
        set edge [expr {[[$clock_path start_path] arrival] * 1e9}]
      }
    }
  }
  return [list [expr {[$path arrival] * 1e9}] $edge]
}

proc first_edge {clock} {
  return [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e9}]
}

# Delays from the launching edges
# Data leave on the falling edge of core_clk. Each forwarded clock rises on
# the rising edge of core_clk, which is its generated clock's first edge,
# so both delays count from the core_clk edge that starts them. A data
# path that starts from another edge is reported.
set data_edge [expr {[lindex [[get_clocks core_clk] waveform] 1] * 1e9}]
set passed 1
set problems {}
set match_rows {}
set window_rows {}
foreach port {a b} {
  set clock afe_${port}_clk
  if {[get_clocks -quiet $clock] eq ""} {
    lappend problems "the constraints define no clock $clock"
    continue
  }
  set clock_edge [first_edge $clock]
  set clock_early [lindex [port_arrival $clock rise min] 0]
  set clock_late [lindex [port_arrival $clock rise max] 0]
  if {$clock_early eq "" || $clock_late eq ""} {
    lappend problems "no rising edge arrives at $clock"
    continue
  }
  set clock_early [expr {$clock_early - $clock_edge}]
  set clock_late [expr {$clock_late - $clock_edge}]

  foreach transition {rise fall} {
    set skews {}
    set lags {}
    set leads {}
    set worst_bit ""
    set worst_match -1.0
    for {set bit 0} {$bit < 12} {incr bit} {
      set data afe_${port}_data\[$bit\]
      lassign [port_arrival $data $transition min] data_early early_start
      lassign [port_arrival $data $transition max] data_late late_start
      if {$data_early eq "" || $data_late eq ""} {
        lappend problems "no $transition arrives at $data"
        continue
      }
      if {$early_start eq "" || $late_start eq ""
          || abs($early_start - $data_edge) > 0.001 || abs($late_start - $data_edge) > 0.001} {
        lappend problems [format "%s is launched at %.3f and %.3f ns, not on the falling core_clk edge at %.3f ns" \
          $data $early_start $late_start $data_edge]
        continue
      }
      set data_early [expr {$data_early - $data_edge}]
      set data_late [expr {$data_late - $data_edge}]

      # Matching compares like with like, window takes the opposite derates
      set skew_late [expr {$data_late - $clock_late}]
      set skew_early [expr {$data_early - $clock_early}]
      lappend skews $skew_late $skew_early
      set match [expr {max(abs($skew_late), abs($skew_early))}]
      if {$match > $worst_match} {
        set worst_match $match
        set worst_bit $bit
      }
      lappend lags [expr {$data_late - $clock_early}]
      lappend leads [expr {$data_early - $clock_late}]
    }
    if {[llength $skews] == 0} {
      continue
    }
    set verdict pass
    if {$worst_match > $match_limit} {
      set verdict FAIL
      set passed 0
    }
    lappend match_rows [list $port $transition [ns [tcl::mathfunc::min {*}$skews]] [ns [tcl::mathfunc::max {*}$skews]] \
      [ns $worst_match] $worst_bit $verdict]
    set lag [tcl::mathfunc::max {*}$lags]
    set lead [tcl::mathfunc::min {*}$leads]
    set inside [expr {$lag <= $board_lag && $lead >= -$board_lead ? "inside" : "outside"}]
    lappend window_rows [list $port $transition [ns $lag] [ns [expr {-$lead}]] $inside]
  }
  lappend clock_rows [list $clock [ns $clock_early] [ns $clock_late]]
}

# Report
set lines [list $corner [string repeat - [string length $corner]] ""]
lappend lines "Mode func, parasitics $parasitics. Delays at the pads count from the core_clk" \
  "edge that launches them, falling for the data and rising for the forwarded clocks," \
  "in ns. A positive skew means the data pad switches after its clock pad." ""
if {[info exists clock_rows]} {
  lappend lines {*}[rst_table {"forwarded clock" "early delay" "late delay"} $clock_rows] ""
}
lappend lines {*}[rst_table {port data "least skew" "most skew" "worst match" bit result} $match_rows] ""
lappend lines "The board window lets a data pad switch from $board_lead ns ahead of its clock pad" \
  "to $board_lag ns behind it. Lag takes late data against an early clock and lead the" \
  "reverse, without credit for the clock path that both share, so these figures are" \
  "bounds. The output timing of the sign-off run judges the window." ""
lappend lines {*}[rst_table {port data "lag" "lead" "window"} $window_rows] ""
if {[llength $match_rows] == 0} {
  lappend problems "no data pad was measured"
}
if {[llength $problems] > 0} {
  set passed 0
  foreach problem $problems {
    lappend lines "* $problem"
  }
  lappend lines ""
}
lappend lines "Limit: each data pad within $match_limit ns of its forwarded clock."

write_part $check_dir/$corner.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
