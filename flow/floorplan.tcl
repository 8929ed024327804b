# Outline check, scan flops and utilization

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Die 3:2, long on the west and east
set ratio [expr {double([$die dy]) / [$die dx]}]
utl::info FLW 501 [format "Die %.2f x %.2f um, core %.2f x %.2f um, height to width %.3f." \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $ratio]
if {abs($ratio - 1.5) > 0.005} {
  utl::error FLW 502 "The die is not 3:2."
}

# Scan flops before placement and repair see the cells, and before the
# grid, after which the kit's own scan replacement is known to crash
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# Utilization with the scan flops in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE* { set cell_area [expr {$cell_area + $area}] }
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
utl::info FLW 503 [format "Cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%." \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
