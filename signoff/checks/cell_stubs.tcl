# Empty modules for the netlist's physical cells that no Liberty file models
#
# Pad fillers, corners, bond pads, fill and decap cells carry no logic. Each
# LEF macro of such a class that no models file defines gets a module with
# its signal pins as inout. A logic cell without a model stays undefined, so
# that the simulator stops on it.

set output [lindex $argv 0]
set known {}
set lefs {}
foreach path [lrange $argv 1 end] {
  if {[file extension $path] eq ".lef"} {
    lappend lefs $path
    continue
  }
  set file [open $path]
  foreach {match name} [regexp -all -inline -line {^module\s+(\w+)} [read $file]] {
    dict set known $name 1
  }
  close $file
}

set physical {{PAD SPACER} {CORE SPACER} {CORE ANTENNACELL}}
set stubs {}
foreach lef $lefs {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set class ""
      set pins {}
    } elseif {$macro ne "" && $pin eq "" && [regexp {^\s+CLASS\s+([^;]+);} $line -> words]} {
      set class [string trim $words]
    } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set signal 1
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(POWER|GROUND)} $line]} {
      set signal 0
    } elseif {$pin ne "" && [regexp {^\s+END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      if {$signal} {
        lappend pins $pin
      }
      set pin ""
    } elseif {$macro ne "" && [regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
      if {![dict exists $known $macro] && ($class in $physical || [lindex $class 0] in {COVER ENDCAP})} {
        dict set stubs $macro $pins
        dict set known $macro 1
      }
      set macro ""
    }
  }
  close $file
}

set file [open $output w]
dict for {macro pins} $stubs {
  puts $file "module $macro ([join $pins {, }]);"
  foreach pin $pins {
    puts $file "  inout $pin;"
  }
  puts $file "endmodule\n"
}
close $file
puts "[dict size $stubs] empty cell modules in $output"
