# Job file of an equivalence check, with its inputs in the folder in/ beside it
lassign $argv job libraries hints top

set lines {}
lappend lines "input_paths:"
lappend lines "  - \['in/ref.v', 'in/ref.v.boxes'\]"
lappend lines "  - \['in/net.v', 'in/ref.v.boxes'\]"
lappend lines "verilog_design1_top: $top"
lappend lines "verilog_design2_top: $top"
lappend lines "liberty_files: \['[join $libraries {', '}]'\]"
lappend lines "mode: replace"
lappend lines "golden_x: free"
lappend lines "coarse_cells: true"

# Every clock. Between them the proof holds no rule on pulses and races, so
# the crossings rest on the constraints and the crossing check.
lappend lines "clock: \[core_clk, mac_clk, spi_sclk\]"
lappend lines "control_rule: off"

# The scan flip-flops take their data inputs
lappend lines "constants: {scan_en: 0}"

if {$hints ne ""} {
  lappend lines "hints: \['in/stages'\]"
}
lappend lines "threads: 4"
lappend lines "budget_wall_s: 3600"
lappend lines "report_json: report.json"

set file [open $job w]
puts $file [join $lines "\n"]
close $file
