# Layout and timing views of one corner for the project's own checks

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros $::env(CHECK_MACROS)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# Liberty suffixes per corner
# The kit has no SRAM view at -40 C, so the -55 C view stands in at the fast corner.
set corner_views {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc fail_setup {message} {
  puts "check cannot run: $message"
  exit 1
}

proc require_file {path what} {
  if {![file readable $path]} {
    fail_setup "no $what at $path"
  }
}

# Physical views
proc read_physical {} {
  global platform_dir sram_dir macros
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  require_file $::env(CHECK_DEF) "layout"
  read_def $::env(CHECK_DEF)
}

# Timing views of the corner
proc read_corner {corner} {
  global platform_dir sram_dir macros corner_views
  if {![dict exists $corner_views $corner]} {
    fail_setup "unknown corner $corner"
  }
  set views [dict get $corner_views $corner]
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $views stdcell].lib
  read_liberty $platform_dir/lib/sg13g2_io_[dict get $views io].lib
  foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_[dict get $views sram].lib
  }
}

# Parasitics
# A SPEF from extraction is the sign-off case. Estimates from placement
# serve only while the layout has no routing, and the report says so.
proc read_parasitics {corner} {
  set source $::env(CHECK_PARASITICS)
  if {$source eq "estimate"} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement"
  }
  set spef [string map [list CORNER $corner] $source]
  require_file $spef "parasitics"
  read_spef $spef
  return "extracted, [file tail $spef]"
}

# Whole timing session for one corner and mode
proc load_timing {corner sdc_files} {
  read_corner $corner
  read_physical

  # Constraints see the built tree, as in the sign-off run
  if {$::env(CHECK_PARASITICS) ne "estimate"} {
    set ::clock_tree_built 1
  }
  foreach sdc $sdc_files {
    require_file $sdc "constraints"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set parasitics [read_parasitics $corner]
  sta::find_timing
  return $parasitics
}

# Report sections
# Each part ends with its verdict line, which the collecting step reads.
proc write_part {path lines passed} {
  lappend lines "" "result: [expr {$passed ? "pass" : "fail"}]"
  set text [join $lines "\n"]
  set file [open $path w]
  puts $file $text
  close $file
  puts $text
}

proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set lines [list [join $rule "  "]]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines [join $rule "  "]
      continue
    }
    set cells {}
    set index 0
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines [join $rule "  "]
  return $lines
}

proc ns {value} {
  return [format %.3f $value]
}
