# Core utilization of the final layout against the floorplan's 52%
source [file dirname [info script]]/load_layout.tcl

# The outline was sized for 52% once the tree and repairs are in, and is
# fixed since, so the final layout must land within two points of it.
set target 52.0
set tolerance 2.0
read_physical
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
if {$core_area == 0.0} {
  fail_setup "the layout has no core rows"
}

# Cells and macros
# Standard cells without fill and decap, as the sign-off run counts them.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set passed [expr {abs($utilization - $target) <= $tolerance && $cells > 0 && $macros > 0}]
set lines [list "Cells and macros over the core rows' area, in um2. Fill and decap cells are" \
  "not counted." ""]
lappend lines {*}[rst_table {cells "cell area" macros "macro area" "core area" utilization target result} \
  [list [list $cells [format %.0f $cell_area] $macros [format %.0f $macro_area] [format %.0f $core_area] \
  [format %.2f%% $utilization] "$target% +/- $tolerance" [expr {$passed ? "pass" : "FAIL"}]]]]

write_part $check_dir/utilization.rst $lines $passed
exit [expr {$passed ? 0 : 1}]
