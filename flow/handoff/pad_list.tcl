# Pads of the final layout against the leads of the 100-lead QFP
source $::env(CHECK_SCRIPTS)/load_layout.tcl
read_physical
set block [ord::get_db_block]
set die [$block getDieArea]

# Package sides
# Leads count counter-clockwise seen from the top, from lead 1 at the north
# end of the west side. Each side is listed with its first lead and the
# direction in which its leads count.
set sides {
  west  {first 1  leads 30 from north}
  south {first 31 leads 20 from west}
  east  {first 51 leads 30 from south}
  north {first 81 leads 20 from east}
}

set supplies {
  sg13g2_IOPadVdd {VDD "core supply, 1.2 V"}
  sg13g2_IOPadVss {VSS "core ground"}
  sg13g2_IOPadIOVdd {IOVDD "pad supply, 3.3 V"}
  sg13g2_IOPadIOVss {IOVSS "pad ground"}
}

# Side of a pad and its place along that side, from 0 to 1 in lead order
proc pad_place {inst} {
  global die
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
  set width [expr {double([$die dx])}]
  set height [expr {double([$die dy])}]
  set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  switch $side {
    west { return [list west [expr {($height - $y) / $height}]] }
    south { return [list south [expr {$x / $width}]] }
    east { return [list east [expr {$y / $height}]] }
    north { return [list north [expr {($width - $x) / $width}]] }
  }
}

# Pads with a signal or a supply
array set side_pads {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set cell [$master getName]
  set drive ""
  if {$type eq "PAD_POWER"} {
    if {![dict exists $supplies $cell]} {
      utl::error FLW 301 "Supply pad [$inst getName] is a $cell, which the pad list does not know."
    }
    lassign [dict get $supplies $cell] net use
    set signal "$net ($use)"
    set direction supply
  } else {
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net eq "NULL" || [llength [$pad_net getBTerms]] != 1} {
      utl::error FLW 302 "Pad [$inst getName] has no chip port."
    }
    set signal [[lindex [$pad_net getBTerms] 0] getName]
    set direction [string tolower [string range $type 4 end]]
    if {[regexp {([0-9]+)mA$} $cell -> milliamps]} {
      set drive "$milliamps mA"
    }
  }
  lassign [pad_place $inst] side place
  lappend side_pads($side) [list $place [$inst getName] $cell $signal $direction $drive]
  incr count
}

# Leads of a side
# Pads keep their order, so no two bond wires cross, and each goes to the
# free lead nearest its own place along the side, both taken as fractions
# of the side's length.
proc assign_leads {places lead_count} {
  set pad_count [llength $places]
  set infinity 1e9
  for {set j 0} {$j <= $lead_count} {incr j} {
    set cost(0,$j) 0.0
  }
  for {set i 1} {$i <= $pad_count} {incr i} {
    set cost($i,0) $infinity
    set place [lindex $places [expr {$i - 1}]]
    for {set j 1} {$j <= $lead_count} {incr j} {
      set skip $cost($i,[expr {$j - 1}])
      set lead [expr {($j - 0.5) / $lead_count}]
      set take [expr {$cost([expr {$i - 1}],[expr {$j - 1}]) + abs($place - $lead)}]
      set cost($i,$j) [expr {min($skip, $take)}]
      set took($i,$j) [expr {$take <= $skip}]
    }
  }
  set leads {}
  set j $lead_count
  for {set i $pad_count} {$i >= 1} {incr i -1} {
    while {!$took($i,$j)} {
      incr j -1
    }
    set leads [linsert $leads 0 $j]
    incr j -1
  }
  return $leads
}

if {$count == 0} {
  utl::error FLW 304 "The layout has no pads."
}

set rows {}
set summary_rows {}
dict for {side package} $sides {
  set pads [lsort -real -index 0 [expr {[info exists side_pads($side)] ? $side_pads($side) : {}}]]
  set lead_count [dict get $package leads]
  if {[llength $pads] > $lead_count} {
    utl::error FLW 303 "The $side side has [llength $pads] pads for $lead_count leads."
  }
  set places {}
  foreach pad $pads {
    lappend places [lindex $pad 0]
  }
  set leads [assign_leads $places $lead_count]
  set by_lead {}
  foreach pad $pads lead $leads {
    dict set by_lead $lead $pad
  }
  set order 0
  set signals 0
  for {set lead 1} {$lead <= $lead_count} {incr lead} {
    set number [expr {[dict get $package first] + $lead - 1}]
    if {![dict exists $by_lead $lead]} {
      lappend rows [list $number $side "" "" "" "not connected" "" ""]
      continue
    }
    lassign [dict get $by_lead $lead] place name cell signal direction drive
    incr order
    if {$direction ne "supply"} {
      incr signals
    }
    lappend rows [list $number $side $order $name $cell $signal $direction $drive]
  }
  lappend summary_rows [list $side "[dict get $package first] to [expr {[dict get $package first] + $lead_count - 1}]" \
    "from the [dict get $package from] end" $lead_count [llength $pads] $signals [expr {[llength $pads] - $signals}]]
}

# Report
set title "Pad list"
set lines [list $title [string repeat = [string length $title]] ""]
lappend lines "Leads of the 100-lead QFP count counter-clockwise seen from the top," \
  "from lead 1 at the north end of the west side. Order counts the pads of a" \
  "side in the same direction. Each pad is bonded to the lead nearest its" \
  "place along the side, in order, and the other leads are not connected." ""
lappend lines {*}[rst_table {side leads counted pads used signals supplies} $summary_rows] ""
lappend lines {*}[rst_table {lead side order "pad instance" cell "signal or supply" direction drive} $rows] ""
lappend lines "$count pads on [llength [dict keys $sides]] sides."

set file [open $::env(HANDOFF_DIR)/pad_list.rst w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
