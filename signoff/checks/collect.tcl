# Report of a check from its parts, one part a corner or mode
#
# A part that is missing, empty or without its verdict line fails the
# check, so a session that died is never read as a pass.

lassign $argv report title
set parts [lrange $argv 2 end]

set lines [list $title [string repeat = [string length $title]] ""]
set failed {}
foreach part $parts {
  if {![file readable $part]} {
    lappend failed "[file rootname [file tail $part]] (no report)"
    lappend lines "[file rootname [file tail $part]]: no report was written." ""

    # The session's own last words, from the log beside the part
    set log [file rootname $part].log
    if {[file readable $log]} {
      set file [open $log]
      set tail [lrange [split [string trimright [read $file]] "\n"] end-4 end]
      close $file
      foreach line $tail {
        lappend lines "    $line"
      }
      lappend lines ""
    }
    continue
  }
  set file [open $part]
  set text [string trimright [read $file]]
  close $file
  set last [lindex [split $text "\n"] end]
  if {$last ne "result: pass"} {
    lappend failed [file rootname [file tail $part]]
  }
  lappend lines $text ""
}
if {[llength $parts] == 0} {
  lappend failed "no parts"
}

if {[llength $failed] == 0} {
  lappend lines "Every part passed."
} else {
  lappend lines "Failed: [join $failed {, }]."
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

puts "$title: [expr {[llength $failed] == 0 ? "passed" : "FAILED in [join $failed {, }]"}], report in $report"
exit [expr {[llength $failed] == 0 ? 0 : 1}]
