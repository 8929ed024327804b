# Copy of a netlist whose pads on some outputs are driven with 0, as the RTL drives them before scan
lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

set statements {}
set tied 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*sg13g2_IOPadOut\w+\s} $statement]} {
    foreach port $ports {
      if {[regexp "\\.pad\\s*\\(\\s*$port\\s*(\\\[\\d+\\\])?\\s*\\)" $statement]} {
        regsub {\.c2p\s*\([^)]*\)} $statement ".c2p(1'b0)" statement
        incr tied
      }
    }
  }
  lappend statements $statement
}
if {$tied == 0} {
  error "$source has no pad on [join $ports {, }]"
}

set file [open $target w]
puts -nonewline $file [join $statements ";"]
close $file
