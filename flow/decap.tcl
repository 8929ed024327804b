# Decoupling cells ahead of detailed routing
#
# The kit's density rules want 35% Activ and 15% GatPoly over the die, and
# plain fill cells carry about 25% and 15% of their area. A decoupling cell
# of seven sites carries about 50% and 40%, and adds capacitance between
# the rails. Placed before detailed routing, its Metal1 is an obstruction
# that the router sees; placed after it, the same cells break the Metal1
# spacing rule against the routed pins. Only the seven-site cell is used, so
# that every gap keeps its remainder of up to six sites for antenna diodes
# and for the buffers of the repair stage on the routed database.

# The placer fills each gap whole, so the gaps are filled with the decap
# cell and the plain fill cells, which then go again.
set decap_master sg13g2_decap_8
set block [ord::get_db_block]
filler_placement -prefix DECAP_ [concat $decap_master $::env(FILL_CELLS)]
set placed 0
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $decap_master} {
    incr placed
  } elseif {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$placed == 0} {
  utl::error FLW 130 "No $decap_master was placed."
}
global_connect
check_placement

# The repair stage keeps these cells where they are
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $decap_master} {
    $inst setPlacementStatus FIRM
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 131 [format "%d %s cells placed, %.0f um2." $placed $decap_master [expr {$area / $dbu / $dbu}]]
